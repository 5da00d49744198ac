# Capture mode with scan_en changing up to 3 ns before the rising edge, so
# that the nearest scan enable pins see it before their hold time ends
source constraints/mso_flat.capture.sdc
set_input_delay {*}$test -min -3.0 [get_ports scan_en]
