# Segment partition, functional mode

# Clocks
create_clock -name core_clk -period 7.692 [get_ports core_clk]
create_clock -name lane0_clk -period 7.407 [get_ports lane0_clk]
create_clock -name lane1_clk -period 7.407 [get_ports lane1_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks {lane0_clk lane1_clk}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls held off
# Both pins are low in functional use. test_mode sets the clock muxes to the
# functional clocks and puts the reset synchronizers in circuit. scan_clk
# then reaches no register, so it has no clock in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Derates, drive and load
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Lane inputs
# Timed from the lane clock pin: the top's window of 2.0 to 3.0 ns, widened by
# 0.1 ns each way for its wiring to our south edge.
set_input_delay -clock lane0_clk -min 1.9 [get_ports lane0_data*]
set_input_delay -clock lane0_clk -max 3.1 [get_ports lane0_data*]
set_input_delay -clock lane1_clk -min 1.9 [get_ports lane1_data*]
set_input_delay -clock lane1_clk -max 3.1 [get_ports lane1_data*]

# Core-side ports
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -min 0.0 [get_ports ctl_*]
set_input_delay {*}$core -max 3.5 [get_ports ctl_*]
set_output_delay {*}$core -min -0.2 [get_ports {pix_* sts_*}]
set_output_delay {*}$core -max 3.5 [get_ports {pix_* sts_*}]

# Resets
# lane_rst_n and core_rst_n are asynchronous and reach only reset
# synchronizers. We bound them at 4.5 ns, which leaves the top 1.5 ns of the
# specification's 6.0 ns for its reset wiring, and drop their removal checks.
set_max_delay 4.5 -ignore_clock_latency -from [get_ports {lane_rst_n core_rst_n}]
set_false_path -hold -from [get_ports {lane_rst_n core_rst_n}]

# Scan pins
# Nothing samples the chains while scan_en is low. We bound their ports like
# asynchronous pins so that their wires stay timed, and drop hold on them.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 6.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Crossings
# The two lane clocks and the core clock are asynchronous to one another.
# Every path between them ends in a synchronizer's first stage (the Gray
# pointers of the deskew and elastic-buffer FIFOs, request and acknowledge
# toggles, level flags), in a reset synchronizer, in a register that loads
# data held stable behind a synchronized pointer or handshake (FIFO entries,
# the rate and attribute bank, error snapshots), or at a scan lockup latch.
# We bound each of them at 6.0 ns of data path instead of timing it against
# unrelated edges, and drop its hold check.
set domains {lane0_clk lane1_clk core_clk}
foreach launch $domains {
  foreach capture $domains {
    if {$launch ne $capture} {
      set_max_delay 6.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
