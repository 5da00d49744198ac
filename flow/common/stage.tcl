# Opening and saving a stage's database

proc db_block {} {
  return [ord::get_db_block]
}

proc copy_placement {inst from} {
  if {[$from isPlaced]} {
    $inst setLocation {*}[$from getLocation]
    $inst setPlacementStatus PLACED
  }
}

proc open_stage {previous {corners {slow fast}}} {
  read_kit $corners
  set_kit_rc
  read_db $::build/$previous.odb
  read_constraints
}

# The layout reads the functional constraints with scan_en and test_mode
# left free, so that repair also sees the shift paths into the scan inputs,
# which the functional mode's case analysis would leave untimed, and buffers
# the test_mode net, whose slew a constant would hide. Once the tree is
# built, the shift mode joins as two more scenes, so that repair holds its
# hold checks at both corners too.
proc read_constraints {} {
  set source [open $::sdc_func]
  set flow_sdc [open $::build/flow.sdc w]
  foreach line [split [read $source] \n] {
    if {![regexp {^\s*set_case_analysis.*(scan_en|test_mode)} $line]} {
      puts $flow_sdc $line
    }
  }
  close $source
  close $flow_sdc
  read_sdc -mode func $::build/flow.sdc
  if {[clock_tree_built]} {
    set_propagated_clock [all_clocks]

    # The shift scenes come first, so that the port delays of the shift
    # constraints find the registers' mean arrival in them
    set_mode shift
    foreach corner {slow fast} {
      define_scene shift_$corner -mode shift \
        -liberty [concat $::corner_libs($corner) $::block_libs($corner)]
    }
    read_sdc -mode shift $::sdc_shift
    set_propagated_clock [all_clocks]
    set_scene slow
  }
  set_kit_dont_use
}

proc clock_tree_built {} {
  return [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

proc report_file {name} {
  file mkdir $::build/reports
  return $::build/reports/$name
}
