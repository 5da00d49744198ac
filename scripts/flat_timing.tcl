# Flat timing of the top with its four partitions, each mode at each corner

set ::report flat_timing
source [file join [file dirname [info script]] flat_common.tcl]

set folder [output_folder]
set modes [setting FLAT_MODES "func shift capture"]

# Worst slack, total negative slack and failing endpoints of one check
proc slack_figures {mode check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    fail "$mode $check: no constrained path"
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

set corner [corner_session [info script]]
if {$corner ne ""} {
  load_flat $corner
  check_annotation
  set rows [open $folder/flat_timing.$corner.rows w]
  set first 1
  foreach mode $modes {
    if {!$first} {
      link_flat
    }
    set first 0
    read_mode $mode

    # Slack of each check
    foreach check {setup hold} {
      set figures [slack_figures $mode $check]
      puts $rows [list $mode $corner $check {*}$figures]
      puts "$::report: $mode $corner $check worst [format %.3f [lindex $figures 0]] ns"
    }

    # Paths across the partitions' pins
    set boundary [get_pins [lmap partition $::partitions {string cat [get_full_name $partition] /*}]]
    foreach check {setup hold} {
      set delay [expr {$check eq "setup" ? "max" : "min"}]
      set worst [lmap path [find_timing_paths -through $boundary -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1] {get_property $path slack}]
      if {![llength $worst]} {
        fail "$mode $corner: no $check path across the partitions' pins"
      }
      puts $rows [list $mode $corner boundary $check [tcl::mathfunc::min {*}$worst]]
    }

    # Scan enable into every scan enable pin
    # The kit's scan flops and clock gates name the pin SCE. Each pin must be
    # reached by a timed path from the port, for setup and for hold alike.
    if {$mode eq "capture"} {
      set port [get_ports scan_en]
      set enables [get_pins -hierarchical */SCE]
      if {![llength $enables]} {
        fail "$mode $corner: no scan enable pin"
      }
      foreach check {setup hold} {
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        set paths [find_timing_paths -from $port -to $enables -path_delay $delay \
          -group_path_count [expr {[llength $enables] + 1}] -endpoint_path_count 1]
        if {![llength $paths]} {
          fail "$mode $corner: no timed $check path from scan_en"
        }
        set reached {}
        set worst ""
        set extreme ""
        foreach path $paths {
          dict set reached [get_full_name [get_property $path endpoint]] 1
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
          set arrival [get_property $path arrival]
          if {$extreme eq "" || ($check eq "setup" ? $arrival > $extreme : $arrival < $extreme)} {
            set extreme $arrival
            set extreme_pin [get_property $path endpoint]
          }
        }
        foreach pin $enables {
          if {![dict exists $reached [get_full_name $pin]]} {
            fail "$mode $corner: scan_en reaches [dict size $reached] of [llength $enables]\
              scan enable pins for $check, first missing [get_full_name $pin]"
          }
        }

        # Settling time from the port to the latest pin, or the earliest for hold
        # The points of a path from a long list can come back unreadable, so
        # the path to that pin is found again on its own.
        set extreme_path [find_timing_paths -from $port -to $extreme_pin -path_delay $delay]
        set extreme [get_property $extreme_path arrival]
        set start ""
        foreach point [get_property $extreme_path points] {
          if {[get_full_name [get_property $point pin]] eq "scan_en"} {
            set start [get_property $point arrival]
            break
          }
        }
        if {$start eq ""} {
          fail "$mode $corner: the $check path from scan_en does not pass its port"
        }
        set settle [expr {$extreme - $start}]
        puts $rows [list $mode $corner scan_en $check $worst [dict size $reached] $settle \
          [get_full_name $extreme_pin]]
        puts "$::report: $mode $corner scan_en $check worst [format %.3f $worst] ns,\
          [dict size $reached] pins, port to [expr {$check eq "setup" ? "latest" : "earliest"}] [format %.3f $settle] ns"
      }
      set enable_paths $folder/flat_timing.$mode.$corner.scan_en.txt
      report_checks -from $port -path_delay max -group_path_count 3 \
        -fields {slew capacitance fanout} -format full_clock_expanded > $enable_paths
      report_checks -from $port -path_delay min -group_path_count 3 \
        -fields {slew capacitance fanout} -format full_clock_expanded >> $enable_paths
    }

    # Worst paths of each clock
    set paths $folder/flat_timing.$mode.$corner.paths.txt
    report_checks -path_delay max -group_path_count 3 -sort_by_slack \
      -fields {slew capacitance fanout} -format full_clock_expanded > $paths
    report_checks -path_delay min -group_path_count 3 -sort_by_slack \
      -fields {slew capacitance fanout} -format full_clock_expanded >> $paths

    # Unconstrained endpoints
    with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
    set unconstrained 0
    regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained
    set channel [open $paths a]
    puts $channel "\nUnconstrained endpoints: $unconstrained\n$text"
    close $channel
    puts $rows [list $mode $corner unconstrained $unconstrained]

    set channel [open $paths]
    set text [read $channel]
    close $channel
    foreach check {max min} {
      if {![regexp "Path Type: $check" $text]} {
        fail "$mode $corner: no $check path in $paths"
      }
    }
  }
  close $rows
  exit 0
}

# Known misses, one row a key: flat:MODE:CORNER:setup or hold, and
# flat:capture:CORNER:scan_en_setup or scan_en_hold
set listed {}
set known [open [input_file FLAT_KNOWN_MISSES]]
foreach line [split [read $known] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set key [lindex [split $line] 0]
  if {[string match flat:* $key]} {
    lappend listed $key
  }
}
close $known

proc is_listed {key} {
  foreach row $::listed {
    if {[string match $row $key]} {
      return 1
    }
  }
  return 0
}

# Summary of every mode and corner
set table {}
set unconstrained {}
set boundary {}
set enable {}
foreach corner [setting FLAT_CORNERS "slow fast"] {
  set rows $folder/flat_timing.$corner.rows
  if {![file readable $rows]} {
    fail "no figures from corner $corner"
  }
  set file [open $rows]
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line mode row_corner check
    if {$check eq "unconstrained"} {
      dict set unconstrained $mode $corner [lindex $line 3]
    } elseif {$check eq "scan_en" && [llength $line] == 8 && [lindex $line 3] in {setup hold}
        && [string is double -strict [lindex $line 4]]} {
      dict set enable $mode $corner [lindex $line 3] [lrange $line 4 7]
    } elseif {$check eq "boundary" && [llength $line] == 5} {
      dict set boundary $mode $corner [lindex $line 3] [lindex $line 4]
    } elseif {[llength $line] == 6 && $check in {setup hold} && [string is double -strict [lindex $line 3]]} {
      dict set table $mode $corner $check [lrange $line 3 5]
    } else {
      fail "unparsed line in $rows: $line"
    }
  }
  close $file
}

set summary [open $folder/flat_timing.rpt w]
puts $summary "Flat timing of $::flat_top with [llength $modes] modes"
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SEGMENT_NETLIST FLAT_SEGMENT_SPEF} {
  puts $summary [format "  %-22s %s" $name $::env($name)]
}
puts $summary ""
puts $summary [format "%-8s %-6s %-6s %9s %11s %8s  %s" mode corner check wns_ns tns_ns failing status]
set misses {}
foreach mode $modes {
  foreach corner [setting FLAT_CORNERS "slow fast"] {
    foreach check {setup hold} {
      if {![dict exists $table $mode $corner $check]} {
        fail "no $check figures for $mode at $corner"
      }
      lassign [dict get $table $mode $corner $check] worst total failing
      set key flat:$mode:$corner:$check
      if {$worst >= 0} {
        set status met
        if {[is_listed $key]} {
          set status "met, listed as a known miss"
        }
      } elseif {[is_listed $key]} {
        set status "known miss"
      } else {
        set status miss
        lappend misses $key
      }
      puts $summary [format "%-8s %-6s %-6s %9.3f %11.3f %8d  %s" \
        $mode $corner $check $worst $total $failing $status]
    }
  }
}
puts $summary "\nWorst slack of the paths across the partitions' pins, and unconstrained endpoints"
puts $summary [format "%-8s %-6s %9s %9s %13s" mode corner setup_ns hold_ns unconstrained]
foreach mode $modes {
  foreach corner [setting FLAT_CORNERS "slow fast"] {
    puts $summary [format "%-8s %-6s %9.3f %9.3f %13d" $mode $corner \
      [dict get $boundary $mode $corner setup] [dict get $boundary $mode $corner hold] \
      [dict get $unconstrained $mode $corner]]
  }
}

# Scan enable, only where the capture mode ran
if {"capture" in $modes} {
  puts $summary "\nScan enable from its port to every scan enable pin, capture mode"
  puts $summary [format "%-6s %-6s %9s %6s %10s  %-8s  %s" corner check slack_ns pins settle_ns status settled_at]
  foreach corner [setting FLAT_CORNERS "slow fast"] {
    foreach check {setup hold} {
      if {![dict exists $enable capture $corner $check]} {
        fail "no scan enable $check figures for capture at $corner"
      }
      lassign [dict get $enable capture $corner $check] worst pins settle endpoint
      set key flat:capture:$corner:scan_en_$check
      if {$worst >= 0} {
        set status met
      } elseif {[is_listed $key]} {
        set status "known miss"
      } else {
        set status miss
        lappend misses $key
      }
      puts $summary [format "%-6s %-6s %9.3f %6d %10.3f  %-8s  %s" \
        $corner $check $worst $pins $settle $status $endpoint]
    }
  }
  puts $summary "Settling runs from the port to the latest pin for setup and to the earliest for hold."
}
close $summary

set file [open $folder/flat_timing.rpt]
puts -nonewline [read $file]
close $file
if {[llength $misses]} {
  fail "[llength $misses] negative slacks that the known misses do not name: [join $misses {, }]"
}
puts "$::report: PASS"
