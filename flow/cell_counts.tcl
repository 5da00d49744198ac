# Cell counts of a gate netlist, with buffers and tie cells apart

set netlist [lindex $argv 0]
set design [file rootname [file tail [file dirname $netlist]]]
set classes {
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
  if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master]} {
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
set counted [expr {$total - $count(buffers) - $count(ties) - $count(srams) - $count(partitions)}]
puts [format "%-12s cells %6d  without buffers and ties %6d  buffers %5d  ties %5d" \
  $design $total $counted $count(buffers) $count(ties)]
puts [format "%-12s flops %6d  latches %d  clock gates %d  inverters %d  logic %d  SRAMs %d  partitions %d" \
  "" $count(flops) $count(latches) $count(clock_gates) $count(inverters) $count(logic) \
  $count(srams) $count(partitions)]
