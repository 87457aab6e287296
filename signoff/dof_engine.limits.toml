kind = "block"
kit = "asap7"

# twice the planned 25,000 top cells
cells = 50000

[timing]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# depth unit input
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# write DMA output
[[timing.port]]
name = "pix_out_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# fabric registers
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# the top's share of the 3% drop, a partition has 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 4K30 at 1.5 GHz is 6.03 engine cycles per output pixel
[[goal]]
figure = "bench_cycles_per_pixel"
max = 6.0

# outline of eight partitions, the spine and channels of at most 12 um (RTL freeze, G = 4): 1098.32 x 487.87 um
[[goal]]
figure = "die_area_um2"
max = 539000
