include = "signoff/dof_engine.limits.toml"
design = "designs/dof_engine.json"

[files]
synth = "build/dof_engine/synth/dof_engine.v"
def = "build/dof_engine/final.def"
gds = "build/dof_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dof_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dof_engine_shift.sdc"]

# the partition, hardened once and placed eight times
[[macro]]
name = "dof_stripe"
lef = "build/dof_stripe/abstract/dof_stripe.lef"
gds = "build/dof_stripe/final.gds"
lib = { slow = "build/dof_stripe/abstract/dof_stripe_slow.lib", fast = "build/dof_stripe/abstract/dof_stripe_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
