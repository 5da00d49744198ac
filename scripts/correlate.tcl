# Worst endpoints of a routed level under the timer that runs this script

proc fail {message} {
  puts "correlate: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# Level and kit as the flow reads them
set ::flow [setting FLOW_DIR]
set ::build [setting BUILD_DIR]
source $::flow/common/kit.tcl
source $::flow/[setting LEVEL]/setup.tcl

set corners [setting CORRELATE_CORNERS]
set layout [readable [setting CORRELATE_LAYOUT]]
set spef [setting CORRELATE_SPEF]
set count [setting CORRELATE_COUNT]
set output [setting CORRELATE_OUT]

read_kit $corners
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  foreach lef [concat [list $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef \
      $::platform/lef/$::sram.lef] $::block_lefs] {
    read_lef [readable $lef]
  }
  read_def $layout
}

# Constraints, then the parasitics of each corner. A path with %CORNER%
# names one file a corner; without it, one file serves every corner.
set ::clock_tree_built 1
read_sdc [readable [setting CORRELATE_SDC]]
set_propagated_clock [all_clocks]
foreach corner $corners {
  set file [readable [string map [list %CORNER% $corner] $spef]]
  if {[llength $corners] > 1} {
    read_spef -corner $corner $file
  } else {
    read_spef $file
  }
}

# Every driven net must have parasitics, or the comparison reads estimates
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  fail "no count in the parasitic annotation report"
}
puts "correlate: $unannotated unannotated drivers"

# Wire delay of a path: the time from each driver to the input pin it feeds
proc wire_delay {path} {
  set total 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "input"} {
      set total [expr {$total + $arrival - $previous}]
    }
    set previous $arrival
  }
  return $total
}

set rows [open $output w]
foreach {check corner} [setting CORRELATE_CHECKS] {
  if {$corner ni $corners} {
    fail "corner $corner of the $check check is not loaded"
  }
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $delay -scene $corner -sort_by_slack \
    -group_path_count $count -endpoint_path_count 1]
  if {![llength $paths]} {
    fail "$check at $corner: no path"
  }
  foreach path $paths {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts $rows [join [list $check $corner [format %.4f [get_property $path slack]] \
      [format %.4f $arrival] [format %.4f [wire_delay $path]] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]] \t]
  }
  puts "correlate: $check at $corner, [llength $paths] endpoints, worst [format %.3f [get_property [lindex $paths 0] slack]] ns"
}
close $rows
