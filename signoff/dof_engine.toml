include = ["signoff/dof_engine.limits.toml", "signoff/dof_engine.power.toml"]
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
lef = "build/dof_stripe/views/dof_stripe.lef"
gds = "build/dof_stripe/views/dof_stripe.gds"
lib = { slow = "build/dof_stripe/views/dof_stripe_slow.lib", fast = "build/dof_stripe/views/dof_stripe_fast.lib", typical = "build/dof_stripe/views/dof_stripe_typical.lib" }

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

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops are swapped for scan flip-flops after the floorplan, and the chains are stitched after global placement"

# configuration and status between clk_fab and clk_pix
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.alive", "u_cfg.busy", "u_cfg.cfg_ack", "u_cfg.frames_ack", "u_cfg.frames_toggle", "u_regs.cfg_req", "u_regs.frames_request"]
reason = "the pixel side's alive and busy levels, the configuration handshake's request and acknowledge, and the frame count's request, acknowledge and done toggle each enter a sync_2ff of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_copy"]
to = ["u_cfg.received", "u_cfg.received_enable"]
reason = "the configuration copy is held on clk_fab from before its request toggles until the acknowledge returns, and the pixel side loads it only on the synchronized request"

# pixel reset
[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
modes = ["func"]
reason = "rst_pix_n is asserted asynchronously and released through the reset synchronizers of the top and of each partition"

# scan chain inputs into the partitions
[[crossing]]
scheme = "other"
from = ["scan_in*"]
to = ["u_stripe*.scan_in*"]
modes = ["func"]
reason = "the chain inputs carry data only in shift mode and are bounded only by the shift period in this one; with scan_en at 0 no register takes them, which the equivalence check proves on the final netlist with scan_en held at 0"

# frame-done events around resets: a pixel reset 0 to 20 clk_pix cycles after a frame's last output
# pixel at clk_fab 400 and 100 MHz, and at clk_pix 1.5 GHz; no event from an idle reset or the
# dropped frame; the count after a fabric reset
[[extra_bench]]
top = "dof_engine_frames_tb"
files = ["tests/frames/dof_engine_frames_tb.sv"]
plusargs = ["+checks=spacing +fab_ns=2.5 +seed=1", "+checks=spacing +fab_ns=10 +seed=2", "+checks=spacing +fab_ns=10 +pix_ns=0.6667 +seed=3", "+checks=events +fab_ns=2.5 +fab_ns_after=10 +seed=4"]

# code that no configuration of the engine reaches
[[coverage.exclude]]
module = "scheduler"
text = ["if (cfg_max_rings > 3'd4) begin"]
reason = "the register block stores RINGS as 4 at most, so a limit above 4 reaches the partitions only from the receiver's power-up contents, while the engine is disabled"

[[coverage.exclude]]
module = "gather_array"
text = ["assign ring_limit = max_rings > 3'd4"]
reason = "max_rings comes from the scheduler's register, which already limits it to 4"

[[coverage.exclude]]
module = "issue_table"
text = ["default: entry = '0;"]
reason = "the ring count is at most 4 and the group index returns to 0 after the entry with the last flag, so every index that is issued has an entry"

[[coverage.exclude]]
module = "scheduler"
text = ["default: begin"]
reason = "the row state register is reset to ROW_WAIT and only ever loaded with its six named states, so codes 6 and 7 never occur"

# register slave ports that the interface document fixes
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the register slave has no wait states and never answers with an error, so HREADYOUT is 1 and HRESP is OKAY"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "every access is taken as a word access of the addressed word, and idle and busy differ from the two transfer types in HTRANS[1] alone"
