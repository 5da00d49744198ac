# Routed-database repair of the top, on extracted wires

repair_routed_limits $eco(slew_margin)
repair_routed_timing -setup_margin $eco(setup_margin) -hold_margin $eco(hold_margin) \
  -extract_args [list -ext_model_file $::platform/IHP_rcx_patterns.rules] \
  -design_args [list -slew_margin $eco(slew_margin) -cap_margin $eco(slew_margin)]
puts "eco: [detailed_route_num_drvs] route violations after repair"
