# Clock insertion and skew at every flop and RAM of the flat hierarchy

set ::report clock_report
source [file join [file dirname [info script]] flat_common.tcl]

set folder [output_folder]
set core_clock core_clk
set config_clock cfg_clk

# The specification's limits, in ns
set core_insertion_limit 5.1
set core_skew_limit 0.8
set ram_early_plan 0.4
set flop_spread_target 0.4
set lane_insertion_limit 2.7
set lane_skew_limit 0.5
# Latest lane sinks at the slow corner that keep lane input hold, from the
# specification's lane input hold window: a partition's lane 0 and lane 1
set lane_hold_ceiling {2.41 2.32}

# Instance of a pin: the partition it lies in, or the top
proc level_of {pin} {
  set name [get_full_name $pin]
  foreach partition $::partitions {
    set prefix [get_full_name $partition]/
    if {[string first $prefix $name] == 0} {
      return [get_full_name $partition]
    }
  }
  return top
}

# {pin level kind arrival} of every flop and RAM that the clock triggers
proc clock_sinks {clock} {
  lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise fall
  set sinks {}
  foreach {option edge_time} [list -rise_clock $rise -fall_clock $fall] {
    foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
      set kind flop
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram} {
        set kind ram
      }
      lappend sinks [list $pin [level_of $pin] $kind [sink_arrival $pin $edge_time]]
    }
  }
  return $sinks
}

proc spread {arrivals} {
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}

proc check {name value limit} {
  set verdict met
  if {$value > $limit} {
    set verdict miss
    incr ::misses
  }
  puts $::section [format "  %-44s %8.3f  limit %5.2f  %s" $name $value $limit $verdict]
}

set corner [corner_session [info script]]
if {$corner ne ""} {
  load_flat $corner
  check_annotation
  read_mode func
  set misses 0
  set section [open $folder/clock_report.$corner.txt w]
  puts $section "Corner $corner, functional mode, propagated clocks"
  puts $section "Arrival at each sink is midway between early and late, in ns\n"

  # Sinks of every clock
  set lanes {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks($name) [clock_sinks $clock]
    if {![llength $sinks($name)]} {
      fail "$corner: clock $name has no sinks"
    }
    if {$name ni [list $core_clock $config_clock]} {
      lappend lanes $name
    }
  }
  foreach name [list $core_clock $config_clock] {
    if {![info exists sinks($name)]} {
      fail "$corner: no clock $name"
    }
  }
  set counted 0
  foreach name [array names sinks] {
    incr counted [llength $sinks($name)]
  }
  set registers [llength [all_registers -edge_triggered -clock_pins]]
  puts $section "Sinks counted: $counted of $registers flop and RAM clock pins\n"
  if {$counted != $registers} {
    fail "$corner: $counted sinks counted against $registers flop and RAM clock pins"
  }
  if {![llength $lanes]} {
    fail "$corner: no lane clock"
  }

  # Sink counts and insertion by level and kind
  puts $section [format "%-12s %-8s %-5s %6s %8s %8s %8s %8s" clock level kind sinks min mean max spread]
  foreach name [lsort [array names sinks]] {
    set groups {}
    foreach sink $sinks($name) {
      lassign $sink pin level kind arrival
      dict lappend groups [list $level $kind] $arrival
    }
    foreach key [lsort [dict keys $groups]] {
      lassign [spread [dict get $groups $key]] count low mean high width
      puts $section [format "%-12s %-8s %-5s %6d %8.3f %8.3f %8.3f %8.3f" \
        $name {*}$key $count $low $mean $high $width]
    }
    lassign [spread [lmap sink $sinks($name) {lindex $sink 3}]] count low mean high width
    puts $section [format "%-12s %-8s %-5s %6d %8.3f %8.3f %8.3f %8.3f" \
      $name all all $count $low $mean $high $width]
  }

  # Core tree
  puts $section "\nCore tree, across the top and the partitions"
  set core [lmap sink $sinks($core_clock) {lindex $sink 3}]
  lassign [spread $core] count low mean high width
  check "core insertion, latest sink" $high $core_insertion_limit
  check "core skew, flops and RAMs" $width $core_skew_limit
  set flops {}
  foreach sink $sinks($core_clock) {
    if {[lindex $sink 2] eq "flop"} {
      lappend flops [lindex $sink 3]
    }
  }
  lassign [spread $flops] count low mean high width
  puts $section [format "  %-44s %8.3f  target %4.2f%s" "core flops only, spread" $width \
    $flop_spread_target [expr {$width > $flop_spread_target ? "  over the target" : ""}]]

  # RAM clocks against their capture registers
  # A RAM's capture registers are those whose D pins its read data reaches
  # through buffers alone.
  puts $section "\nRAM clock against the registers that capture its read data, planned $ram_early_plan ns early"
  puts $section [format "  %-44s %8s %8s %8s %6s" ram ram_clk capture early flops]
  set arrival_at {}
  foreach sink $sinks($core_clock) {
    dict set arrival_at [get_full_name [lindex $sink 0]] [lindex $sink 3]
  }
  set earliest ""
  set latest ""
  foreach sink $sinks($core_clock) {
    lassign $sink pin level kind ram_arrival
    if {$kind ne "ram"} {
      continue
    }
    set ram [get_cells -of_objects $pin]
    set captures {}
    foreach output [get_pins -of_objects $ram -filter "direction == output"] {
      foreach load [loads_through_buffers $output] {
        if {[get_property $load name] ne "D"} {
          continue
        }
        set clock_pin [get_full_name [clock_pin [get_cells -of_objects $load]]]
        if {![dict exists $arrival_at $clock_pin]} {
          fail "$corner: capture register [get_full_name $load] of [get_full_name $ram] is not a core sink"
        }
        lappend captures [dict get $arrival_at $clock_pin]
      }
    }
    if {![llength $captures]} {
      fail "$corner: no capture register behind [get_full_name $ram]"
    }
    set capture_mean [expr {[tcl::mathop::+ {*}$captures] / [llength $captures]}]
    set early [expr {$capture_mean - $ram_arrival}]
    puts $section [format "  %-44s %8.3f %8.3f %8.3f %6d" [get_full_name $ram] \
      $ram_arrival $capture_mean $early [llength $captures]]
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $early > $latest} {
      set latest $early
    }
  }
  if {$earliest eq ""} {
    fail "$corner: no RAM on $core_clock"
  }
  puts $section [format "  %-44s %8.3f to %.3f" "RAM clock early, range" $earliest $latest]

  # Config tree against the core tree
  puts $section "\nConfig tree against the core tree"
  lassign [spread $core] count core_low core_mean core_high width
  set config [lmap sink $sinks($config_clock) {lindex $sink 3}]
  lassign [spread $config] count low mean high width
  puts $section [format "  %-44s %8.3f %8.3f %8.3f" "config insertion, min mean max" $low $mean $high]
  puts $section [format "  %-44s %8.3f %8.3f %8.3f" "core insertion, min mean max" $core_low $core_mean $core_high]
  puts $section [format "  %-44s %8.3f" "config mean less core mean" [expr {$mean - $core_mean}]]
  lassign [spread [concat $flops $config]] count low mean high width
  check "spread of config and core flops together" $width $core_skew_limit

  # Lane trees
  puts $section "\nLane trees, with the hold window's ceiling at the slow corner"
  foreach name [lsort $lanes] {
    lassign [spread [lmap sink $sinks($name) {lindex $sink 3}]] count low mean high width
    check "$name insertion, latest sink" $high $lane_insertion_limit
    check "$name skew" $width $lane_skew_limit
    set ceiling [lindex $lane_hold_ceiling [regexp {_l[13]_} $name]]
    if {$corner eq "slow"} {
      puts $section [format "  %-44s %8.3f to %.3f, hold window ceiling %.2f%s" "$name insertion" $low $high $ceiling \
        [expr {$high > $ceiling ? ", above it" : ""}]]
    }
  }

  puts $section "\nmisses $misses"
  close $section
  exit 0
}

# Both corners into one report
set total 0
set summary [open $folder/clock_report.rpt w]
foreach corner [setting FLAT_CORNERS "slow fast"] {
  set path $folder/clock_report.$corner.txt
  if {![file readable $path]} {
    fail "no report from corner $corner"
  }
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {\nmisses (\d+)\n$} $text -> count]} {
    fail "$path is incomplete"
  }
  incr total $count
  puts $summary $text
}
close $summary

set file [open $folder/clock_report.rpt]
puts -nonewline [read $file]
close $file
if {$total} {
  fail "$total clock figures over their limits"
}
puts "$::report: PASS"
