# A copy of a level's placed DEF with one fault for the floorplan check

source [file join [file dirname [info script]] .. edit_layout.tcl]

proc port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

# {layer x0 y0 x1 y1} of each box of a port's pins
proc port_boxes {name} {
  set boxes {}
  foreach bpin [[port $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    error "port $name has no pin"
  }
  return $boxes
}

# Replaces a port's pins by one pin of the given boxes
proc place_port {name boxes} {
  set bterm [port $name]
  set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    odb::dbBox_create $bpin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  $bpin setPlacementStatus $status
}

proc shift_port {name dx dy} {
  place_port $name [lmap box [port_boxes $name] {
    lassign $box layer x0 y0 x1 y1
    list $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
  }]
}

proc port_x {name} {
  lassign [lindex [port_boxes $name] 0] layer x0 y0 x1 y1
  return [expr {($x0 + $x1) / 2}]
}

proc ports_matching {pattern} {
  set names {}
  foreach bterm [$::block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return $names
}

# The scan flop in the middle of the list by name loses its scan input
proc cut_scan_chain {} {
  set pins {}
  foreach inst [$::block getInsts] {
    set iterm [$inst findITerm SCD]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set pins [$inst getName] $iterm
    }
  }
  if {![dict size $pins]} {
    error "no connected scan input"
  }
  set names [lsort [dict keys $pins]]
  [dict get $pins [lindex $names [expr {[llength $names] / 2}]]] disconnect
}

# Inputs
set level [setting CASE_LEVEL]
set platform [setting PLATFORM_DIR]
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
if {$level eq "mso_top"} {
  lappend lefs [setting CASE_PARTITION_LEF]
}

if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def [setting CASE_DEF]
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set fault [setting CASE_FAULT]

  # Faults
  switch -- $level/$fault {
    mso_segment/pin_west {
      lassign [lindex [port_boxes lane_rst_n] 0] layer x0 y0 x1 y1
      set middle [expr {([$die yMin] + [$die yMax]) / 2}]
      set half [expr {($x1 - $x0) / 2}]
      place_port lane_rst_n [list [list $layer [$die xMin] [expr {$middle - $half}] \
        [expr {[$die xMin] + $y1 - $y0}] [expr {$middle + $half}]]]
    }
    mso_segment/pin_unplaced {
      foreach bpin [[port lane_rst_n] getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
    mso_segment/clock_aside {
      set boxes [port_boxes lane0_clk]
      place_port lane0_clk [port_boxes {lane0_data[0]}]
      place_port {lane0_data[0]} $boxes
    }
    mso_segment/core_pin_low {
      shift_port test_mode 0 [expr {[$die yMin] + [$die dy] / 4 - [lindex [port_boxes test_mode] 0 2]}]
    }
    mso_segment/pin_metal5 {
      place_port test_mode [lmap box [port_boxes test_mode] { lreplace $box 0 0 Metal5 }]
    }
    mso_segment/wire_metal5 {
      # A 20 um stub on Metal5 beside the pin of test_mode
      set net [[port test_mode] getNet]
      lassign [lindex [port_boxes test_mode] 0] layer x0 y0 x1 y1
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      $encoder newPath [$tech findLayer Metal5] ROUTED
      $encoder addPoint [expr {$x0 - [database_units 20]}] $y0
      $encoder addPoint $x0 $y0
      $encoder end
    }
    mso_segment/rows_cut {
      # The core loses its north quarter of rows and keeps all its cells
      set limit [expr {[[$block getCoreArea] yMax] - [[$block getCoreArea] dy] / 4}]
      foreach row [$block getRows] {
        if {[[$row getBBox] yMin] >= $limit} {
          odb::dbRow_destroy $row
        }
      }
    }
    mso_segment/scan_cut -
    mso_top/scan_cut {
      cut_scan_chain
    }
    mso_top/ram_flipped {
      # Turned about its origin, the RAM is put back on its footprint
      set ram [instance {g_segment[1].g_ram[0].u_line_ram.u_sram}]
      set before [$ram getBBox]
      set x [$before xMin]
      set y [$before yMin]
      move_instance [$ram getName] 0 0 R270
      set after [$ram getBBox]
      move_instance [$ram getName] [expr {$x - [$after xMin]}] [expr {$y - [$after yMin]}]
    }
    mso_top/lanes_swapped {
      # Lanes 0 and 1 of link A trade places, each clock still amid its data pins
      set distance [expr {[port_x rxa_l1_clk] - [port_x rxa_l0_clk]}]
      set west [ports_matching rxa_l0_*]
      set east [ports_matching rxa_l1_*]
      foreach name $west {
        shift_port $name $distance 0
      }
      foreach name $east {
        shift_port $name [expr {-$distance}] 0
      }
    }
    mso_top/north_pin_south {
      lassign [lindex [port_boxes test_mode] 0] layer x0 y0 x1 y1
      set x [expr {[[[instance u_seg3] getBBox] xMax] + [database_units 30]}]
      place_port test_mode [list [list $layer $x [$die yMin] [expr {$x + $x1 - $x0}] [expr {[$die yMin] + $y1 - $y0}]]]
    }
    mso_top/clock_port_south {
      # A port typed as a clock is held to its side like any other
      set bterm [port core_clk]
      $bterm setSigType CLOCK
      lassign [lindex [port_boxes core_clk] 0] layer x0 y0 x1 y1
      set x [expr {[[[instance u_seg3] getBBox] xMax] + [database_units 30]}]
      place_port core_clk [list [list $layer $x [$die yMin] [expr {$x + $x1 - $x0}] [expr {[$die yMin] + $y1 - $y0}]]]
    }
    mso_top/wide_channel {
      move_instance u_seg3 [database_units 25] 0
    }
    mso_top/ram_in_strip {
      # Down into the strip of output registers under the RAM stack
      move_instance {g_segment[1].g_ram[0].u_line_ram.u_sram} 0 [database_units -6]
    }
    mso_top/partition_scan_open {
      [[instance u_seg1] findITerm {scan_in[2]}] disconnect
    }
    default {
      error "no fault $fault for $level"
    }
  }

  write_def [setting CASE_OUT]
} message]} {
  puts "break_def: $message"
  exit 1
}
exit 0
