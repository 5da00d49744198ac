# Capture mode with scan_en held low, which leaves it no timed path
source constraints/mso_flat.capture.sdc
set_case_analysis 0 [get_ports scan_en]
