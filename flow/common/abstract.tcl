# Abstract of a partition for the level above
# Metal1 to Metal4 are closed over the whole partition. Metal5 and TopMetal1
# keep their real shapes, the supply via stacks and straps, so that the top
# routes Metal5 across between the rails.
proc write_partition_abstract {path} {
  write_abstract_lef -bloat_occupied_layers $path.closed
  write_abstract_lef -bloat_factor 1 $path.detailed
  set open_layers {Metal5 TopMetal1}

  set detailed [open $path.detailed]
  set shapes {}
  set layer ""
  set in_obstruction 0
  foreach line [split [read $detailed] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obstruction && [lsearch -exact $open_layers $layer] >= 0 && [regexp {RECT|POLYGON} $line]} {
      dict lappend shapes $layer $line
    }
  }
  close $detailed

  set closed [open $path.closed]
  set abstract [open $path w]
  set layer ""
  set in_obstruction 0
  foreach line [split [string trimright [read $closed]] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      puts $abstract $line
      if {[dict exists $shapes $layer]} {
        puts $abstract [join [dict get $shapes $layer] \n]
      }
      continue
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [lsearch -exact $open_layers $layer] >= 0 && [regexp {RECT|POLYGON} $line]} {
      continue
    }
    puts $abstract $line
  }
  close $closed
  close $abstract
  file delete $path.closed $path.detailed
}
