# Routing: global route, repair on its wires, detailed route

set ::flow $::env(FLOW_DIR)
set ::build $::env(BUILD_DIR)
foreach script [glob $::flow/common/*.tcl] {
  source $script
}
source $::flow/$::env(LEVEL)/setup.tcl

set ::clock_tree_built 1
open_stage 4_cts
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# Diodes at partition edges
foreach step $route(edge_diodes) {
  $step
}
global_connect
detailed_placement

# Global route
# Lower capacity on the crowded lower layers spreads the wires and keeps
# detailed routing short.
foreach {layer adjustment} $route(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [report_file 5_route.congestion.rpt]

estimate_parasitics -global_routing
if {[info procs read_block_constraints] ne ""} {
  read_block_constraints
  estimate_parasitics -global_routing
}
repair_design -slew_margin $route(slew_margin) -cap_margin $route(slew_margin)
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin)
buffer_bare_inputs
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file [report_file 5_route.congestion_repaired.rpt]

# Detailed route
set top [lindex [split $place(signal_layers) -] end]
detailed_route -output_drc [report_file 5_route.drc.rpt] -top_routing_layer $top
puts "route: [detailed_route_num_drvs] violations"

# Antenna repair, then the router once more over what it changed
if {[check_antennas -report_file [report_file 5_route.antennas.txt]] > 0} {
  repair_antennas sg13g2_antennanp
  detailed_placement
  detailed_route -output_drc [report_file 5_route.drc.rpt] -top_routing_layer $top
  check_antennas -report_file [report_file 5_route.antennas.txt]
}

estimate_parasitics -global_routing
report_clock_slack 5_route
save_stage 5_route
