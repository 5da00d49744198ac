# Functional mode with the core clock defined again on a port name that
# matches nothing
source constraints/mso_flat.func.sdc
create_clock -name core_clk -period 7.692 [get_ports core_clock]
