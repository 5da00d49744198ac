# Port timing of the top at one corner, from its timing view or flat
#
# Both readings take the same plain constraints: the functional clocks,
# every port delay at 0 ns against the port's own clock, ideal input edges
# and the output load of the constraints. A difference between the two is
# then an error of the view's arcs.

set ::report port_arcs
source [file join [file dirname [info script]] flat_common.tcl]

set corner [setting FLAT_CORNER ""]
if {$corner eq ""} {
  fail "FLAT_CORNER is not set"
}
set view [setting PORT_ARCS_VIEW ""]
set output [setting PORT_ARCS_OUT ""]
if {$output eq ""} {
  fail "PORT_ARCS_OUT is not set"
}

# The view as the one cell of a wrapper with the top's own ports
proc load_view {corner view} {
  foreach lib [concat $::corner_libs($corner) [list $view]] {
    if {![file readable $lib]} {
      fail "cannot read library $lib"
    }
    read_liberty $lib
  }
  set netlist [open [input_file FLAT_TOP_NETLIST]]
  set declarations {}
  foreach line [split [read $netlist] \n] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    }
  }
  close $netlist
  if {![llength $declarations]} {
    fail "no port declaration in the top's netlist"
  }
  set wrapper [output_folder]/port_arcs_wrapper.v
  set channel [open $wrapper w]
  set names [lmap declaration $declarations {lindex $declaration 2}]
  puts $channel "module port_arcs_wrapper ([join $names {, }]);"
  foreach declaration $declarations {
    lassign $declaration direction range name
    puts $channel "  $direction $range$name;"
  }
  puts $channel "  $::flat_top u_view ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  if {![link_design port_arcs_wrapper]} {
    fail "the wrapper does not link to the view"
  }
}

if {$view ne ""} {
  load_view $corner $view
} else {
  load_flat $corner
  check_annotation
}

# Clocks and port groups as the functional constraints have them
set ::clock_tree_built 1
create_clock -name core_clk -period 7.692 [get_ports core_clk]
create_clock -name cfg_clk -period 15.384 -waveform {0 7.692} [get_ports cfg_clk]
set lanes {rxa_l0 rxa_l1 rxa_l2 rxa_l3 rxb_l0 rxb_l1 rxb_l2 rxb_l3}
foreach lane $lanes {
  create_clock -name ${lane}_clk -period 7.407 [get_ports ${lane}_clk]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_input_transition 0 [all_inputs]
set_load 0.020 [all_outputs]

# A view's delay arcs take the derates in the level above, as the partition's
# do in the top, while its check arcs hold them already
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set groups {}
foreach lane $lanes {
  lappend groups input ${lane}_clk [get_ports ${lane}_data*]
}
lappend groups input cfg_clk [get_ports axi_* -filter "direction == input"]
lappend groups output cfg_clk [get_ports axi_* -filter "direction == output"]
lappend groups output core_clk [get_ports so*]
lappend groups output core_clk [get_ports sts_*]
foreach {direction clock ports} $groups {
  if {![llength $ports]} {
    fail "no $direction port on $clock"
  }
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}

# One row a port and check. An input's setup and hold are the time that
# data must be at the pin before and after the clock's edge there; an
# output's times are its latest and earliest change after the rising edge
# of its clock at the pin.
proc port_row {channel port direction check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $paths]} {
    return 0
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  # The timer gives times in seconds here, and slack in the constraints' ns
  if {$direction eq "input"} {
    set edge [expr {[$path target_clk_time] * 1e9}]
    set value [expr {$check eq "setup" ? $edge - $slack : -$slack - $edge}]
  } else {
    set value [expr {[$path data_arrival_time] * 1e9}]
  }
  puts $channel [join [list [get_full_name $port] $direction $check [format %.4f $value] \
    [get_full_name [get_property $path endpoint]]] \t]
  return 1
}

set channel [open $output w]
set rows 0
foreach {direction clock ports} $groups {
  foreach port $ports {
    foreach check {setup hold} {
      incr rows [port_row $channel $port $direction $check]
    }
  }
}
close $channel
if {!$rows} {
  fail "no timed port"
}
puts "$::report: $rows rows at $corner in $output"
