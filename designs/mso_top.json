{
  "top": "mso_top",
  "files": [
    "rtl/mso_pkg.sv",
    "rtl/axi_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/lane_decoder.sv",
    "rtl/lane_descrambler.sv",
    "rtl/lane_deskew.sv",
    "rtl/line_aligner.sv",
    "rtl/line_ram.sv",
    "rtl/line_ram_select.sv",
    "rtl/line_reader.sv",
    "rtl/line_writer.sv",
    "rtl/mixed_clock_fifo.sv",
    "rtl/mso_segment.sv",
    "rtl/mso_top.sv",
    "rtl/pixel_elastic_buffer.sv",
    "rtl/pixel_unpacker.sv",
    "rtl/rate_recovery.sv",
    "rtl/register_file.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/scanout_formatter.sv",
    "rtl/segment_status.sv",
    "rtl/stream_parser.sv",
    "rtl/synchronizer.sv",
    "rtl/timing_generator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "cfg_clk",
      "period_ns": 15.384,
      "target_ns": 15.384
    },
    {
      "port": "rxa_l0_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "rxa_l1_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "rxa_l2_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "rxa_l3_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "rxb_l0_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "rxb_l1_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "rxb_l2_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "rxb_l3_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxa_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mso_tb",
    "files": [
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mso_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "mso_segment"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mso_top/settings.tcl",
    "sdc": [
      "constraints/mso_top.func.sdc"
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
