{
  "top": "mso_segment",
  "files": [
    "rtl/mso_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/lane_decoder.sv",
    "rtl/lane_descrambler.sv",
    "rtl/lane_deskew.sv",
    "rtl/mixed_clock_fifo.sv",
    "rtl/mso_segment.sv",
    "rtl/pixel_elastic_buffer.sv",
    "rtl/pixel_unpacker.sv",
    "rtl/rate_recovery.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/segment_status.sv",
    "rtl/stream_parser.sv",
    "rtl/synchronizer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "lane0_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "lane1_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mso_tb",
    "files": [
      "rtl/axi_slave.sv",
      "rtl/line_aligner.sv",
      "rtl/line_ram.sv",
      "rtl/line_ram_select.sv",
      "rtl/line_reader.sv",
      "rtl/line_writer.sv",
      "rtl/mso_top.sv",
      "rtl/register_file.sv",
      "rtl/scanout_formatter.sv",
      "rtl/timing_generator.sv",
      "model/mso_model_pkg.sv",
      "tb/mso_tb_pkg.sv",
      "tb/mso_tb_if.sv",
      "tb/mso_axi_master.sv",
      "tb/mso_test_pkg.sv",
      "tb/mso_segment_source.sv",
      "tb/mso_scanout_monitor.sv",
      "tb/mso_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=crossing",
      "+test=lock_delay",
      "+test=line_rate",
      "+test=freerun",
      "+test=errors",
      "+test=source_loss",
      "+test=overflow",
      "+test=reset_core_cfg",
      "+test=reset_lanes",
      "+test=axi_races",
      "+test=test_mode"
    ],
    "instance": "dut.u_seg0"
  },
  "spec": "doc/spec.rst",
  "model": "model/mso_model_pkg.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mso_segment/settings.tcl",
    "sdc": [
      "constraints/mso_segment.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kilocycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-Latency Interfaces for Mixed-Timing Domains"
    ]
  }
}
