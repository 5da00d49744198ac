# Capture mode with scan_en changing up to 30 ns after the rising edge, so
# that it reaches neither the falling nor the next rising edge in time
source constraints/mso_flat.capture.sdc
set_input_delay {*}$test -max 30.0 [get_ports scan_en]
