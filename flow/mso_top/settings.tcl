# Stage settings of the top level

# Floorplan
set floorplan(utilization) 0.62
set floorplan(margin) 9.6
set floorplan(south_rows) 3
set floorplan(partition_channel) 20.16
set floorplan(vertical_channel_min) 60.0
set floorplan(cluster_channel) 80.16
set floorplan(cluster_gap) 4.8
# The strip under the RAM stacks holds each port's output registers
set floorplan(ram_south) 68.04
set floorplan(ram_stack_gap) 3.78
set floorplan(macro_halo) 3.36
set floorplan(south_pin_layer) Metal2
set floorplan(scanout_pin_pitch) 0.96
set floorplan(north_pin_layer) Metal2
set floorplan(north_pin_pitch) 0.96

# Scan
set scan(flop_map) {
  sg13g2_dfrbpq_1 sg13g2_sdfrbp_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbp_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}
set scan(port_bits) {16 17 18 19}
set scan(domain_order) {core_clk:fall core_clk:rise cfg_clk:rise}
set scan(strip) 40.32
set scan(strip_direction) vertical
set scan(enable_fanout) 8
# The tree is held from repair once built, so its leaves must meet the slew
# limit as placed: with sg13g2_buf_1 a leaf among the RAM read registers
# reached 3.44 ns against 2.51 at the slow corner.
set scan(enable_leaf_cell) sg13g2_buf_4
set scan(enable_upper_cell) sg13g2_buf_4

# Power grid
set pdn(rail_width) 0.44
set pdn(strap1_width) 2.2
set pdn(strap1_pitch) 50.4
set pdn(strap1_offset) 12.0
set pdn(strap2_width) 4.0
set pdn(strap2_pitch) 60.0
set pdn(strap2_offset) 20.0

# Placement
set place(density) 0.66
set place(signal_layers) Metal2-Metal5
set place(clock_layers) Metal2-Metal5
set place(setup_margin) 0.0
set place(slew_margin) 20

# Reset trees at placement
# The core reset reaches about 4,000 registers. Repair once strung it into a
# chain of 40 buffers that missed recovery by 1.9 ns, so it gets a tree like
# the scan enable's, strong above the leaves.
set place(reset_tree_minimum) 500
set place(reset_fanout) 8
set place(reset_leaf_cell) sg13g2_buf_4
set place(reset_upper_cell) sg13g2_buf_16

# Clock trees
set clock(buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock(cluster_size) 8
set clock(cluster_diameter) 60
set clock(max_skew) 0.35
set clock(ram_early) 0.4
set clock(ram_tolerance) 0.08
set clock(ram_delay_buffer) sg13g2_buf_2
set clock(ram_delay_limit) 10
set clock(balance_buffer) sg13g2_buf_4
set clock(balance_tolerance) 0.1
set clock(balance_offset) 0.25
set clock(balance_limit) 40
set clock(hold_margin) 0.1
set clock(setup_margin) 0.0

# Routing
set route(layer_adjustment) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route(edge_diodes) protect_partition_loads
set route(setup_margin) 0.0
set route(slew_margin) 20
set route(hold_margin) 0.1

# Routed-database repair
# The repair extracts the wires itself at the kit's nominal capacitance,
# while sign-off's slow corner takes 12% more. On the release layout of
# 1f53698 the flow read up to 0.414 ns more setup slack than sign-off on
# paths within 1 ns of zero, so the setup margin covers that gap. The clock
# slew limit applies at the sinks at the slow corner, where the flow's 0.24 ns
# was 0.21 ns at the typical corner in sign-off, against its 0.15 ns.
set eco(setup_margin) 0.42
set eco(slow_setup_margin) 0.6
set eco(slew_margin) 15
set eco(hold_margin) 0.1
set eco(partition_early_derate) 0.6
set eco(clock_slew) 0.15
set eco(clock_buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
