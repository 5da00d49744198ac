# Macros, supplies and routing of one level's routed layout

set results {}
set misses {}

# Misses printed under each item; its row gives the full count
set miss_lines 20

proc judge {name passed text} {
  lappend ::results [list $name $passed $text]
}

proc miss {name text} {
  dict lappend ::misses $name $text
}

proc misses_of {name} {
  return [expr {[dict exists $::misses $name] ? [llength [dict get $::misses $name]] : 0}]
}

proc count_of {count singular plural} {
  return "$count [expr {$count == 1 ? $singular : $plural}]"
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc box_text {box} {
  return "([join [lmap value $box { microns $value }] {, }]) um"
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Orientations that the master's LEF symmetry allows
proc orientation_allowed {master orient} {
  set x [$master getSymmetryX]
  set y [$master getSymmetryY]
  set r90 [$master getSymmetryR90]
  switch $orient {
    R0 { return 1 }
    MX { return $x }
    MY { return $y }
    R180 { return [expr {$x && $y}] }
    R90 { return $r90 }
    MXR90 { return [expr {$r90 && $x}] }
    MYR90 { return [expr {$r90 && $y}] }
    R270 { return [expr {$r90 && $x && $y}] }
  }
  return 0
}

# Standard cells
proc check_cells {} {
  set cells 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr cells
    }
  }
  if {$cells == 0} {
    judge placement 0 "no standard cells to check"
    return
  }
  if {[catch {check_placement -verbose} message]} {
    judge placement 0 "$cells cells, check_placement: $message"
    return
  }
  judge placement 1 "$cells cells, legal by check_placement"
}

# Macros
proc check_macros {expected} {
  set macros [lmap inst [$::block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set count [llength $macros]
  judge macros/count [expr {$count == $expected}] "$count macros, the level has $expected"
  if {$count == 0} {
    return
  }

  set core [$::block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set grid [$::tech getManufacturingGrid]
  if {![$::tech hasManufacturingGrid] || $grid <= 0} {
    judge macros/grid 0 "the technology gives no manufacturing grid"
    set grid 0
  }

  foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [box_of $inst]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} {
      miss macros/fixed "$name is $status, not FIRM or LOCKED"
    }
    lassign $box x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
      miss macros/core "$name at [box_text $box] leaves the core [box_text $core_box]"
    }
    if {$grid > 0} {
      set off [lmap value $box { expr {$value % $grid ? $value : [continue]} }]
      if {[llength $off]} {
        miss macros/grid "$name at [box_text $box] is off the [microns $grid] um grid"
      }
    }
    if {![orientation_allowed $master [$inst getOrient]]} {
      miss macros/orientation "$name is [$inst getOrient], which the symmetry of [$master getName] does not allow"
    }
  }

  set index 0
  foreach first [lrange $macros 0 end-1] {
    set first_box [box_of $first]
    foreach second [lrange $macros [incr index] end] {
      if {[overlaps $first_box [box_of $second]]} {
        miss macros/overlap "[$first getName] overlaps [$second getName]"
      }
    }
  }

  judge macros/fixed [expr {![misses_of macros/fixed]}] "[misses_of macros/fixed] of $count macros not fixed"
  judge macros/core [expr {![misses_of macros/core]}] "[misses_of macros/core] of $count macros outside the core"
  if {$grid > 0} {
    judge macros/grid [expr {![misses_of macros/grid]}] "[misses_of macros/grid] of $count macros off the [microns $grid] um grid"
  }
  judge macros/orientation [expr {![misses_of macros/orientation]}] \
    "[misses_of macros/orientation] of $count macros in an orientation their symmetry does not allow"
  judge macros/overlap [expr {![misses_of macros/overlap]}] \
    "[count_of [misses_of macros/overlap] overlap overlaps] among [expr {$count * ($count - 1) / 2}] pairs of macros"
}

# A supply net's wiring is a list of thousands of shapes, so each net is
# looked at once
proc has_special_wiring {net} {
  set name [$net getName]
  if {![dict exists $::special_wiring $name]} {
    set wired 0
    foreach swire [$net getSWires] {
      if {[llength [$swire getWires]]} {
        set wired 1
        break
      }
    }
    dict set ::special_wiring $name $wired
  }
  return [dict get $::special_wiring $name]
}

# Supply pins and nets
proc check_supplies {} {
  set pins 0
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        miss supply/pins "$pin is not connected"
      } elseif {[$net getSigType] ne $type} {
        miss supply/pins "$pin, a $type pin, is on [$net getName], a [$net getSigType] net"
      } elseif {![$net isSpecial]} {
        miss supply/pins "$pin is on [$net getName], which is not special"
      } elseif {![has_special_wiring $net]} {
        miss supply/pins "$pin is on [$net getName], which has no special wiring"
      }
    }
  }
  if {$pins == 0} {
    judge supply/pins 0 "no supply pins to check"
  } else {
    judge supply/pins [expr {![misses_of supply/pins]}] \
      "[misses_of supply/pins] of $pins supply pins not on a wired supply net"
  }

  set nets 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    incr nets
    set name [$net getName]
    if {![$net isSpecial]} {
      miss supply/nets "$name is not special"
    }
    if {![has_special_wiring $net]} {
      miss supply/nets "$name has no special wiring"
    }
    if {![llength [$net getBTerms]]} {
      miss supply/nets "$name has no port"
    }
  }
  if {$nets == 0} {
    judge supply/nets 0 "no supply nets to check"
  } else {
    judge supply/nets [expr {![misses_of supply/nets]}] \
      "[count_of [misses_of supply/nets] miss misses] on [count_of $nets "supply net" "supply nets"]"
  }
}

# Signal routing
# A wire of the global router alone, or one without shapes, counts as none.
proc check_routing {} {
  set nets 0
  set single 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      incr single
      continue
    }
    incr nets
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire isGlobalWire] || [$wire count] == 0} {
      miss routing/nets "[$net getName] has [count_of [llength [$net getITerms]] "cell pin" "cell pins"] and [count_of [llength [$net getBTerms]] port ports] but no wire"
    }
  }
  if {$nets == 0} {
    judge routing/nets 0 "no signal nets of two or more pins to check ($single of one pin or none)"
  } else {
    judge routing/nets [expr {![misses_of routing/nets]}] \
      "[misses_of routing/nets] of $nets signal nets with two or more pins have no wire ($single of one pin or none are not judged)"
  }
}

# Inputs
# Run as LEVEL=mso_top openroad -exit -no_splash -no_init scripts/check_layout.tcl.
# LAYOUT and PARTITION_LEF replace the default paths below. A LAYOUT that
# ends in .odb is read as a database, and only a tool of the version that
# wrote it can read one. Any other is read as DEF on the kit's LEFs, which
# is how openroad reads the DEF that each stage writes beside its database.

# The top holds 16 RAMs and four partitions, the partition no macro
set level [env_or LEVEL ""]
set expected_macros [dict create mso_segment 0 mso_top 20]
if {![dict exists $expected_macros $level]} {
  puts "check_layout: set LEVEL to mso_segment or mso_top"
  puts "LAYOUT FAIL $level"
  exit 1
}
set layout_path [env_or LAYOUT build/$level/5_route.def]
set platform [env_or PLATFORM_DIR /opt/orfs/flow/platforms/ihp-sg13g2]
set special_wiring {}

if {[catch {
  if {![file readable $layout_path]} {
    error "cannot read $layout_path"
  }
  if {[file extension $layout_path] eq ".odb"} {
    read_db $layout_path
  } else {
    set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
      $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
    if {$level eq "mso_top"} {
      lappend lefs [env_or PARTITION_LEF build/mso_segment/views/mso_segment.lef]
    }
    foreach lef $lefs {
      if {![file readable $lef]} {
        error "cannot read $lef"
      }
      read_lef $lef
    }
    read_def $layout_path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [$block getName] ne $level} {
    error "$layout_path holds no design $level"
  }
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
} message]} {
  puts "check_layout: $message"
  puts "LAYOUT FAIL $level"
  exit 1
}

# Checks

if {[catch {
  check_cells
  check_macros [dict get $expected_macros $level]
  check_supplies
  check_routing
} message]} {
  judge script 0 "stopped: $message"
}

# Verdict

if {![llength $results]} {
  judge script 0 "nothing was judged"
}
set failed 0
foreach result $results {
  lassign $result name passed text
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failed
  }
  set lines [expr {[dict exists $misses $name] ? [dict get $misses $name] : {}}]
  foreach line [lrange $lines 0 [expr {$miss_lines - 1}]] {
    puts [format "%-4s %-22s %s" MISS $name $line]
  }
  if {[llength $lines] > $miss_lines} {
    puts [format "%-4s %-22s %s" MISS $name "and [expr {[llength $lines] - $miss_lines}] more"]
  }
}
if {$failed} {
  puts "LAYOUT FAIL $level: $failed of [llength $results] items failed on $layout_path"
  exit 1
}
puts "LAYOUT PASS $level: [llength $results] items on $layout_path"
exit 0
