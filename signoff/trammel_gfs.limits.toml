# Trammel-GFS limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling: twice the estimate of about 33,000 placed instances
cells = 66000

[limits]
ir_drop_pct = 3

# Metal1 to Metal5 for signals, Metal5 and TopMetal1 for the grid
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "lite_clk"
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Port budgets outside the block, functional mode
[[timing.port]]
name = "s_axis_pix_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "corner_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "m_axis_mod_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 8.5]

# Sustained modules per cycle of the slower lane over a full grid walk
[[goal]]
figure = "bench_lane_rate"
min = 0.75

# Outline fixed at RTL freeze: the 2,835.36 x 1,890.00 um core that 52 % starting utilization and 3:2 gave, with its
# 12 um margin on each side (die 2,859.36 x 1,920.24 um)
[[goal]]
figure = "die_area_um2"
min = 5490000
max = 5491300
