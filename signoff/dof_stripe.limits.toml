kind = "block"
kit = "asap7"

# twice the planned 40,000 cells at G = 3
cells = 80000

[timing]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 0.6667
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# the partition's share of the 3% drop, the top has 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# estimated macro power
[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_256x32 = 0.8

# outline at 62% starting utilization (RTL freeze, G = 4): 261.08 x 223.93 um
[[goal]]
figure = "die_area_um2"
max = 58800

# rectangle with an aspect ratio of at most 1.5
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 0.6667
max = 1.5
