# Flat design, scan shift

# Every register of the top and of the partitions shifts on scan_clk through
# its clock root's mux, so the partitions add no crossing to the top's
# constraints in this mode.
source [file join [file dirname [info script]] mso_top.shift.sdc]
