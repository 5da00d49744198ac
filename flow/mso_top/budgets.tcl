# Port budgets of the flat block
# The top's constraints count its port budgets from the mean clock arrival
# of its own registers, since the partitions are blocks at this level. The
# flat block counts the partitions' registers too, four fifths of the whole,
# and in shift mode they are clocked about 0.3 ns before the top's. Once the
# tree is built, the repair therefore also reads each mode's constraints
# against a pin at the block's mean arrival, in a mode of its own, so that
# it holds the ports to both budgets.

proc clock_latency {scene pin clock} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Registers and mean arrival of each clock of a partition view
proc partition_latencies {mode corner} {
  set suffix [expr {$mode eq "shift" ? "shift_$corner" : $corner}]
  set path $::env(SEGMENT_LIBS)/${::partition}_$suffix.latency
  set file [open $path]
  set found {}
  foreach line [split [string trim [read $file]] \n] {
    lassign $line name count mean
    dict set found $name [list $count $mean]
  }
  close $file
  return $found
}

proc partition_instances {} {
  set found {}
  foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::partition} {
      lappend found [get_full_name [sta::db_inst_to_sta $inst]]
    }
  }
  return $found
}

# Clock pins of the top's flops, RAMs and dividers left out, as the budgets
# count them
proc clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Reference candidates: the flops' clock pins and the tree's buffer outputs
proc reference_candidates {clock} {
  set pins [clock_sinks $clock]
  foreach inst [get_cells clkbuf_*] {
    lappend pins [get_pins [get_full_name $inst]/X]
  }
  return $pins
}

# The candidate nearest the block's mean arrival in one scene
proc block_reference {mode scene clock} {
  set corner [lindex [split $scene _] end]
  set total 0.0
  set count 0
  foreach pin [clock_sinks $clock] {
    set latency [clock_latency $scene [get_full_name $pin] $clock]
    if {$latency ne ""} {
      set total [expr {$total + $latency}]
      incr count
    }
  }
  set own_mean [expr {$count ? $total / $count : 0.0}]
  set partitions [partition_instances]
  dict for {port figures} [partition_latencies $mode $corner] {
    lassign $figures inside inside_mean
    foreach inst $partitions {
      set latency [clock_latency $scene $inst/$port $clock]
      if {$latency ne ""} {
        set total [expr {$total + $inside * ($latency + $inside_mean)}]
        incr count $inside
      }
    }
  }
  if {$count == 0} {
    error "budgets: $clock reaches no register in scene $scene"
  }
  set mean [expr {$total / $count}]

  set best ""
  set best_off 1e9
  foreach pin [reference_candidates $clock] {
    set latency [clock_latency $scene [get_full_name $pin] $clock]
    if {$latency ne "" && abs($latency - $mean) < $best_off} {
      set best $pin
      set best_off [expr {abs($latency - $mean)}]
    }
  }
  if {$best eq ""} {
    error "budgets: no pin of $clock near the block's mean arrival in scene $scene"
  }
  puts [format "budgets: %s %s, mean of the top's registers %.3f ns, of the block's %.3f ns, reference %s %.3f ns off" \
    $scene $clock $own_mean $mean [get_full_name $best] $best_off]
  return $best
}

proc ::block_mean_arrival {clock} {
  return [list -clock $clock -reference_pin $::block_references($clock)]
}

# The block's modes, one for each mode and corner of the top, from the same
# constraints. They need the stage's parasitics for the arrivals, and the
# caller gives the new scenes theirs.
proc read_block_constraints {} {
  foreach {mode sdc} [list func $::build/flow.sdc shift $::sdc_shift] {
    set source [open $sdc]
    set text [read $source]
    close $source
    set clocks {}
    foreach {match clock} [regexp -all -inline -- {at_mean_arrival\s+(\w+)} $text] {
      lappend clocks $clock
    }
    foreach corner {slow fast} {
      set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
      set_mode $mode
      array unset ::block_references
      foreach clock [lsort -unique $clocks] {
        set ::block_references($clock) [block_reference $mode $scene $clock]
      }
      set block_sdc [open $::build/flow_block_${mode}_$corner.sdc w]
      puts $block_sdc [regsub -all -- {at_mean_arrival(\s+\w+)} $text {::block_mean_arrival\1}]
      close $block_sdc

      set block_mode ${mode}_block_$corner
      set_mode $block_mode
      define_scene $block_mode -mode $block_mode \
        -liberty [concat $::corner_libs($corner) $::block_libs($corner)]
      read_sdc -mode $block_mode $::build/flow_block_${mode}_$corner.sdc
      set_propagated_clock [all_clocks]
    }
  }
  set_scene slow
}

proc block_modes {} {
  return {func_block_slow func_block_fast shift_block_slow shift_block_fast}
}
