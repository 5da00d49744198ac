# Reads one hand-off SDC with its level's hand-off views and the kit, as chip integration will

set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "handoff_check: FAIL $text"
}

proc stop {} {
  puts "handoff_check: FAIL $::label ([llength $::failures] problems)"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_check: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set sdc [file normalize [setting HANDOFF_SDC]]
set report_file [file normalize [setting HANDOFF_REPORT]]
set label [file tail $sdc]
set inputs {}
foreach name {HANDOFF_LEFS HANDOFF_LIBS HANDOFF_NETLIST HANDOFF_SPEF} {
  dict set inputs $name [lmap file [setting $name] { file normalize $file }]
}
foreach file [concat $sdc {*}[dict values $inputs]] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
if {[llength $failures]} {
  stop
}

# The text alone
# A command's paragraph runs up to the nearest blank line, so a comment at the
# head of a group or of its loop counts for every exception in it.
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
  set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc}
set stream [open $sdc]
set lines [split [read $stream] \n]
close $stream
set commented 0
set number 0
foreach line $lines {
  incr number
  set trimmed [string trim $line]
  if {$trimmed eq ""} {
    set commented 0
    continue
  }
  if {[string index $trimmed 0] eq "#"} {
    set commented 1
    continue
  }
  set code [lindex [split $line #] 0]
  if {[regexp {(^|[\s\[;])(source|read_sdc|include)\s} $code]} {
    fail "$label:$number: reads another file: $trimmed"
  }
  if {[regexp {(^|[\s\[\{"])(/[^\s/]|~/|\.\./)} $code]} {
    fail "$label:$number: names a path outside the hand-off folder: $trimmed"
  }
  if {[regexp {\$(::)?env\(} $code]} {
    fail "$label:$number: depends on the environment: $trimmed"
  }
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command in $exceptions && !$commented && ![string match "*;#*" $line]} {
    fail "$label:$number: $command without a comment giving its reason"
  }
}

# A fresh session in the hand-off folder
foreach lef [dict get $inputs HANDOFF_LEFS] {
  read_lef $lef
}
foreach lib [dict get $inputs HANDOFF_LIBS] {
  read_liberty $lib
}
read_verilog [dict get $inputs HANDOFF_NETLIST]
link_design [setting HANDOFF_LEVEL]
read_spef [dict get $inputs HANDOFF_SPEF]
cd [file dirname $sdc]

# A search that matches nothing stops the reading, with -quiet too
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  if {[info commands ::$command] eq ""} {
    continue
  }
  set origin [namespace origin ::$command]
  if {$origin ne "::$command"} {
    rename ::$command {}
  } else {
    rename ::$command ::sta_$command
    set origin ::sta_$command
  }
  proc ::$command {args} [format {
    set found [uplevel 1 [list %s {*}$args]]
    if {![llength $found]} {
      error "%s $args matches nothing"
    }
    return $found
  } $origin $command]
}

# Any warning or error while reading fails the check
utl::teeStringBegin
set read_failed [catch {read_sdc $sdc} message]
set messages [utl::teeStringEnd]
if {$read_failed} {
  fail "$label: $message"
}
foreach line [split $messages \n] {
  if {[regexp {\[(WARNING|ERROR|CRITICAL)} $line]} {
    fail "$label: $line"
  }
}
if {$read_failed} {
  stop
}

# What the timer holds, read back in a safe interpreter
set held [file rootname $report_file].held.sdc
write_sdc -no_timestamp -digits 6 $held
set reader [interp create -safe]
foreach kind {ports pins clocks cells nets} {
  $reader eval [list proc get_$kind {names args} "lmap name \$names { string cat $kind: \$name }"]
}
$reader eval { proc current_design {args} {} }
proc record {command args} {
  lappend ::held_commands [list $command {*}$args]
}
set held_commands {}

# Objects out of nested lists such as [list [get_ports a] [get_ports b]]
proc objects {value} {
  set found {}
  foreach item $value {
    if {[regexp {^(ports|pins|clocks|cells|nets):} $item]} {
      lappend found $item
    } elseif {[llength $item] > 1 || $item ne $value} {
      lappend found {*}[objects $item]
    }
  }
  return $found
}
$reader alias unknown record
$reader invokehidden source $held
interp delete $reader

# Ports by what covers them: delays by edge and side, exceptions from and to them
set delays {}
set excepted {}
foreach call $held_commands {
  set args [lassign $call command]
  if {$command in {set_input_delay set_output_delay}} {
    set edges [expr {"-rise" in $args ? {rise} : "-fall" in $args ? {fall} : {rise fall}}]
    set sides [expr {"-min" in $args ? {min} : "-max" in $args ? {max} : {min max}}]
    foreach object [objects [lindex $args end]] {
      foreach edge $edges {
        foreach side $sides {
          dict set delays [string range $object 6 end] $edge,$side 1
        }
      }
    }
  } elseif {$command eq "set_max_delay" || ($command eq "set_false_path" && "-hold" ni $args && "-setup" ni $args)} {
    foreach key {-from -to} {
      set at [lsearch -exact $args $key]
      if {$at >= 0} {
        foreach object [objects [lindex $args $at+1]] {
          if {[string match ports:* $object]} {
            dict set excepted [string range $object 6 end] $command
          }
        }
      }
    }
  }
}

# Every port that has a delay has it at both edges and both sides
dict for {port held} $delays {
  foreach slot {rise,min rise,max fall,min fall,max} {
    if {![dict exists $held $slot]} {
      fail "$label: $port has no [string map {, { }} $slot] delay"
    }
  }
}

# Ports without a delay, as check_setup lists them
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay
set text [sta::redirect_string_end]
set missing {input {} output {}}
set listed {input 0 output 0}
set direction ""
foreach line [split [string trimright $text] \n] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (input|output) ports? missing set_(?:input|output)_delay\.$} $line -> count direction]} {
    dict set listed $direction $count
  } elseif {$direction ne "" && [regexp {^  (\S+)$} $line -> port]} {
    dict lappend missing $direction $port
  } elseif {$line ne ""} {
    fail "$label: unread line of check_setup: $line"
  }
}
foreach direction {input output} {
  if {[llength [dict get $missing $direction]] != [dict get $listed $direction]} {
    fail "$label: check_setup counted [dict get $listed $direction] ${direction}s without a delay and listed [llength [dict get $missing $direction]]"
  }
}

# Each of them needs an exception, or must reach nothing that is timed: with
# a trial delay on it from each clock in turn, no constrained path may start
# or end there
set blocked {}
set covered {}
foreach direction {input output} {
  set key [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach port [dict get $missing $direction] {
    if {[dict exists $excepted $port]} {
      lappend covered $port
      continue
    }
    set timed [expr {![llength [all_clocks]]}]
    foreach clock [all_clocks] {
      set_${direction}_delay 0 -clock $clock [get_ports $port]
      incr timed [llength [find_timing_paths $key [get_ports $port] -path_delay min_max -group_path_count 1]]
      unset_${direction}_delay -clock $clock [get_ports $port]
    }
    if {$timed} {
      fail "$label: $direction $port has no $direction delay and no exception"
    } else {
      lappend blocked $port
    }
  }
}

set report [open $report_file w]
puts $report "$label: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"
puts $report "delays: [dict size $delays] ports"
puts $report "exceptions instead of a delay: [lsort $covered]"
puts $report "reaching nothing timed: [lsort $blocked]"
puts $report "failures: [llength $failures]"
foreach failure $failures {
  puts $report "  $failure"
}
close $report
if {[llength $failures]} {
  stop
}
puts "handoff_check: PASS $label ([dict size $delays] ports with delays, [llength $covered] by exceptions, [llength $blocked] reaching nothing timed)"
