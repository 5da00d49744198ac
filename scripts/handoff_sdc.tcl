# Hand-off constraints of one level, mode and corner, resolved from the committed SDC

proc fail {text} {
  puts "handoff_sdc: FAIL $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc load_design {} {
  foreach file [concat [setting HANDOFF_LEFS] [setting HANDOFF_LIBS] \
      [list [setting HANDOFF_NETLIST] [setting HANDOFF_SPEF]]] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  foreach lef [setting HANDOFF_LEFS] {
    read_lef $lef
  }
  foreach lib [setting HANDOFF_LIBS] {
    read_liberty $lib
  }
  read_verilog [setting HANDOFF_NETLIST]
  link_design [setting HANDOFF_LEVEL]
  read_spef [setting HANDOFF_SPEF]
}

# Timer settings of the sign-off sessions, the same for both readings
proc signoff_settings {} {
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# Worst slack at every endpoint, one line each: side, check, clock, slack in ns, endpoint
proc endpoint_slacks {} {
  set found {}
  foreach side {max min} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
      set clock [$end target_clk]
      set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
      set key [list $side [$end check_role] $clock [get_full_name [$end pin]]]
      set slack [expr {[$end slack] * 1e9}]
      if {![dict exists $found $key] || $slack < [dict get $found $key]} {
        dict set found $key $slack
      }
    }
  }
  return $found
}

proc read_slacks {file} {
  set stream [open $file]
  set found {}
  foreach line [split [string trim [read $stream]] \n] {
    lassign [split $line \t] side role clock slack endpoint
    dict set found [list $side $role $clock $endpoint] $slack
  }
  close $stream
  return $found
}

set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]

# Second session: the written file alone, against the first session's slacks
if {[info exists ::env(HANDOFF_VERIFY)]} {
  set written $::env(HANDOFF_VERIFY)
  load_design
  if {[catch {read_sdc $written} message]} {
    fail "$written: $message"
  }
  signoff_settings
  set standalone [endpoint_slacks]
  set reference [read_slacks $written.slacks]

  # Differences by endpoint
  # Budgets are written to 0.1 ps, so a difference of up to that is rounding.
  set tolerance 0.0001
  set largest 0.0
  set differing {}
  foreach key [lsort -unique [concat [dict keys $reference] [dict keys $standalone]]] {
    if {![dict exists $reference $key] || ![dict exists $standalone $key]} {
      lappend differing "[lindex $key 3] ([lindex $key 1]) timed in one reading only"
      continue
    }
    set difference [expr {abs([dict get $standalone $key] - [dict get $reference $key])}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} {
      lappend differing [format "%s (%s): %.4f ns against %.4f ns" [lindex $key 3] [lindex $key 1] \
        [dict get $standalone $key] [dict get $reference $key]]
    }
  }

  # Worst setup and hold of each capturing clock
  set worst {}
  foreach {name slacks} [list signoff $reference handoff $standalone] {
    dict for {key slack} $slacks {
      lassign $key side role clock
      set slot [list $clock $side $name]
      if {![dict exists $worst $slot] || $slack < [dict get $worst $slot]} {
        dict set worst $slot $slack
      }
    }
  }
  set report [open [file rootname $written].compare.rpt w]
  puts $report "$level $mode $corner: worst slack (ns) of each capturing clock, sign-off's reading against the hand-off file"
  puts $report [format "%-12s %10s %10s %10s %10s" clock setup_so setup_ho hold_so hold_ho]
  foreach clock [lsort -unique [lmap slot [dict keys $worst] { lindex $slot 0 }]] {
    set row [list $clock]
    foreach side {max min} {
      foreach name {signoff handoff} {
        set slot [list $clock $side $name]
        lappend row [expr {[dict exists $worst $slot] ? [format %.4f [dict get $worst $slot]] : "-"}]
      }
    }
    puts $report [format "%-12s %10s %10s %10s %10s" {*}$row]
  }
  puts $report [format "%d endpoint checks compared, largest difference %.4f ps" [dict size $reference] [expr {$largest * 1000}]]
  close $report
  if {[llength $differing]} {
    puts "handoff_sdc: [llength $differing] endpoints differ from sign-off's reading, first [lrange $differing 0 4]"
    fail "$written does not time as the committed constraints do"
  }
  puts [format "handoff_sdc: %s agrees with sign-off's reading at %d endpoint checks (largest difference %.4f ps)" \
    [file tail [file rootname $written]] [dict size $reference] [expr {$largest * 1000}]]
  exit 0
}

set source_file [setting HANDOFF_SOURCE]
set procedures [file normalize [setting HANDOFF_SIGNOFF_TCL]]
set output [setting HANDOFF_OUT]
if {![file readable $source_file]} {
  fail "cannot read $source_file"
}
load_design

# Arrival of a clock's rising edge at a register's clock pin, early (min) or late (max)
proc clock_arrival {pin clock side} {
  set clocks [lmap found [get_property $pin clocks] { get_name $found }]
  if {$clocks ne [list $clock]} {
    fail "[get_full_name $pin] is reached by [expr {[llength $clocks] ? [join $clocks {, }] : {no clock}}], not by $clock alone"
  }
  set arrival [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    fail "no $side arrival of $clock at [get_full_name $pin]"
  }
  return [expr {$arrival - [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]}]
}

# The delay of a budget line against the clock's edge at the port
proc resolve {command variable line_number} {
  lassign [dict get $::references $variable] clock early late
  if {![regexp {^\s*(set_input_delay|set_output_delay)\s} $command -> kind] || [string first \n $command] >= 0} {
    fail "$::source_file:$line_number: \$$variable serves only single-line set_input_delay and set_output_delay"
  }
  if {[regsub -all "\\{\\*\\}\\\$$variable\\M" $command "-clock $clock" command] != 1} {
    fail "$::source_file:$line_number: expected {*}\$$variable once"
  }
  if {[regexp -all {\s-(min|max)\s} $command] != 1 \
      || ![regexp {\s-(min|max)\s+(\S+)} $command -> side value] || ![string is double -strict $value]} {
    fail "$::source_file:$line_number: a budget against the mean arrival needs one -min or -max with a plain number"
  }
  set arrival [expr {$side eq "min" ? $early : $late}]
  set resolved [expr {$kind eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
  regsub "\\s-$side\\s+\\S+" $command " -$side [format %.4f $resolved]" command
  return $command
}

# Evaluate the committed constraints as sign-off does, and write each command as resolved
set ::clock_tree_built 1
set ::references {}
set stream [open $source_file]
set lines [split [read $stream] \n]
close $stream
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}
set written {}
set command ""
set line_number 0
foreach line $lines {
  incr line_number
  if {$command eq ""} {
    set first_line $line_number
  }
  append command $line
  if {![info complete $command]} {
    append command \n
    continue
  }
  set text $command
  set command ""

  if {[string trim $text] eq "" || [string index [string trimleft $text] 0] eq "#"} {
    if {$first_line == 1 && [string index $text 0] eq "#"} {
      lappend written "$text, $corner corner"
      set spef [file join [file tail [file dirname [setting HANDOFF_SPEF]]] [file tail [setting HANDOFF_SPEF]]]
      lappend written "# Generated by scripts/handoff_sdc.tcl from $source_file, with the $corner corner's"
      lappend written "# libraries and the parasitics of $spef. Change the source and generate again."
    } else {
      lappend written $text
    }
    continue
  }

  if {[regexp {^\s*source\s+(\S+)\s*$} $text -> file]} {
    if {[file normalize $file] ne $procedures} {
      fail "$source_file:$first_line: sources $file, which a hand-off file cannot carry"
    }
    if {[catch {uplevel #0 $text} message]} {
      fail "$source_file:$first_line: $message"
    }
    continue
  }

  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text -> variable clock]} {
    if {[catch {uplevel #0 $text} words]} {
      fail "$source_file:$first_line: $words"
    }
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      dict set ::references $variable [list $clock 0.0 0.0]
      lappend written "# Resolved at the $corner corner: $clock reaches no register through a built tree here,"
      lappend written "# so the delays below count from its edge at the port as written."
      continue
    }
    set pin [lindex $words $at+1]
    set early [clock_arrival $pin $clock min]
    set late [clock_arrival $pin $clock max]
    dict set ::references $variable [list $clock $early $late]
    lappend written "# Resolved at the $corner corner. $clock reaches the register nearest its mean arrival,"
    lappend written "# [get_full_name $pin],"
    lappend written [format "# %.4f ns (early) to %.4f ns (late) after its edge at the port. The delays below" $early $late]
    lappend written "# count from that edge: each input delay has the arrival added and each output delay"
    lappend written "# has it taken off, the early one for -min and the late one for -max."
    continue
  }

  if {[regexp {at_mean_arrival|mean_clock_arrival} $text]} {
    fail "$source_file:$first_line: only 'set NAME \[at_mean_arrival CLOCK\]' can be resolved"
  }

  if {[catch {uplevel #0 $text} message]} {
    fail "$source_file:$first_line: $message"
  }
  set uses {}
  foreach variable [dict keys $::references] {
    if {[regexp "\\\$$variable\\M" $text]} {
      lappend uses $variable
    }
  }
  if {[llength $uses] > 1} {
    fail "$source_file:$first_line: mixes the arrivals of [join $uses {, }]"
  } elseif {[llength $uses] == 1} {
    set text [resolve $text [lindex $uses 0] $first_line]
  }
  lappend written $text
}
if {$command ne ""} {
  fail "$source_file: ends inside a command"
}

lappend written ""
lappend written "# Clock trees"
lappend written "# Sign-off times every clock through the layout's own tree, and the port delays above"
lappend written "# count from the edge at the port on that basis, so the clocks must be propagated."
lappend written "set_propagated_clock \[all_clocks\]"

# One blank line where a dropped command stood between two paragraphs
set written [lmap line $written {
  if {$line eq "" && [info exists previous] && $previous eq ""} continue
  set previous $line
}]

foreach line $written {
  if {[regexp {^\s*[^#\s]} $line] && [regexp {reference_pin|(^|[\s\[\{"])(/|~|\.\./)} $line]} {
    fail "left a path or reference pin in: $line"
  }
}

# Sign-off's reading: clocks propagated and the parasitics read again, since
# a net's reduced model taken while the arrivals were measured stays otherwise
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
signoff_settings
read_spef [setting HANDOFF_SPEF]

set unverified $output.unverified
file mkdir [file dirname $output]
set stream [open $unverified w]
puts $stream [join $written \n]
close $stream
set stream [open $unverified.slacks w]
dict for {key slack} [endpoint_slacks] {
  lassign $key side role clock endpoint
  puts $stream [join [list $side $role $clock [format %.6f $slack] $endpoint] \t]
}
close $stream

set ::env(HANDOFF_VERIFY) $unverified
if {[catch {exec [info nameofexecutable] -no_splash -no_init -threads [setting HANDOFF_THREADS] -exit [info script] \
    >@ stdout 2>@ stderr}]} {
  fail "the second session did not confirm [file tail $output]"
}
file rename -force $unverified $output
file rename -force $unverified.slacks [file rootname $output].slacks
file rename -force [file rootname $unverified].compare.rpt [file rootname $output].compare.rpt
puts "handoff_sdc: wrote $output"
