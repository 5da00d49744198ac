# Top level, scan shift

# Clock
# The clock muxes at every clock root, ours and the partitions', put every
# register on scan_clk.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Shift mode
# test_mode selects scan_clk at every clock root and bypasses the reset
# synchronizers. scan_en puts every register and clock gate in shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Resets held inactive
# The reset synchronizers are bypassed in this mode, so a reset would clear
# the chains. The tester holds every reset high while it shifts.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n rxa_rst_n rxb_rst_n}]

# Derates, drive and load
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port on the test clock
set test [at_mean_arrival scan_clk]
set_input_delay {*}$test -min 0.0 [all_inputs -no_clocks]
set_input_delay {*}$test -max 10.0 [all_inputs -no_clocks]
set_output_delay {*}$test -min 0.0 [all_outputs]
set_output_delay {*}$test -max 10.0 [all_outputs]
