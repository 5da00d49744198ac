# Views of the finished partition for the top: abstract and one corner's timing

set ::flow $::env(FLOW_DIR)
set ::build $::env(BUILD_DIR)
foreach script [glob $::flow/common/*.tcl] {
  source $script
}
source $::flow/$::env(LEVEL)/setup.tcl
set corner $::env(CORNER)
file mkdir $::build/views

# One corner a session, or the faster views get the slow clock-to-output
read_kit [list $corner]
set_kit_rc
read_db $::build/6_final.odb

# The driving cells of the ports belong to the top, not to these arcs
set source [open $::sdc_func]
set constraints [open $::build/views/func_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
set ::clock_tree_built 1
read_sdc $::build/views/func_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::build/6_final.spef

write_timing_model -corner $corner -library_name ${::design}_$corner $::build/views/${::design}_$corner.lib

if {$corner eq "slow"} {
  write_partition_abstract $::build/views/$::design.lef
}
