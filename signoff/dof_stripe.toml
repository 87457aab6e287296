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

# partition port budgets, version 4 (the plan's table of version 4 gives each figure and its flat measure)
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.033, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "in_*"
input_ns = [0.033, 0.43]

[[timing.port]]
name = "out_ready"
input_ns = [0.009, 0.34]

[[timing.port]]
name = "out_*"
output_ns = [0.0, 0.33]

[[timing.port]]
name = "status_busy"
output_ns = [0.0, 0.33]

# code that no input reaches
[[coverage.exclude]]
module = "scheduler"
text = ["default: begin"]
reason = "the row state register is only ever loaded with its six named states, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "issue_table"
text = ["default: entry = '0;"]
reason = "the ring count and group index are loaded at each row start, the ring count is at most 4 and the index returns to 0 after the entry with the last flag, so every index that is issued has an entry"

[[coverage.exclude]]
module = "gather_array"
text = ["assign ring_limit = max_rings > 3'd4"]
reason = "max_rings comes from the scheduler's register, which already limits it to 4"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops after the floorplan, and the chains are stitched after global placement"

# pixel reset
[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
modes = ["func"]
reason = "rst_pix_n is asserted asynchronously and released through the reset synchronizer"
