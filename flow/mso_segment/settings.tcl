# Stage settings of the segment partition

# Floorplan
set floorplan(utilization) 0.68
set floorplan(die_height) 1650.0
set floorplan(core_margin) 4.8
set floorplan(lane_pin_pitch) 3.84
set floorplan(lane_pin_layer) Metal2
set floorplan(core_pin_pitch) 1.68
set floorplan(core_pin_layer) Metal3
set floorplan(core_band_from_north) 60.0

# Scan
set scan(flop_map) {
  sg13g2_dfrbpq_1 sg13g2_sdfrbp_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbp_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}
set scan(port_bits) {0 1 2 3}
set scan(domain_order) {lane0_clk:rise lane1_clk:rise core_clk:rise core_clk:fall}
set scan(strip) 15.12
set scan(strip_direction) horizontal
set scan(enable_fanout) 8
set scan(enable_leaf_cell) sg13g2_buf_1
set scan(enable_upper_cell) sg13g2_buf_4

# Power grid
set pdn(rail_width) 0.44
set pdn(strap_width) 2.2
set pdn(strap_pitch) 50.4
set pdn(strap_offset) 12.0

# Placement
set place(density) 0.78
set place(signal_layers) Metal2-Metal4
set place(clock_layers) Metal2-Metal4
set place(setup_margin) 0.0
set place(slew_margin) 20

# Clock trees
set clock(buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock(cluster_size) 8
set clock(cluster_diameter) 60
set clock(max_skew) 0.25
set clock(hold_margin) 0.05
set clock(setup_margin) 0.0

# Routing
set route(layer_adjustment) {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set route(edge_diodes) protect_input_ports
set route(setup_margin) 0.0
set route(slew_margin) 20
set route(hold_margin) 0.05

# Routed-database repair
set eco(setup_margin) 0.1
set eco(slew_margin) 15
set eco(hold_margin) 0.05
