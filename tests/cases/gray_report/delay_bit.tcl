# A copy of the partition with four delay cells before one bit of the
# elastic buffer's write pointer at its first synchronizer stage

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $::env(CASE_ODB)

set stage [get_pins {u_elastic_buffer.u_fifo.u_write_gray_sync.sync_meta[2]$_DFF_PP0_/D}]
for {set count 0} {$count < 4} {incr count} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $stage \
    -buffer_name case_delay_$count -net_name case_delay_net_$count
}
write_verilog $::env(CASE_NETLIST)
