include = "signoff/dof_stripe.limits.toml"
design = "designs/dof_stripe.json"

[files]
synth = "build/dof_stripe/synth/dof_stripe.v"
def = "build/dof_stripe/final.def"
gds = "build/dof_stripe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dof_stripe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dof_stripe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
