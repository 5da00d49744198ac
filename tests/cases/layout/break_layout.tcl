# A DEF copy of a level's routed database with one fault for the layout check

source [file join [file dirname [info script]] .. edit_layout.tcl]

proc net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# The standard cell first by name, antenna diodes aside
proc first_cell {} {
  set names {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE"} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "no standard cell"
  }
  return [instance [lindex [lsort $names] 0]]
}

proc supply_pin {inst type} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq $type} {
      return $iterm
    }
  }
  error "[$inst getName] has no $type pin"
}

# Inputs
if {[catch {
  set level [setting CASE_LEVEL]
  read_db [setting CASE_LAYOUT]
  set block [ord::get_db_block]
  set fault [setting CASE_FAULT]

  # Faults
  switch -- $level/$fault {
    mso_top/ram_placed {
      [instance {g_segment[1].g_ram[2].u_line_ram.u_sram}] setPlacementStatus PLACED
    }
    mso_top/ram_off_grid {
      # 2 nm east, inside the 4.8 um gap to the cluster on the west
      move_instance {g_segment[1].g_ram[0].u_line_ram.u_sram} 2 0
    }
    mso_top/ram_overlap {
      # The RAMs of a column stand 3.78 um apart
      move_instance {g_segment[1].g_ram[1].u_line_ram.u_sram} 0 [database_units -5]
    }
    mso_top/ram_outside_core {
      # The RAM at the core's east edge, moved into the die's margin
      move_instance {g_segment[3].g_ram[2].u_line_ram.u_sram} [database_units 5] 0
    }
    mso_top/partition_turned {
      # Turned about its origin, the partition is put back on its footprint
      set partition [instance u_seg3]
      set before [$partition getBBox]
      set x [$before xMin]
      set y [$before yMin]
      move_instance u_seg3 0 0 R180
      set after [$partition getBBox]
      move_instance u_seg3 [expr {$x - [$after xMin]}] [expr {$y - [$after yMin]}]
    }
    mso_segment/vdd_open {
      [supply_pin [first_cell] POWER] disconnect
    }
    mso_segment/vss_on_vdd {
      set iterm [supply_pin [first_cell] GROUND]
      $iterm disconnect
      $iterm connect [net VDD]
    }
    mso_segment/vdd_no_port {
      foreach bterm [[net VDD] getBTerms] {
        odb::dbBTerm_destroy $bterm
      }
    }
    mso_segment/vss_unwired {
      foreach swire [[net VSS] getSWires] {
        odb::dbSWire_destroy $swire
      }
    }
    mso_segment/net_unrouted {
      set wire [[net test_mode] getWire]
      if {$wire eq "NULL"} {
        error "test_mode has no wire"
      }
      odb::dbWire_destroy $wire
    }
    mso_segment/empty {
      # No cells, so that no net has two pins. The scan enable tree's nets
      # are held from repair, and a held net keeps its pins.
      foreach net [$block getNets] {
        $net setDoNotTouch 0
      }
      foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
      }
    }
    default {
      error "no fault $fault for $level"
    }
  }

  write_def [setting CASE_OUT]
} message]} {
  puts "break_layout: $message"
  exit 1
}
exit 0
