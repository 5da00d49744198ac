# Repairs on the routed database

# Slew and load limits on extracted wires, with margin. Sign-off extracts
# the slow corner with 12% more capacitance than the flow's rules give, so
# nets near a limit here break it there. Changed nets are routed again.
proc repair_routed_limits {margin} {
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $::build/eco.spef
  read_spef $::build/eco.spef

  global_route -start_incremental
  repair_design -slew_margin $margin -cap_margin $margin
  detailed_placement
  global_route -end_incremental
  detailed_route -top_routing_layer [lindex [split $::place(signal_layers) -] end]
}
