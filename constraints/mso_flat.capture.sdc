# Flat design, scan capture, with the changes of scan_en timed

# Clock
# test_mode selects scan_clk at every clock root, the top's two muxes and the
# three of each partition, so every register captures on scan_clk. The lane,
# core and config ports then reach no register and carry no clock.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# Test mode
# test_mode keeps the muxes on scan_clk and bypasses the reset synchronizers.
# scan_en carries no case analysis here, so that its changes into the scan
# enable pins of every flop and clock gate are timed.
set_case_analysis 1 [get_ports test_mode]

# Resets held inactive
# With the reset synchronizers bypassed, a reset port reaches its registers
# directly. The tester holds every reset high through the pattern.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n rxa_rst_n rxb_rst_n}]

# Derates, drive and load
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port on the test clock
# The tester applies and strobes the ports with the shift mode's timing.
# Paths between the partitions' registers and the top's carry no exception:
# both ends run on scan_clk, through different muxes and trees.
set test [at_mean_arrival scan_clk]
set_input_delay {*}$test -min 0.0 [all_inputs -no_clocks]
set_input_delay {*}$test -max 10.0 [all_inputs -no_clocks]
set_output_delay {*}$test -min 0.0 [all_outputs]
set_output_delay {*}$test -max 10.0 [all_outputs]

# Scan enable
# The tester changes scan_en with the other inputs, 0 to 10 ns after a rising
# edge, while scan_clk is still high. The falling-edge scanout registers at
# the head of chain 16 take the new value at the fall of the same pulse, 20 ns
# after the rise, and every other register at the next rise, which are the
# timer's default checks.
set_input_delay {*}$test -min 0.0 [get_ports scan_en]
set_input_delay {*}$test -max 10.0 [get_ports scan_en]
