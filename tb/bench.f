rtl/mso_pkg.sv
rtl/axi_slave.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/lane_decoder.sv
rtl/lane_descrambler.sv
rtl/lane_deskew.sv
rtl/line_aligner.sv
rtl/line_ram.sv
rtl/line_ram_select.sv
rtl/line_reader.sv
rtl/line_writer.sv
rtl/mixed_clock_fifo.sv
rtl/mso_segment.sv
rtl/mso_top.sv
rtl/pixel_elastic_buffer.sv
rtl/pixel_unpacker.sv
rtl/rate_recovery.sv
rtl/register_file.sv
rtl/reset_synchronizer.sv
rtl/scanout_formatter.sv
rtl/segment_status.sv
rtl/stream_parser.sv
rtl/synchronizer.sv
rtl/timing_generator.sv
model/mso_model_pkg.sv
tb/mso_tb_pkg.sv
tb/mso_tb_if.sv
tb/mso_axi_master.sv
tb/mso_test_pkg.sv
tb/mso_segment_source.sv
tb/mso_scanout_monitor.sv
tb/mso_tb.sv
