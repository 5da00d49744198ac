# Outline and pin grid

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Area in um2 of the netlist's cells, flops counted at their scan twin's size
proc cell_area {flop_map} {
  set db [ord::get_db]
  set units [[db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[dict exists $flop_map [$master getName]]} {
      set master [$db findMaster [dict get $flop_map [$master getName]]]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
  }
  return $area
}
