# Yamdrok-MSO segment partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 46000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at the specification's 68% utilization, from the cell area placed
# on the frozen RTL (about 496,000 um2 on a 699,950 um2 core) and the margin ring
[[goal]]
figure = "die_area_um2"
max = 753000
