# Flat hierarchy of the top and its four partitions, shared by the report scripts

set ::flat_top mso_top
set ::flat_partition mso_segment

proc fail {message} {
  puts "$::report: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc input_file {name} {
  set path [setting $name ""]
  if {$path eq ""} {
    fail "$name is not set"
  }
  if {![file isfile $path] || ![file readable $path]} {
    fail "$name: cannot read $path"
  }
  return $path
}

proc output_folder {} {
  set folder [setting FLAT_REPORTS ""]
  if {$folder eq ""} {
    fail "FLAT_REPORTS is not set"
  }
  file mkdir $folder
  return $folder
}

# Corner libraries as the flow reads them
set ::flow [setting FLOW_DIR flow]
foreach name {PLATFORM_DIR KIT_DIR} {
  if {[setting $name ""] eq ""} {
    fail "$name is not set"
  }
}
source [file join $::flow common kit.tcl]

# One corner a session
# With two corners' libraries in one session the timer would mix their
# cells, so the first session only starts one more session for each corner
# and then gathers what they wrote. It returns the corner inside such a
# session, and an empty string in the first one.
proc corner_session {script} {
  if {[setting FLAT_CORNER ""] ne ""} {
    return $::env(FLAT_CORNER)
  }
  file delete [output_folder]/$::report.rpt
  set failed {}
  foreach corner [setting FLAT_CORNERS "slow fast"] {
    if {![info exists ::corner_libs($corner)]} {
      fail "no libraries for corner $corner"
    }
    puts "$::report: corner $corner"
    file delete {*}[glob -nocomplain [output_folder]/$::report.$corner.*]
    set ::env(FLAT_CORNER) $corner
    set started [clock seconds]
    if {[catch {exec [info nameofexecutable] -no_splash -no_init -threads [thread_count] \
        -exit $script >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
    puts "$::report: corner $corner took [expr {[clock seconds] - $started}] s"
    unset ::env(FLAT_CORNER)
  }
  if {[llength $failed]} {
    fail "session of corner [join $failed {, }] failed"
  }
  return ""
}

proc load_flat {corner} {
  foreach lib $::corner_libs($corner) {
    if {![file readable $lib]} {
      fail "cannot read library $lib"
    }
    read_liberty $lib
  }
  read_verilog [input_file FLAT_SEGMENT_NETLIST]
  read_verilog [input_file FLAT_TOP_NETLIST]
  link_flat
}

# Links the top again, which also drops the constraints of the last mode,
# and reads the parasitics of each level
proc link_flat {} {
  if {![link_design -no_black_boxes $::flat_top]} {
    fail "link of $::flat_top left cells unresolved"
  }
  set unresolved {}
  foreach cell [get_cells -hierarchical *] {
    if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
      lappend unresolved [get_full_name $cell]
    }
  }
  if {[llength $unresolved]} {
    fail "[llength $unresolved] cells without a library cell, first [lindex $unresolved 0]"
  }

  set ::partitions [get_cells -filter "ref_name == $::flat_partition" *]
  if {![llength $::partitions]} {
    fail "no instance of $::flat_partition under $::flat_top"
  }
  read_spef [corner_spef FLAT_TOP_SPEF]
  foreach partition $::partitions {
    read_spef -path [get_full_name $partition] [corner_spef FLAT_SEGMENT_SPEF]
  }
}

# A parasitics path may hold %CORNER%, for the sign-off runs' extraction of
# each corner (slow with max RC, fast with min RC); otherwise every corner
# reads the flow's nominal extraction
proc corner_spef {name} {
  set kit_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
  set corner [setting FLAT_CORNER ""]
  if {[string match *%CORNER%* [setting $name ""]]} {
    if {![dict exists $kit_names $corner]} {
      fail "$name: no parasitics name for corner '$corner'"
    }
    set ::env($name) [string map [list %CORNER% [dict get $kit_names $corner]] $::env($name)]
  }
  return [input_file $name]
}

# Drivers without parasitics, leaving out outputs that drive no net, such
# as the unused Q_N of the scan flops, and input ports that reach no cell,
# such as the unread upper write data
proc check_annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        fail "unannotated driver $name not found"
      }
      set net [get_nets -quiet -of_objects $port]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net]]} {
        lappend missing $name
      }
      continue
    }
    if {[get_nets -quiet -of_objects $pin] ne ""} {
      lappend missing $name
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> total]} {
    fail "no count in the parasitic annotation report"
  }
  set limit [setting FLAT_MAX_UNANNOTATED 0]
  puts "$::report: [llength $missing] connected drivers without parasitics of $total unannotated (limit $limit)"
  if {[llength $missing] > $limit} {
    fail "[llength $missing] nets without parasitics, over the limit of $limit, first [lindex $missing 0]"
  }
  return [llength $missing]
}

# Constraints of one mode, read after the parasitics so that the port
# delays find the registers' mean clock arrival on the routed trees
proc read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc [input_file FLAT_SDC_[string toupper $mode]]
  set_propagated_clock [all_clocks]
  if {![llength [all_clocks]]} {
    fail "$mode: the constraints create no clock"
  }
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
      fail "$mode: clock [get_name $clock] has no source"
    }
    if {![llength [all_registers -clock $clock -clock_pins]]} {
      fail "$mode: clock [get_name $clock] reaches no register"
    }
  }
  with_output_to_variable text {check_setup -no_clock}
  if {[regexp {There (?:are|is) (\d+) unclocked} $text -> count]} {
    fail "$mode: $count register clock pins without a clock"
  }
}

# Clock arrival at a register's clock pin, midway between early and late,
# so that the derates cancel. Every flop of the kit and the RAM take the
# rising edge at the pin, which for an inverted clock comes from the clock's
# falling edge.
proc sink_arrival {pin edge_time} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2 - $edge_time}]
}

# The driving pin behind a pin, back through buffers and inverters
proc driver_through_buffers {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return [driver_through_buffers [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $driver
}

# Loads reached from a pin through buffers and inverters
proc loads_through_buffers {pin} {
  set found {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend found {*}[loads_through_buffers $output]
      }
    } else {
      lappend found $load
    }
  }
  return $found
}

proc clock_pin {register} {
  return [get_pins -of_objects $register -filter "is_register_clock == 1"]
}
