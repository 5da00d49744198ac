# Scan insertion on the database: flop swap after the floorplan, chains
# stitched by location after the first global placement

proc port_net {name} {
  set bterm [[db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Net on an output pin, made if the pin drives nothing yet
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Each flop of the map becomes its scan twin under the same name
proc swap_scan_flops {flop_map scan_enable} {
  set db [ord::get_db]
  set enable_net [port_net $scan_enable]
  set count 0
  foreach inst [[db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $flop_map $master]} {
      continue
    }
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create [db_block] [$db findMaster [dict get $flop_map $master]] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr count
  }
  puts "scan: $count flops swapped"
  return $count
}

# Serpentine order over strips, horizontal ones walked from north or south,
# vertical ones from west or east
proc serpentine {insts strip direction reverse} {
  set strip [expr {$strip * [[db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {$direction eq "vertical"} {
      lassign [list $y $x] x y
    }
    set band [expr {int($y / $strip)}]
    if {$reverse} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Scan flops by clock edge, in the order of the domain list, then those of
# any clock that the list leaves out
proc scan_domains {scan_masters domain_order} {
  set unassigned {}
  foreach inst [[db_block] getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
      dict set unassigned $inst 1
    }
  }
  foreach clock [all_clocks] {
    foreach edge {rise fall} {
      set domain "[get_name $clock]:$edge"
      if {[lsearch -exact $domain_order $domain] < 0} {
        lappend domain_order $domain
      }
    }
  }
  set domains {}
  foreach domain $domain_order {
    lassign [split $domain :] clock edge
    set members {}
    foreach cell [all_registers -${edge}_clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $unassigned $inst]} {
        lappend members $inst
        dict unset unassigned $inst
      }
    }
    if {[llength $members] > 0} {
      lappend domains $domain $members
    }
  }
  if {[dict size $unassigned] > 0} {
    set example [[lindex [dict keys $unassigned] 0] getName]
    error "scan: [dict size $unassigned] scan flops on no clock, such as $example"
  }
  return $domains
}

proc is_first_sync_stage {inst} {
  return [string match "*sync_meta*" [$inst getName]]
}

# Index of the last flop that is no synchronizer's first stage
proc safe_tail {members} {
  set index [expr {[llength $members] - 1}]
  while {$index > 0 && [is_first_sync_stage [lindex $members $index]]} {
    incr index -1
  }
  return $index
}

proc move_to_end {items index} {
  return [linsert [lreplace $items $index $index] end [lindex $items $index]]
}

# Chains of near-equal length over the domain-ordered flops
proc plan_scan_chains {domains chain_count strip direction} {
  set sequence {}
  set labels {}
  set reverse 1
  foreach {domain members} $domains {
    set ordered [serpentine $members $strip $direction $reverse]

    # A domain never ends on a synchronizer's first stage either, which
    # would then feed the lockup latch
    set ordered [move_to_end $ordered [safe_tail $ordered]]

    foreach inst $ordered {
      lappend sequence $inst
      lappend labels $domain
    }
    set reverse [expr {!$reverse}]
  }

  set total [llength $sequence]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($total * ($chain + 1)) / $chain_count - 1}]
    set members [lrange $sequence $start $end]
    set member_labels [lrange $labels $start $end]

    # A chain never ends on a synchronizer's first stage
    set tail [safe_tail $members]
    set members [move_to_end $members $tail]
    set member_labels [move_to_end $member_labels $tail]
    lappend chains [list $members $member_labels]
    set start [expr {$end + 1}]
  }
  return $chains
}

proc clock_of {label} {
  return [lindex [split $label :] 0]
}

# Latch that holds the shifted bit for half a cycle where the clock changes
proc insert_lockup {from_inst tie_net} {
  set db [ord::get_db]
  set name "[$from_inst getName]_lockup"
  set latch [odb::dbInst_create [db_block] [$db findMaster sg13g2_dllrq_1] $name]
  [$latch findITerm D] connect [output_net [$from_inst findITerm Q]]
  [$latch findITerm GATE_N] connect [[$from_inst findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect $tie_net
  copy_placement $latch $from_inst
  return $latch
}

proc tie_high_net {near} {
  set db [ord::get_db]
  set tie [odb::dbInst_create [db_block] [$db findMaster sg13g2_tiehi] "[$near getName]_lockup_tie"]
  set net [odb::dbNet_create [db_block] "[$near getName]_lockup_tie_net"]
  [$tie findITerm L_HI] connect $net
  copy_placement $tie $near
  return $net
}

# The scan output takes a buffer behind the chain's last bit, and loses
# whatever the netlist tied it to
proc drive_scan_out {port from_inst} {
  set db [ord::get_db]
  set net [port_net $port]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[string match "sg13g2_tie*" [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  set buffer [odb::dbInst_create [db_block] [$db findMaster sg13g2_buf_2] "scan_out_buffer_[$from_inst getName]"]
  [$buffer findITerm A] connect [output_net [$from_inst findITerm Q]]
  [$buffer findITerm X] connect $net
  copy_placement $buffer $from_inst
}

proc stitch_scan_chains {chains scan_in_ports scan_out_ports report} {
  set out [open $report w]
  set lockups 0
  foreach chain $chains in_port $scan_in_ports out_port $scan_out_ports {
    lassign $chain members labels
    puts $out "chain $in_port $out_port [llength $members]"
    set previous ""
    set previous_label ""
    set tie_net ""
    foreach inst $members label $labels {
      set scan_data [$inst findITerm SCD]
      if {$previous eq ""} {
        $scan_data connect [port_net $in_port]
      } elseif {[clock_of $label] ne [clock_of $previous_label]} {
        if {$tie_net eq ""} {
          set tie_net [tie_high_net $previous]
        }
        set latch [insert_lockup $previous $tie_net]
        $scan_data connect [output_net [$latch findITerm Q]]
        puts $out "  [$latch getName] lockup"
        incr lockups
      } else {
        $scan_data connect [output_net [$previous findITerm Q]]
      }
      puts $out "  [$inst getName] $label"
      set previous $inst
      set previous_label $label
    }
    drive_scan_out $out_port $previous
  }
  close $out
  puts "scan: [llength $chains] chains stitched, $lockups lockup latches"
}

# Buffer tree of the scan enable
# Left to repair, the enable's 4,000 to 5,400 loads were buffered in chains
# of single-strength buffers up to 40 deep. So the enable gets a tree ahead
# of repair: its loads are split in halves across the longer side until each
# group fits one buffer, each group's buffer stands at the group's centre,
# and the buffers are grouped the same way up to the port's buffer.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Groups of at most $fanout loads, each load a list {x y iterm}
proc split_loads {loads fanout} {
  set count [llength $loads]
  if {$count <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]

  # Whole groups on the first side, so that only one group is short
  set groups [expr {($count + $fanout - 1) / $fanout}]
  set first [expr {(($groups + 1) / 2) * $fanout}]
  return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $fanout] \
    [split_loads [lrange $sorted $first end] $fanout]]
}

proc build_scan_enable_tree {port fanout leaf_cell upper_cell} {
  # Root: the port's buffer, when buffer_ports gave it one
  set root [port_net $port]
  set drivers {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength [$root getITerms]] == 1 && [llength $drivers] == 1} {
    set port_buffer [lindex $drivers 0]
    $port_buffer swapMaster [[ord::get_db] findMaster $upper_cell]
    set root [[$port_buffer findITerm X] getNet]
  }
  build_buffer_tree $root scan_enable $fanout $leaf_cell $upper_cell
  hold_buffer_tree [port_net $port]
}

# Every buffer and net from a port down to the loads, kept from repair
# The timing-driven placer's repair and the later repairs see no timed path
# on the scan enable, and left free they took out leaf buffers and chained
# the rest behind one another, 14 to 17 levels deep. Held, the tree keeps its
# shape and the leaf cell that the settings give.
proc hold_buffer_tree {net} {
  set nets 0
  set buffers 0
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      $net setDoNotTouch 1
      incr nets
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }
        $inst setDoNotTouch 1
        incr buffers
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  puts "tree: $buffers buffers and $nets nets held"
}

# Nets that drive the reset pins of more than $minimum registers
proc reset_nets {minimum} {
  set found {}
  foreach net [[db_block] getNets] {
    set count 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        incr count
      }
    }
    if {$count > $minimum} {
      lappend found $net
    }
  }
  return $found
}

# A tree of buffers from a net to all its loads, at most $fanout a buffer,
# each buffer at the middle of its group
proc build_buffer_tree {root prefix fanout leaf_cell upper_cell} {
  set db [ord::get_db]
  set block [db_block]

  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[pin_location $iterm] $iterm]
    }
  }
  if {[llength $loads] <= $fanout} {
    return
  }

  set level 0
  set added 0
  set buffers {}
  while {[llength $loads] > $fanout} {
    set master [$db findMaster [expr {$level == 0 ? $leaf_cell : $upper_cell}]]
    set next {}
    set index 0
    foreach group [split_loads $loads $fanout] {
      set name ${prefix}_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${prefix}_net_${level}_$index]
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach load $group {
        lassign $load load_x load_y iterm
        $iterm disconnect
        $iterm connect $net
        incr x $load_x
        incr y $load_y
      }
      set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {$level > 0} {
        lappend buffers $buffer
      }
      set input [$buffer findITerm A]
      $input connect $root
      lappend next [list {*}[pin_location $input] $input]
      incr index
      incr added
    }
    set loads $next
    incr level
  }

  # Repair would rebuild the tree into chains again. The leaves stay free, so
  # that repair can size them for a spread group.
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  puts "tree: $prefix tree of $added buffers in $level levels below [$root getName]"
}
