# Database edits shared by the broken layouts of the check cases

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc database_units {microns} {
  return [expr {round($microns * [$::block getDbUnitsPerMicron])}]
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

# Macros are FIRM, which the database will not move or turn
proc move_instance {name dx dy {orient ""}} {
  set inst [instance $name]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {$orient ne ""} {
    $inst setOrient $orient
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus $status
}
