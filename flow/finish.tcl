# Finish: the level's ECO on the routed database, fillers, extraction, GDS

set ::flow $::env(FLOW_DIR)
set ::build $::env(BUILD_DIR)
foreach script [glob $::flow/common/*.tcl] {
  source $script
}
source $::flow/$::env(LEVEL)/setup.tcl

set ::clock_tree_built 1
open_stage 5_route {slow fast typ}
source $::flow/$::env(LEVEL)/eco.tcl

# Fillers only: decap cells break Metal1 spacing once the wires are in
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Extraction and final timing
extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
write_spef $::build/6_final.spef
read_spef $::build/6_final.spef
report_clock_trees 6_final
report_clock_slack 6_final
report_design_area

# Static drop at the typical corner, fed over the level's supply pins
report_power -corner typ
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner typ -voltage_file [report_file 6_final.ir_$net.csv]
}

save_stage 6_final
write_verilog $::build/6_final.v
layout_write_gds $::platform/sg13g2.lyt [concat $::platform/gds/sg13g2_stdcell.gds \
  $::platform/gds/$::sram.gds $::block_gds] {RM_IHPSG13_1P_BITKIT_.*} $::build/6_final.gds
