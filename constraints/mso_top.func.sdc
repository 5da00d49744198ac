# Top level, functional mode

# Clocks
# cfg_clk is core_clk divided by two outside the block, with rising edges
# aligned at the pins, so the two are timed as one synchronous pair.
create_clock -name core_clk -period 7.692 [get_ports core_clk]
create_clock -name cfg_clk -period 15.384 -waveform {0 7.692} [get_ports cfg_clk]
set lanes {rxa_l0 rxa_l1 rxa_l2 rxa_l3 rxb_l0 rxb_l1 rxb_l2 rxb_l3}
foreach lane $lanes {
  create_clock -name ${lane}_clk -period 7.407 [get_ports ${lane}_clk]
}
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.22 [get_clocks rx*_clk]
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

# Receive lanes
# Each data bus changes 2.0 to 3.0 ns after its own lane clock edge at the pins.
foreach lane $lanes {
  set_input_delay -clock ${lane}_clk -min 2.0 [get_ports ${lane}_data*]
  set_input_delay -clock ${lane}_clk -max 3.0 [get_ports ${lane}_data*]
}

# Scanout
# The strip samples with setup 3.1 ns and hold 0.8 ns on a core clock that
# arrives 2.0 ns after ours. Its registers launch on the falling edge.
set core [at_mean_arrival core_clk]
set_output_delay {*}$core -min -2.8 [get_ports so*]
set_output_delay {*}$core -max 1.1 [get_ports so*]

# Status
set_output_delay {*}$core -min 0.0 [get_ports sts_*]
set_output_delay {*}$core -max 3.8 [get_ports sts_*]

# Configuration port
set config [at_mean_arrival cfg_clk]
set_input_delay {*}$config -min 0.0 [get_ports axi_* -filter "direction == input"]
set_input_delay {*}$config -max 7.7 [get_ports axi_* -filter "direction == input"]
set_output_delay {*}$config -min 0.0 [get_ports axi_* -filter "direction == output"]
set_output_delay {*}$config -max 7.7 [get_ports axi_* -filter "direction == output"]

# Register reads
# The front end holds an access's address and read flag from the clock of its
# request toggle until the answer, and the register file loads the answer
# nine core clocks after that toggle (seven in test mode). We give the read
# mux four of them and keep five in hand. An assertion in the register file
# checks that both stay put while the access is in flight.
set requests [get_cells {u_axi_slave.request_address* u_axi_slave.request_write$*}]
set answers [get_cells {u_register_file.answer_read_data* u_register_file.answer_error*}]
set_multicycle_path -setup 4 -from $requests -to $answers
set_multicycle_path -hold 3 -from $requests -to $answers

# Resets
# Every reset is asynchronous and reaches only reset synchronizers, ours and
# the partitions'. We bound each at the specification's 6.0 ns and drop its
# removal checks.
set resets [get_ports {core_rst_n cfg_rst_n rxa_rst_n rxb_rst_n}]
set_max_delay 6.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan pins
# Nothing samples the chains while scan_en is low. We bound their ports like
# asynchronous pins so that their wires stay timed, and drop hold on them.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 6.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
