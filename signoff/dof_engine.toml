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
lib = { slow = "build/dof_stripe/abstract/dof_stripe_slow.lib", fast = "build/dof_stripe/abstract/dof_stripe_fast.lib", typical = "build/dof_stripe/abstract/dof_stripe_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ports that the specification gives no budget
[[timing.port]]
name = "rst_fab_n"
modes = ["func"]
input_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_pix_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
