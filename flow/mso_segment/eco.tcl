# Routed-database repair of the segment partition, on extracted wires

repair_routed_limits $eco(slew_margin)
layout_routed_repair $::platform/IHP_rcx_patterns.rules $eco(setup_margin) $eco(hold_margin) $eco(slew_margin)
puts "eco: [detailed_route_num_drvs] route violations after repair"
