# Placement: global placement, scan chains by location, repair and legal rows

set ::flow $::env(FLOW_DIR)
set ::build $::env(BUILD_DIR)
foreach script [glob $::flow/common/*.tcl] {
  source $script
}
source $::flow/$::env(LEVEL)/setup.tcl

open_stage 2_floorplan
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

# First placement, which orders the scan chains
# The scan enable, and at the top the reset nets, stay unbuffered until
# their own trees are built, or the placer's repair would chain buffers
# along them.
set held [list [[port_net scan_en] getName]]
set resets {}
if {[info exists place(reset_tree_minimum)]} {
  set resets [reset_nets $place(reset_tree_minimum)]
  foreach net $resets {
    lappend held [$net getName]
  }
}
set held [get_nets $held]

# Rows under the top's partitions hold only the lane ports' buffers
# Logic that the placer puts there sends its wires along the narrow strip
# under the partitions, which then runs out of tracks after repair. The rows
# are closed while the placer runs, and each lane port's buffer is then set
# below its pin. From there on the rows are a fence around those buffers
# alone, because the legalizer otherwise pushes registers that crowd the
# partition channels down into them (116 on one layout).
set lane_rows {}
set blockages {}
foreach row [[db_block] getRows] {
  if {[string match ROW_SOUTH_* [$row getName]]} {
    set box [$row getBBox]
    lappend lane_rows $row
    lappend blockages [odb::dbBlockage_create [db_block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set_dont_touch $held
global_placement -timing_driven -density $place(density)
unset_dont_touch $held

set scan_ins {}
set scan_outs {}
foreach bit $scan(port_bits) {
  lappend scan_ins "scan_in\[$bit\]"
  lappend scan_outs "scan_out\[$bit\]"
}
set domains [scan_domains [lsort -unique [dict values $scan(flop_map)]] $scan(domain_order)]
set chains [plan_scan_chains $domains [llength $scan(port_bits)] $scan(strip) $scan(strip_direction)]
stitch_scan_chains $chains $scan_ins $scan_outs [report_file scan_chains.txt]

# A buffer at every port that switches, and the scan enable's tree
buffer_all_ports
build_scan_enable_tree scan_en $scan(enable_fanout) $scan(enable_leaf_cell) $scan(enable_upper_cell)
set index 0
foreach net $resets {
  build_buffer_tree $net reset_$index $place(reset_fanout) $place(reset_leaf_cell) $place(reset_upper_cell)
  incr index
}
connect_supplies

# Placement with the chains, then repair
global_placement -incremental -timing_driven -density $place(density)

foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
if {[llength $lane_rows]} {
  set row_y [tcl::mathfunc::min {*}[lmap row $lane_rows { [$row getBBox] yMin }]]
  set moved 0
  foreach bterm [[db_block] getBTerms] {
    if {![string match rx* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set pin_x [[$bterm getBBox] xCenter]
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $row_y
        $inst setPlacementStatus PLACED
        incr moved
      }
    }
  }
  puts "place: $moved lane port buffers set below their pins"

  set fence [odb::dbRegion_create [db_block] lane_rows]
  $fence setRegionType EXCLUSIVE
  foreach row $lane_rows {
    set box [$row getBBox]
    odb::dbBox_create $fence [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set fenced [odb::dbGroup_create $fence lane_buffers]
  foreach bterm [[db_block] getBTerms] {
    if {![string match rx* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        $fenced addInst $inst
      }
    }
  }
}
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(slew_margin)
repair_timing -setup -setup_margin $place(setup_margin)
buffer_bare_inputs
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_clock_slack 3_place
report_register_placement 3_place
report_design_area
save_stage 3_place
