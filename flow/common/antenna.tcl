# Diodes where nets cross a hardened block's edge

# A net held from repair (the scan enable's) takes no new pin until it is
# released, so the hold is lifted around the connection.
proc add_diode {net near name} {
  set diode [odb::dbInst_create [db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  copy_placement $diode $near
  set group [$near getGroup]
  if {$group ne "NULL"} {
    $group addInst $diode
  }
}

# A partition's abstract carries no antenna areas, so the checker on either
# side of its edge cannot see the gates on the other. Inside the partition
# each input port gets a diode beside its first gate.
proc protect_input_ports {} {
  set count 0
  foreach bterm [[db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        add_diode $net [$iterm getInst] "edge_diode_$count"
        incr count
        break
      }
    }
  }
  puts "antenna: $count diodes at input ports"
}

# At the level above, each gate that a partition drives gets a diode
proc protect_partition_loads {} {
  set count 0
  foreach block [[db_block] getInsts] {
    set master [$block getMaster]
    if {![$master isBlock] || [$master getName] eq $::sram} {
      continue
    }
    foreach output [$block getITerms] {
      set net [$output getNet]
      if {![$output isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
          add_diode $net [$iterm getInst] "edge_diode_$count"
          incr count
        }
      }
    }
  }
  puts "antenna: $count diodes at gates that partitions drive"
}
