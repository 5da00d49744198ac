# Clock trees of the segment partition: two lane clocks and the core clock

set ::flow $::env(FLOW_DIR)
set ::build $::env(BUILD_DIR)
foreach script [glob $::flow/common/*.tcl] {
  source $script
}
source $::flow/mso_segment/setup.tcl

open_stage 3_place
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
estimate_parasitics -placement

# Trees
# The kit's fanout limit of 8 holds on clock nets too, so every level of
# the tree drives at most eight sinks.
clock_tree_synthesis -buf_list $clock(buffers) -no_gate_clones \
  -sink_clustering_size $clock(cluster_size) \
  -sink_clustering_max_diameter $clock(cluster_diameter) \
  -max_skew $clock(max_skew)

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair at both corners
repair_timing -setup -setup_margin $clock(setup_margin)
repair_timing -hold -hold_margin $clock(hold_margin)
buffer_bare_inputs
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_trees 4_cts
report_clock_slack 4_cts
save_stage 4_cts
