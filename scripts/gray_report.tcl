# Bit spread and delay of every Gray-coded pointer bus between clocks

set ::report gray_report
source [file join [file dirname [info script]] flat_common.tcl]

set folder [output_folder]

# The specification's limits, in ns
set spread_limit 1.0
set delay_limit 6.0

proc clock_names {register} {
  return [lsort [lmap clock [get_property [clock_pin $register] clocks] {get_name $clock}]]
}

# First synchronizer stages of Gray-coded buses
# A first stage sits on a crossing that the constraints bound as one
# between unrelated clocks, takes its D straight from a register of the
# other clock and drives the D of a second register of its own clock, both
# through buffers alone. A bus is a register vector of such stages fed from
# one register vector; a single-bit synchronizer, or one that carries
# several unrelated flags, is none.
proc vector_of {cell} {
  if {[regexp {^(.*)\[(\d+)\](\$[^/]*)?$} [get_full_name $cell] -> vector bit]} {
    return [list $vector $bit]
  }
  return [list [get_full_name $cell] ""]
}

proc find_buses {} {
  set stages {}
  set names [lmap clock [all_clocks] {get_name $clock}]
  foreach launch $names {
    foreach capture $names {
      if {$launch eq $capture} {
        continue
      }
      foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
          -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        set data [get_property $path endpoint]
        if {![$path is_path_delay] || [get_property $data name] ne "D"} {
          continue
        }
        set source [driver_through_buffers $data]
        if {$source eq ""} {
          continue
        }
        set launcher [get_cells -of_objects $source]
        if {![get_property $launcher is_sequential] || [clock_names $launcher] ne [list $launch]} {
          continue
        }
        set stage [get_cells -of_objects $data]
        set second 0
        foreach output [get_pins -of_objects $stage -filter "direction == output"] {
          foreach load [loads_through_buffers $output] {
            set cell [get_cells -of_objects $load]
            if {[get_property $load name] eq "D" && [get_property $cell is_sequential]
                && [clock_names $cell] eq [list $capture]} {
              set second 1
            }
          }
        }
        if {!$second} {
          continue
        }
        lassign [vector_of $stage] vector bit
        if {$bit ne ""} {
          dict set stages $vector bits $bit [list $data $launcher]
          dict set stages $vector clocks [list $launch $capture]
          dict set stages $vector sources [lindex [vector_of $launcher] 0] 1
        }
      }
    }
  }

  set buses {}
  dict for {vector fields} $stages {
    if {[dict size [dict get $fields bits]] > 1 && [dict size [dict get $fields sources]] == 1} {
      dict set buses $vector bits [dict get $fields bits]
      dict set buses $vector clocks [dict get $fields clocks]
      dict set buses $vector source [dict keys [dict get $fields sources]]
    }
  }
  return $buses
}

proc late_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc early_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

set expected_buses [setting FLAT_GRAY_BUSES ""]
set expected_bits [setting FLAT_GRAY_BITS ""]
if {![string is integer -strict $expected_buses] || ![string is integer -strict $expected_bits]} {
  fail "FLAT_GRAY_BUSES and FLAT_GRAY_BITS must give the counts that the RTL implies"
}

set corner [corner_session [info script]]
if {$corner ne ""} {
  load_flat $corner
  check_annotation
  read_mode func
  set buses [find_buses]
  set bits 0
  dict for {bus fields} $buses {
    incr bits [dict size [dict get $fields bits]]
  }
  puts "$::report: $corner: [dict size $buses] buses of $bits bits found"
  if {[dict size $buses] != $expected_buses || $bits != $expected_bits} {
    fail "$corner: found [dict size $buses] buses of $bits bits, the RTL implies $expected_buses of $expected_bits"
  }

  # Spread counts from the launch clock edge, so the launching registers'
  # clock latency is in it; the delay starts at their clock pins.
  set rows [open $folder/gray_report.$corner.rows w]
  foreach bus [lsort [dict keys $buses]] {
    set latest ""
    set earliest ""
    set delay 0.0
    dict for {bit pair} [dict get $buses $bus bits] {
      lassign $pair data launcher
      set late [late_arrival $data]
      set early [early_arrival $data]
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
      if {$earliest eq "" || $early < $earliest} {
        set earliest $early
      }
      set delay [expr {max($delay, $late - [get_property [clock_pin $launcher] arrival_max_rise])}]
    }
    puts $rows [list $bus [dict get $buses $bus source] {*}[dict get $buses $bus clocks] \
      [dict size [dict get $buses $bus bits]] [expr {$latest - $earliest}] $delay]
  }
  close $rows
  exit 0
}

# Table by bus, both corners
set corners [setting FLAT_CORNERS "slow fast"]
set table {}
foreach corner $corners {
  set path $folder/gray_report.$corner.rows
  if {![file readable $path]} {
    fail "no figures from corner $corner"
  }
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 7 || ![string is double -strict [lindex $line 5]]
        || ![string is double -strict [lindex $line 6]]} {
      fail "unparsed line in $path: $line"
    }
    lassign $line bus launcher launch capture bits spread delay
    dict set table $bus fields [list $launcher $launch $capture $bits]
    dict set table $bus $corner [list $spread $delay]
  }
  close $file
}
if {[dict size $table] != $expected_buses} {
  fail "[dict size $table] buses in the figures, the RTL implies $expected_buses"
}

set summary [open $folder/gray_report.rpt w]
puts $summary "Gray-coded pointer buses at their first synchronizer stage, functional mode"
puts $summary "Spread: latest late less earliest early arrival of the bus's bits, launch clock latency included (limit $spread_limit ns)"
puts $summary "Delay: longest path from a launching register's clock pin (limit $delay_limit ns)\n"
set heading [format "%-58s %-11s %-11s %4s" bus launch capture bits]
foreach corner $corners {
  append heading [format " %9s %9s" spread_$corner delay_$corner]
}
puts $summary "$heading  status"
set misses 0
foreach bus [lsort [dict keys $table]] {
  lassign [dict get $table $bus fields] launcher launch capture bits
  set line [format "%-58s %-11s %-11s %4d" $bus $launch $capture $bits]
  set status met
  foreach corner $corners {
    if {![dict exists $table $bus $corner]} {
      fail "no figures for $bus at $corner"
    }
    lassign [dict get $table $bus $corner] spread delay
    append line [format " %9.3f %9.3f" $spread $delay]
    if {$spread > $spread_limit || $delay > $delay_limit} {
      set status miss
    }
  }
  if {$status eq "miss"} {
    incr misses
  }
  puts $summary "$line  $status"
}
puts $summary "\n[dict size $table] buses; launching registers:"
foreach bus [lsort [dict keys $table]] {
  puts $summary "  $bus <- [lindex [dict get $table $bus fields] 0]"
}
close $summary

set file [open $folder/gray_report.rpt]
puts -nonewline [read $file]
close $file
if {$misses} {
  fail "$misses buses over a limit"
}
puts "$::report: PASS"
