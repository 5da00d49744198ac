# Floorplan and scan targets of one level, held against its placed DEF

set results {}

proc judge {name passed text} {
  lappend ::results [list $name $passed $text]
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Upper layer of a range such as Metal2-Metal4
proc top_layer_of {range} {
  return [lindex [split $range -] end]
}

proc layer_number {name} {
  if {![regexp {^Metal(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_center_x {name} {
  lassign [pin_box $name] x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2.0}]
}

# Ports whose names match any of the patterns, in the block's order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Edge of the die that a port's pin touches
proc port_side {name} {
  lassign [pin_box $name] x0 y0 x1 y1
  lassign $::die dx0 dy0 dx1 dy1
  if {$y0 <= $dy0} { return south }
  if {$y1 >= $dy1} { return north }
  if {$x0 <= $dx0} { return west }
  if {$x1 >= $dx1} { return east }
  return inside
}

proc check_sides {side patterns} {
  set names [ports_matching $patterns]
  set wrong {}
  foreach name $names {
    if {[port_side $name] ne $side} {
      lappend wrong "$name ([port_side $name])"
    }
  }
  judge "pins/$side" [expr {[llength $names] > 0 && ![llength $wrong]}] \
    "[llength $names] ports of $patterns on the $side edge; wrong: [lrange $wrong 0 4]"
}

# A lane clock pin sits within the middle fifth of its data pins
proc check_clock_centered {clock data_pattern} {
  set xs [lmap name [ports_matching [list $data_pattern]] { pin_center_x $name }]
  if {![llength $xs]} {
    judge "pins/$clock" 0 "no data pins $data_pattern"
    return
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set x [pin_center_x $clock]
  set offset [expr {abs($x - ($low + $high) / 2.0) / max($high - $low, 1)}]
  judge "pins/$clock" [expr {$offset <= 0.1}] \
    [format "%.1f um from the middle of its %d data pins" [microns [expr {$offset * ($high - $low)}]] [llength $xs]]
}

# Groups of south pins in order from west to east, none interleaved
proc check_order {groups} {
  set previous_high -1
  set previous ""
  set wrong {}
  foreach group $groups {
    set xs [lmap name [ports_matching $group] { pin_center_x $name }]
    if {![llength $xs]} {
      lappend wrong "$group has no pins"
      continue
    }
    set low [tcl::mathfunc::min {*}$xs]
    if {$low <= $previous_high} {
      lappend wrong "$group before $previous"
    }
    set previous_high [tcl::mathfunc::max {*}$xs]
    set previous $group
  }
  judge pins/order [expr {![llength $wrong]}] "[llength $groups] groups west to east; wrong: $wrong"
}

# Cells of the rows: everything but macros, fill and decap
proc is_row_cell {master} {
  if {[$master isBlock] || ![string match CORE* [$master getType]]} {
    return 0
  }
  return [expr {[$master getType] ne "CORE_SPACER" && ![string match sg13g2_fill_* [$master getName]] &&
                ![string match sg13g2_decap_* [$master getName]]}]
}

proc check_utilization {target tolerance} {
  set core [$::block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set free [expr {double([$core dx]) * [$core dy]}]
  set cells 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [box_of $inst] x0 y0 x1 y1
      lassign $core_box cx0 cy0 cx1 cy1
      set width [expr {min($x1, $cx1) - max($x0, $cx0)}]
      set height [expr {min($y1, $cy1) - max($y0, $cy0)}]
      if {$width > 0 && $height > 0} {
        set free [expr {$free - double($width) * $height}]
      }
    } elseif {[is_row_cell $master]} {
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set utilization [expr {$cells / $free}]
  judge utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% of %.3f mm2 free core area (target %.0f%% within %.0f points)" \
      [expr {100 * $utilization}] [expr {$free / $::dbu / $::dbu / 1e6}] [expr {100 * $target}] [expr {100 * $tolerance}]]
}

# Layers: the flow's settings, the pins and any routed wire
proc check_layers {top} {
  set limit [layer_number $top]
  set stated {}
  foreach key {signal_layers clock_layers} {
    if {![info exists ::place($key)]} {
      judge layers/settings 0 "the settings give no place($key)"
      return
    }
    lappend stated [top_layer_of $::place($key)]
  }
  judge layers/settings [expr {[lsort -unique $stated] eq [list $top]}] "signal and clock routing up to $stated (target $top)"

  set high {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[layer_number [[$box getTechLayer] getName]] > $limit} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  judge layers/pins [expr {![llength $high]}] "signal pins above $top: [llength $high] [lrange $high 0 4]"

  set text [read [set channel [open $::def_path]]]
  close $channel
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    judge layers/wires 0 "the DEF has no NETS section"
    return
  }
  set used {}
  foreach {all layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER) (\S+)} [string range $text $start $end]] {
    dict incr used $layer
  }
  set above [lmap layer [dict keys $used] { expr {[layer_number $layer] > $limit ? $layer : [continue]} }]
  set routed [expr {[dict size $used] ? "routed on [lsort [dict keys $used]]" : "not routed yet"}]
  judge layers/wires [expr {![llength $above]}] "signal nets $routed; above $top: $above"
}

# Scan chains: from a scan_in port, through SCD and lockup latches, to a scan_out port

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

# Next chain stops behind a net: {kind object}, kind scan (SCD iterm), lockup (D iterm), port (scan output) or macro (iterm)
proc chain_stops {net} {
  set stops {}
  set waiting [list $net]
  set seen {}
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend stops [list scan $iterm]
      } elseif {[string match *lockup* [$inst getName]] && $pin eq "D"} {
        lappend stops [list lockup $iterm]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend stops [list macro $iterm]
      } elseif {[is_buffer $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend waiting [$out getNet]
          }
        }
      }
    }
  }
  return $stops
}

proc output_net {inst} {
  foreach pin {Q X} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# {length last_instance end_port} of the chain from one scan input, or an error text
proc trace_chain {port_name} {
  set bterm [$::block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list error "$port_name is not connected"]
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set visited {}
  while 1 {
    set stops [chain_stops $net]
    set scans [lsearch -all -inline -index 0 -regexp $stops {^(scan|lockup)$}]
    set ports [lsearch -all -inline -index 0 -exact $stops port]
    if {[llength $scans] > 1} {
      return [list error "$port_name splits after [expr {$last eq "" ? "the port" : [$last getName]}]"]
    }
    if {![llength $scans]} {
      if {[llength $ports] != 1} {
        set at [expr {$last eq "" ? "the port" : [$last getName]}]
        return [list error "$port_name stops after $length flops, at $at"]
      }
      return [list $length $last [[lindex $ports 0 1] getName]]
    }
    lassign [lindex $scans 0] kind iterm
    set inst [$iterm getInst]
    if {[dict exists $visited $inst]} {
      return [list error "$port_name loops at [$inst getName]"]
    }
    dict set visited $inst 1
    if {$kind eq "scan"} {
      incr length
      set last $inst
    }
    set net [output_net $inst]
    if {$net eq "NULL"} {
      return [list error "$port_name stops at [$inst getName], whose output is open"]
    }
  }
}

proc check_own_chains {bits} {
  set good 0
  set notes {}
  foreach bit $bits {
    set found [trace_chain "scan_in\[$bit\]"]
    if {[lindex $found 0] eq "error"} {
      lappend notes [lindex $found 1]
      continue
    }
    lassign $found length last end
    if {$length == 0} {
      lappend notes "scan_in\[$bit\] reaches $end through no flop"
    } elseif {$end ne "scan_out\[$bit\]"} {
      lappend notes "scan_in\[$bit\] ends at $end"
    } elseif {[string match *sync_meta* [$last getName]]} {
      lappend notes "scan_in\[$bit\] ends on the first synchronizer stage [$last getName]"
    } else {
      incr good
      lappend notes "scan_in\[$bit\] $length flops"
    }
  }
  judge scan/chains [expr {$good == [llength $bits]}] "$good of [llength $bits] chains whole: [join $notes {; }]"
}

# Ports that reach a partition's scan pins, bit for bit
proc check_partition_chains {} {
  set good 0
  set notes {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set segment [expr {$bit / 4}]
    set pin [expr {$bit % 4}]
    set stops [chain_stops [[$::block findBTerm "scan_in\[$bit\]"] getNet]]
    set macros [lmap stop [lsearch -all -inline -index 0 -exact $stops macro] {
      set iterm [lindex $stop 1]
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    if {$macros ne [list "u_seg$segment/scan_in\[$pin\]"]} {
      lappend notes "scan_in\[$bit\] reaches $macros"
      continue
    }
    set inst [$::block findInst u_seg$segment]
    set net [[$inst findITerm "scan_out\[$pin\]"] getNet]
    set ports [lmap stop [lsearch -all -inline -index 0 -exact [chain_stops $net] port] { [lindex $stop 1] getName }]
    if {$ports ne [list "scan_out\[$bit\]"]} {
      lappend notes "u_seg$segment/scan_out\[$pin\] reaches $ports"
      continue
    }
    incr good
  }
  judge scan/partitions [expr {$good == 16}] "$good of 16 chains pass through their partition's pins; [join $notes {; }]"
}

# Keep-outs: every macro has a halo, its own or the flow's setting, with no row cell inside
proc check_keepouts {macros halo_um} {
  set halo [expr {round($halo_um * $::dbu)}]
  set zones {}
  set bare {}
  set own_count 0
  foreach inst $macros {
    set own [$inst getHalo]
    lassign [box_of $inst] x0 y0 x1 y1
    if {$own ne "NULL"} {
      incr own_count
      lappend zones [list [expr {$x0 - [$own xMin]}] [expr {$y0 - [$own yMin]}] [expr {$x1 + [$own xMax]}] [expr {$y1 + [$own yMax]}]] $inst
    } elseif {$halo > 0} {
      lappend zones [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] $inst
    } else {
      lappend bare [$inst getName]
    }
  }
  set inside {}
  foreach inst [$::block getInsts] {
    if {![is_row_cell [$inst getMaster]] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [box_of $inst]
    foreach {zone macro} $zones {
      if {[overlaps $box $zone]} {
        lappend inside "[$inst getName] at [$macro getName]"
        break
      }
    }
  }
  judge keepouts [expr {![llength $bare] && ![llength $inside]}] \
    "[llength $macros] macros, $own_count with a halo of their own and the rest $halo_um um from the settings; none: [lrange $bare 0 2]; cells inside: [llength $inside] [lrange $inside 0 2]"
}

# Inputs
# Run as LEVEL=mso_top openroad -exit -no_splash scripts/check_floorplan.tcl.
# DEF, SETTINGS and PARTITION_LEF replace the default paths below.

set level [env_or LEVEL ""]
if {$level ni {mso_segment mso_top}} {
  puts "check_floorplan: set LEVEL to mso_segment or mso_top"
  exit 1
}
set def_path [env_or DEF build/$level/3_place.def]
set settings_path [env_or SETTINGS flow/$level/settings.tcl]
set platform [env_or PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
if {$level eq "mso_top"} {
  lappend lefs [env_or PARTITION_LEF build/mso_segment/views/mso_segment.lef]
}

if {[catch {
  foreach file [concat $lefs [list $def_path $settings_path]] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  source $settings_path
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def_path
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    error "$def_path holds no design $level"
  }
  set dbu [$block getDbUnitsPerMicron]
  set die_box [$block getDieArea]
  set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]
} message]} {
  puts "check_floorplan: $message"
  puts "FLOORPLAN FAIL $level"
  exit 1
}

# Checks

if {[catch {
  if {$level eq "mso_segment"} {
    judge utilization/setting [expr {$floorplan(utilization) == 0.68}] "the flow sizes the core for $floorplan(utilization) (target 0.68)"
    # Placement and its repairs may move the figure a little; we allow 3 points.
    check_utilization 0.68 0.03

    check_sides south {lane0_* lane1_* lane_rst_n}
    check_sides east {core_* pix_* ctl_* sts_* scan_* test_mode}
    check_clock_centered lane0_clk lane0_data*
    check_clock_centered lane1_clk lane1_data*
    set east_low [tcl::mathfunc::min {*}[lmap name [ports_matching {core_* pix_* ctl_* sts_* scan_* test_mode}] { lindex [pin_box $name] 1 }]]
    judge pins/core_band [expr {$east_low >= ([lindex $die 1] + [lindex $die 3]) / 2}] \
      [format "core-side pins from %.0f um up, on a die %.0f um tall" [microns $east_low] [microns [lindex $die 3]]]

    check_layers Metal4
    check_own_chains {0 1 2 3}
  } else {
    judge utilization/setting [expr {$floorplan(utilization) == 0.62}] "the flow sizes the core for $floorplan(utilization) (target 0.62)"
    check_utilization 0.62 0.03

    set lanes {}
    foreach link {a b} {
      foreach lane {0 1 2 3} {
        lappend lanes rx${link}_l$lane
      }
    }
    check_sides south {rx* so*}
    check_sides north {axi_* sts_* core_clk cfg_clk core_rst_n cfg_rst_n scan_* test_mode}
    check_order [concat [lmap lane $lanes { string cat $lane _* }] {so0_* so1_* so2_* so3_*}]
    foreach lane $lanes {
      check_clock_centered ${lane}_clk ${lane}_data*
    }
    foreach link {a b} {
      set xs [lmap name [ports_matching [list rx${link}_l*]] { pin_center_x $name }]
      set x [pin_center_x rx${link}_rst_n]
      judge pins/rx${link}_rst_n [expr {$x >= [tcl::mathfunc::min {*}$xs] && $x <= [tcl::mathfunc::max {*}$xs]}] \
        "within the pins of link [string toupper $link]"
    }

    # Partitions in a row along the south edge, west to east
    set partitions [lmap segment {0 1 2 3} { $block findInst u_seg$segment }]
    if {"NULL" in $partitions} {
      error "the top does not hold u_seg0 to u_seg3"
    }
    set gaps {}
    set order_ok 1
    foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
      set gap [microns [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]]
      lappend gaps [format %.1f $gap]
      if {$gap < 0} {
        set order_ok 0
      }
    }
    judge partitions/order $order_ok "u_seg0 to u_seg3 west to east, gaps $gaps um"
    set channel_limit 40.0
    judge partitions/channels [expr {$order_ok && [tcl::mathfunc::max {*}$gaps] <= $channel_limit}] \
      "widest channel [tcl::mathfunc::max {*}$gaps] um (at most $channel_limit)"
    set core_south [[$block getCoreArea] yMin]
    set heights [lmap inst $partitions { format %.1f [microns [expr {[lindex [box_of $inst] 1] - $core_south}]] }]
    judge partitions/south [expr {[tcl::mathfunc::max {*}$heights] <= $channel_limit}] \
      "partitions stand $heights um above the core's south edge (at most $channel_limit)"

    # RAM clusters: west column R90, east column R270, clusters west to east in segment order
    set rams {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        if {![regexp {g_segment\\?\[(\d)\\?\]\.g_ram\\?\[(\d)\\?\]} [$inst getName] -> segment ram]} {
          error "cannot tell the segment of RAM [$inst getName]"
        }
        dict lappend rams $segment $inst
      }
    }
    set wrong {}
    set centers {}
    foreach segment {0 1 2 3} {
      set cluster [expr {[dict exists $rams $segment] ? [dict get $rams $segment] : {}}]
      if {[llength $cluster] != 4} {
        lappend wrong "segment $segment has [llength $cluster] RAMs"
        continue
      }
      set xs [lmap inst $cluster { lassign [box_of $inst] x0 y0 x1 y1; expr {($x0 + $x1) / 2.0} }]
      set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      lappend centers $middle
      foreach inst $cluster x $xs {
        set wanted [expr {$x < $middle ? "R90" : "R270"}]
        if {[$inst getOrient] ne $wanted} {
          lappend wrong "[$inst getName] [$inst getOrient] (wants $wanted)"
        }
      }
      set so [lmap name [ports_matching [list so${segment}_*]] { pin_center_x $name }]
      set low [tcl::mathfunc::min {*}[lmap inst $cluster { lindex [box_of $inst] 0 }]]
      set high [tcl::mathfunc::max {*}[lmap inst $cluster { lindex [box_of $inst] 2 }]]
      if {[tcl::mathfunc::min {*}$so] < $low || [tcl::mathfunc::max {*}$so] > $high} {
        lappend wrong "so${segment}_* are not under their cluster"
      }
    }
    if {$centers ne [lsort -real $centers]} {
      lappend wrong "clusters not west to east in segment order"
    }
    set partition_east [lindex [box_of [lindex $partitions 3]] 2]
    if {[llength $centers] && [tcl::mathfunc::min {*}$centers] <= $partition_east} {
      lappend wrong "a cluster stands among the partitions"
    }
    judge macros/orientation [expr {![llength $wrong]}] "16 RAMs in four clusters; wrong: [lrange $wrong 0 4]"

    set macros [concat $partitions [concat {*}[dict values $rams]]]
    check_keepouts $macros [expr {[info exists floorplan(macro_halo)] ? $floorplan(macro_halo) : 0}]

    check_layers Metal5
    check_own_chains {16 17 18 19}
    check_partition_chains
  }
} message]} {
  judge script 0 "stopped: $message"
}

# Verdict
# A miss that signoff/pending lists as floorplan/LEVEL/ITEM, with its
# reason, is open rather than failed; a row that covers no miss fails.
set open_rows {}
set pending_path [env_or PENDING signoff/pending]
if {[file exists $pending_path]} {
  set channel [open $pending_path]
  foreach line [split [read $channel] \n] {
    if {[regexp "^floorplan/$level/(\\S+)\\s+(\\S.*)$" [string trim $line] -> item reason]} {
      dict set open_rows $item $reason
    }
  }
  close $channel
}
set failed 0
set opened 0
foreach result $results {
  lassign $result name passed text
  set status [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed && [dict exists $open_rows $name]} {
    set status OPEN
    incr opened
  } elseif {!$passed} {
    incr failed
  }
  puts [format "%-4s %-22s %s" $status $name $text]
  if {[dict exists $open_rows $name] && $passed} {
    puts [format "%-4s %-22s %s" FAIL $name "passes, so its row floorplan/$level/$name in $pending_path must go"]
    incr failed
  }
}
foreach item [dict keys $open_rows] {
  if {[lsearch -exact -index 0 $results $item] < 0} {
    puts [format "%-4s %-22s %s" FAIL $item "is no item of this check, so its pending row must go"]
    incr failed
  }
}
if {$failed} {
  puts "FLOORPLAN FAIL $level: $failed misses"
  exit 1
}
if {$opened} {
  puts "FLOORPLAN OPEN $level: $opened misses listed in $pending_path"
  exit 0
}
puts "FLOORPLAN PASS $level"
exit 0
