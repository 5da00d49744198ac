# Yamdrok-MSO top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 44000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 15.384
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "rx*_clk"
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["rx*_data*"]
modes = ["func"]
input_ns = [2.0, 3.0]
against = "pin"

[[timing.port]]
name = ["so*"]
modes = ["func"]
output_ns = [-2.8, 1.1]
against = "mean"

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]
against = "mean"

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
output_ns = [0.0, 3.8]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_pairs_per_kilocycle"
min = 960

[[goal]]
figure = "bench_line_start_latency"
max = 8

# Outline at the specification's utilization, 68% in the partitions and 62%
# at the top, from the cell areas placed on the frozen RTL: the 16 SRAM
# footprints (2,401,600 um2), four partitions at their own outline goal
# (753,000 um2 each), the top's 441,900 um2 of cells over 712,700 um2 of
# free core, and the margin ring
[[goal]]
figure = "die_area_um2"
max = 6245000
