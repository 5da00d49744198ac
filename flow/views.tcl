# Views of a finished level: its abstract, and one corner's timing in one
# mode. The functional views are LEVEL_CORNER.lib, the shift views
# LEVEL_shift_CORNER.lib.

set ::flow $::env(FLOW_DIR)
set ::build $::env(BUILD_DIR)
foreach script [glob $::flow/common/*.tcl] {
  source $script
}
source $::flow/$::env(LEVEL)/setup.tcl
set corner $::env(CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$mode eq "func"} {
  set sdc $::sdc_func
  set view ${::design}_$corner
} elseif {$mode eq "shift"} {
  set sdc $::sdc_shift
  set view ${::design}_shift_$corner
} else {
  error "views: unknown mode $mode"
}
file mkdir $::build/views

# A level above the partition takes the partition's views of the same mode
if {$mode eq "shift"} {
  foreach corner_name [array names ::block_libs] {
    set ::block_libs($corner_name) [lmap lib $::block_libs($corner_name) {
      regsub {mso_segment_([a-z]+)\.lib$} $lib {mso_segment_shift_\1.lib}
    }]
  }
}

# One corner a session, or the faster views get the slow clock-to-output
read_kit [list $corner]
set_kit_rc
read_db $::build/6_final.odb

# The driving cells of the ports belong to the top, not to these arcs
set source [open $sdc]
set constraints [open $::build/views/${mode}_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints
# The constraints' port budgets count from clock arrivals with the wires
# read, as at sign-off
read_spef $::build/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $::build/views/${mode}_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -corner $corner -library_name $view $::build/views/$view.lib

# Register count and mean clock arrival of each clock, midway between early
# and late, for the port budgets of the level above. A level's view hides its
# registers, while the flat block counts them in its mean arrival.
set latencies [open $::build/views/${view}.latency w]
foreach view_clock [all_clocks] {
  set name [get_name $view_clock]
  set head "($name ^) r "
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $view_clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  if {$count > 0} {
    puts $latencies [list $name $count [expr {$total / $count}]]
  }
}
close $latencies

# The partition's abstract leaves the top its Metal5 between the rails; the
# top's is closed to chip integration up to its top routing layer
if {$corner eq "slow" && $mode eq "func"} {
  if {$::design eq "mso_segment"} {
    write_partition_abstract $::build/views/$::design.lef
  } else {
    write_abstract_lef -bloat_occupied_layers $::build/views/$::design.lef
  }
}
