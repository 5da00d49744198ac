# Routed-database repair of the top, on extracted wires

repair_routed_limits $eco(slew_margin)

# Clock nets over the slew limit
# Repair leaves clock nets alone, so a tree buffer whose sinks see too slow
# an edge is sized up a step at a time, and the changed cells are legalized
# and routed again.
global_route -start_incremental
for {set pass 0} {$pass < 3} {incr pass} {
  set resized 0
  foreach inst [[db_block] getInsts] {
    set step [lsearch -exact $eco(clock_buffers) [[$inst getMaster] getName]]
    if {$step < 0 || $step == [llength $eco(clock_buffers)] - 1} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set sink [$iterm getInst]
        set pin [get_pins "[get_full_name [sta::db_inst_to_sta $sink]]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$worst > $eco(clock_slew)} {
      replace_cell [sta::db_inst_to_sta $inst] [lindex $eco(clock_buffers) [expr {$step + 1}]]
      incr resized
    }
  }
  puts "eco: $resized clock buffers sized up"
  if {$resized == 0} {
    break
  }
}
detailed_placement
global_route -end_incremental
detailed_route -top_routing_layer [lindex [split $place(signal_layers) -] end]
# Hold from the partitions' outputs
# The flow times shift mode with the partition's functional views, whose
# arcs from core_clk are later than the shift views' arcs from scan_clk, so
# sign-off found shift-mode hold misses of up to 41 ps, and 83 ps on 23 status
# outputs of the partition of release 1.2, on paths that the flow had repaired
# to its margin. The partitions' cells are taken 40% earlier in hold for the
# repair.
read_block_constraints
set_timing_derate -early -cell_delay $eco(partition_early_derate) [get_cells u_seg*]
foreach mode [block_modes] {
  set_mode $mode
  set_timing_derate -early -cell_delay $eco(partition_early_derate) [get_cells u_seg*]
}
set_scene slow

# Repair on each corner's capacitance
# Long nets on small drivers read up to 0.53 ns better on the kit's rules than
# on sign-off's slow extraction, and short RAM data paths hold about 0.05 ns
# less on its fast one. The first repair reads the rules' copy with the slow
# corner's capacitance for setup, the second the kit's rules as before, and
# the last the copy with the fast corner's capacitance for hold.
layout_routed_repair $::env(KIT_DIR)/rcx_patterns_slow.rules $eco(slow_setup_margin) 0.0 $eco(slew_margin)
layout_routed_repair $::platform/IHP_rcx_patterns.rules $eco(setup_margin) $eco(hold_margin) $eco(slew_margin)
layout_routed_repair $::env(KIT_DIR)/rcx_patterns_fast.rules 0.0 $eco(hold_margin) $eco(slew_margin)
puts "eco: [detailed_route_num_drvs] route violations after repair"
