# Cell counts of a gate netlist, with buffers and tie cells apart

set netlist [lindex $argv 0]
set design [file rootname [file tail [file dirname $netlist]]]
set classes {
  fillers sg13g2_fill_*
  decaps sg13g2_decap_*
  diodes sg13g2_antenna*
  buffers sg13g2_buf_*
  ties sg13g2_tie*
  inverters sg13g2_inv_*
  flops sg13g2_*df*
  latches sg13g2_dl[hl]*
  clock_gates sg13g2_*lgcp_*
  srams RM_IHPSG13_*
  partitions mso_segment
}
foreach {class pattern} $classes {
  set count($class) 0
}
set count(logic) 0

set file [open $netlist]
while {[gets $file line] >= 0} {
  if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(} $line -> master]} {
    continue
  }
  set class logic
  foreach {name pattern} $classes {
    if {[string match $pattern $master]} {
      set class $name
      break
    }
  }
  incr count($class)
}
close $file

set total 0
foreach class [array names count] {
  incr total $count($class)
}
# Placed cells are the standard cells of a layout, fillers, decaps and
# antenna diodes aside
set physical [expr {$count(fillers) + $count(decaps) + $count(diodes)}]
set placed [expr {$total - $physical - $count(srams) - $count(partitions)}]
set counted [expr {$placed - $count(buffers) - $count(ties)}]
puts [format "%-12s cells %6d  without buffers and ties %6d  buffers %5d  ties %5d" \
  $design $placed $counted $count(buffers) $count(ties)]
if {$physical} {
  puts [format "%-12s fillers %d  decaps %d  antenna diodes %d" "" $count(fillers) $count(decaps) $count(diodes)]
}
puts [format "%-12s flops %6d  latches %d  clock gates %d  inverters %d  logic %d  SRAMs %d  partitions %d" \
  "" $count(flops) $count(latches) $count(clock_gates) $count(inverters) $count(logic) \
  $count(srams) $count(partitions)]
