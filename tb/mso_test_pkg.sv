// Test program of the mso_top testbench, one task for each run
`timescale 1ns/1ps
package mso_test_pkg;
  import mso_model_pkg::*;
  import mso_tb_pkg::*;
  import mso_axi_pkg::*;

  class mso_test;

    virtual mso_tb_if bus;
    mso_axi_master axi;

    // Register model
    string test_name;
    logic [31:0] ctrl_value;
    logic [31:0] irq_enable_value;

    // COUNTS of each segment at its last unambiguous reading
    logic [31:0] counts_last [SEGMENTS];
    real counts_time [SEGMENTS];
    bit counts_valid [SEGMENTS];

    // Write latency from request to the clock sts_irq shows it, and the offset of
    // the FRAME_START set from the frame strobe
    longint write_latency;
    longint set_offset;
    int frame_period;

    // Accesses accepted before the last reset, for the toggle parities
    int reset_mark;

    // Segments in use; a run that needs only link A keeps link B quiet
    logic [3:0] enabled_segments;

    function new(virtual mso_tb_if bus, string test_name);
      this.bus = bus;
      this.test_name = test_name;
      axi = new(bus);
      axi.cfg_period_ns = 2.0 * core_period_ns;
      ctrl_value = 32'h0000_00F0;
      irq_enable_value = 32'd0;
      write_latency = 0;
      set_offset = 0;
      frame_period = 0;
      reset_mark = 0;
      enabled_segments = 4'hF;
      reenable_draws = 0;
      reenable_losses = 0;
      for (int s = 0; s < SEGMENTS; s++) begin
        counts_last[s] = 32'd0;
        counts_time[s] = 0.0;
        counts_valid[s] = 0;
      end
    endfunction

    task automatic run();
      case (test_name)
        "workload": run_workload();
        "crossing": run_crossing();
        "lock_delay": run_lock_delay();
        "line_rate": run_line_rate();
        "freerun": run_freerun();
        "errors": run_errors();
        "source_loss": run_source_loss();
        "overflow": run_overflow();
        "reset_core_cfg": run_reset_core_cfg();
        "reset_lanes": run_reset_lanes();
        "axi_races": run_axi_races();
        "test_mode": run_test_mode();
        "review_skipped_line": run_review_skipped_line();
        "review_lane1_sr": run_review_lane1_sr();
        "review_false_bs": run_review_false_bs();
        "review_late_false_bs": run_review_late_false_bs();
        "review_vbid_code_error": run_review_vbid_code_error();
        "fix_acquisition_stale_line0": run_fix_acquisition_stale_line0();
        "fix_lane_bs_lost": run_fix_lane_bs_lost();
        "fix_last_blank_bs_lost": run_fix_last_blank_bs_lost();
        "fix_mid_frame_enable": run_fix_mid_frame_enable();
        "fix_line0_vbid": run_fix_line0_vbid();
        "fix_lost_lines": run_fix_lost_lines();
        "fix_spread_lost_bs": run_fix_spread_lost_bs();
        "fix_reenable_lead": run_fix_reenable_lead();
        "fix_reenable_sweep": run_fix_reenable_sweep();
        "fix_reenable_boundary": run_fix_reenable_boundary();
        "fix_reenable_boundary_sweep": run_fix_reenable_boundary_sweep();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    //--------------------------------------------------------------------------
    // Resets

    task automatic set_core_reset(bit value);
      bus.core_rst_n = value;
      if (!value) begin
        core_reset_assert.push_back($realtime);
        reset_mark = axi.accepted_count;
      end
      else begin
        core_reset_release.push_back($realtime);
        apply_write_to_model(REG_CTRL, 32'h0000_00F0, 4'hF);
        irq_enable_value = 32'd0;
      end
    endtask

    task automatic set_link_reset(int link, bit value);
      if (link == 0)
        bus.rxa_rst_n = value;
      else
        bus.rxb_rst_n = value;
      if (!value)
        link_reset_assert[link].push_back($realtime);
      else
        link_reset_release[link].push_back($realtime);
    endtask

    //--------------------------------------------------------------------------
    // Register access

    function automatic void apply_write_to_model(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
      logic [31:0] value;
      logic [31:0] mask;
      mask = register_write_mask(address);
      case (address)
        REG_CTRL: begin
          value = apply_strobes(ctrl_value, data, strobes) & mask;
          for (int s = 0; s < SEGMENTS; s++)
            if (value[4 + s] != ctrl_value[4 + s]) begin
              enable_change_ns[s].push_back($realtime);
              enable_value[s].push_back(value[4 + s]);
            end
          ctrl_value = value;
          if (strobes[1] && data[8]) begin
            commit_pending = 1;
            commit_time_ns = $realtime;
          end
        end
        REG_IRQ_ENABLE: irq_enable_value = apply_strobes(irq_enable_value, data, strobes) & mask;
        REG_PLL_TRIM: timing_shadow.pll_trim = int'(apply_strobes(32'(timing_shadow.pll_trim), data, strobes) & mask);
        REG_FR_LINE_PERIOD: timing_shadow.fr_line_period = int'(apply_strobes(32'(timing_shadow.fr_line_period), data, strobes) & mask);
        REG_FR_FRAME_LINES: timing_shadow.fr_frame_lines = int'(apply_strobes(32'(timing_shadow.fr_frame_lines), data, strobes) & mask);
        REG_VACTIVE: timing_shadow.vactive = int'(apply_strobes(32'(timing_shadow.vactive), data, strobes) & mask);
        REG_LOCK_DELAY: timing_shadow.lock_delay = int'(apply_strobes(32'(timing_shadow.lock_delay), data, strobes) & mask);
        REG_MIN_LINE_PERIOD: timing_shadow.min_line_period = int'(apply_strobes(32'(timing_shadow.min_line_period), data, strobes) & mask);
        REG_LINE_TIMEOUT: timing_shadow.line_timeout = int'(apply_strobes(32'(timing_shadow.line_timeout), data, strobes) & mask);
        default: ;
      endcase
    endfunction

    // Expected value of a read-write register from the model
    function automatic logic [31:0] model_register(logic [11:0] address);
      case (address)
        REG_CTRL: return ctrl_value;
        REG_IRQ_ENABLE: return irq_enable_value;
        REG_PLL_TRIM: return 32'(timing_shadow.pll_trim);
        REG_FR_LINE_PERIOD: return 32'(timing_shadow.fr_line_period);
        REG_FR_FRAME_LINES: return 32'(timing_shadow.fr_frame_lines);
        REG_VACTIVE: return 32'(timing_shadow.vactive);
        REG_LOCK_DELAY: return 32'(timing_shadow.lock_delay);
        REG_MIN_LINE_PERIOD: return 32'(timing_shadow.min_line_period);
        REG_LINE_TIMEOUT: return 32'(timing_shadow.line_timeout);
        default: return 32'd0;
      endcase
    endfunction

    function automatic void check_response(bit write, logic [11:0] address, logic [31:0] data, logic [1:0] response,
                                           bit answered);
      logic [1:0] expected;
      string kind;
      kind = write ? "write to" : "read of";
      if (!answered) begin
        fail($sformatf("%s 0x%03h got no response", kind, address));
        return;
      end
      expected = register_exists(address) ? RESP_OKAY : RESP_SLVERR;
      if (response !== expected)
        fail($sformatf("%s 0x%03h answered %0d, expected %0d", kind, address, response, expected));
      if (!write && response != RESP_OKAY && data !== 32'd0)
        fail($sformatf("read of 0x%03h answered SLVERR with data %08h", address, data));
      if (axi.response_cycles > 16)
        fail($sformatf("%s 0x%03h took %0d cfg_clk cycles", kind, address, axi.response_cycles));
    endfunction

    task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes = 4'hF);
      logic [1:0] response;
      bit answered;
      axi.write(address, data, strobes, response, answered);
      check_response(1, address, data, response, answered);
      if (answered && response == RESP_OKAY)
        apply_write_to_model(address, data, strobes);
    endtask

    task automatic reg_read(logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      bit answered;
      axi.read(address, data, response, answered);
      check_response(0, address, data, response, answered);
    endtask

    function automatic void compare_register(logic [11:0] address, logic [31:0] data, logic [31:0] expected,
                                             logic [31:0] mask, string name);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s 0x%03h reads %08h, expected %08h under mask %08h", name, address, data, expected, mask));
    endfunction

    task automatic reg_check(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF, string name = "");
      logic [31:0] data;
      reg_read(address, data);
      compare_register(address, data, expected, mask, name);
    endtask

    task automatic commit_timing();
      wait_line_start();
      wait_clocks(20);
      reg_write(REG_CTRL, ctrl_value | CTRL_COMMIT);
    endtask

    //--------------------------------------------------------------------------
    // Waiting

    task automatic wait_clocks(int clocks);
      repeat (clocks) @(posedge bus.core_clk);
    endtask

    task automatic wait_line_start(int limit = 20000);
      int seen;
      int waited;
      seen = line_starts;
      waited = 0;
      while (line_starts == seen) begin
        @(posedge bus.core_clk);
        waited++;
        if (waited > limit) begin
          fail("no line strobe");
          return;
        end
      end
    endtask

    task automatic wait_frame_start(int limit = 40000);
      int seen;
      int waited;
      seen = frames_started;
      waited = 0;
      while (frames_started == seen) begin
        @(posedge bus.core_clk);
        waited++;
        if (waited > limit) begin
          fail("no frame strobe");
          return;
        end
      end
    endtask

    // Wait for the strobe of a given line of some frame
    task automatic wait_line(int line, int limit = 40000);
      int waited;
      waited = 0;
      do begin
        wait_line_start(limit);
        waited++;
      end while (current_line != line && waited < 64);
    endtask

    // Wait until the monitor has decided the mode of a new frame
    task automatic wait_frame_mode();
      wait_frame_start();
      wait_clocks(110);
    endtask

    // Wait until some clocks into a line, in the current frame while that line
    // is still the newest and not yet that far in
    task automatic wait_into_line(int line, int clocks);
      longint since;
      since = (line_strobe_cycles.size() > 0) ? cycle_at($realtime) - line_strobe_cycles[$] : 0;
      if (line_strobe_cycles.size() == 0 || current_line != line || since > clocks) begin
        wait_line(line);
        since = 0;
      end
      wait_clocks(int'(clocks - since));
    endtask

    // First source frame whose given vertical line is still a line period away
    function automatic int frame_ahead(int vline);
      int frame;
      frame = source_frame_at(0, $realtime);
      if (frame < 0)
        frame = 0;
      for (int s = 0; s < SEGMENTS; s++)
        while (line_start_ns(s, frame, vline - VBLANK_LINES) < $realtime + line_period_ns)
          frame++;
      return frame;
    endfunction

    // Wait until the monitor has decided the mode of the frame that started last
    task automatic wait_mode_decided();
      longint since;
      if (frame_strobe_cycles.size() == 0)
        return;
      since = cycle_at($realtime) - frame_strobe_cycles[$];
      if (since < 110)
        wait_clocks(int'(110 - since));
    endtask

    task automatic wait_locked_frames(int count, int limit_frames = 12);
      int frames;
      frames = 0;
      while (locked_frames < count) begin
        wait_frame_mode();
        frames++;
        if (frames > limit_frames) begin
          fail($sformatf("only %0d locked frames after %0d frames", locked_frames, frames));
          return;
        end
      end
    endtask

    //--------------------------------------------------------------------------
    // Sources

    // Link B stopped and its segments disabled, to save simulation time
    task automatic link_a_only();
      link_quiet[1] = 1;
      enabled_segments = 4'b0011;
    endtask

    // Nominal lane clocks, small lane skews, lane 1 wandering 1.5 ns about its
    // phase, no segment skew. Lane 0 of every segment has the same phase, so
    // that their edges share simulation time steps, which saves about a third
    // of the run time. The crossing run sets the segments' clocks apart.
    task automatic default_sources(int vactive);
      real phases0 [SEGMENTS];
      real phases1 [SEGMENTS];
      int skews [SEGMENTS];
      phases0 = '{0.3, 0.3, 0.3, 0.3};
      phases1 = '{1.7, 5.9, 3.3, 0.9};
      skews = '{-6, 3, 8, -1};
      for (int s = 0; s < SEGMENTS; s++) begin
        lane_period_ns[s] = 7.407;
        lane0_phase_ns[s] = phases0[s];
        lane1_phase_ns[s] = phases1[s];
        lane1_skew[s] = skews[s];
        lane1_wander_ns[s] = 1.5;
        segment_lead_ns[s] = 0.0;
        spread_fraction[s] = 0.0;
        spread_khz[s] = 0.0;
        spread_phase[s] = 0.0;
      end
      line_period_ns = 519.0 * 7.407;
      source_vactive = vactive;
    endtask

    // Place the sources so that the leading segment's line 0 of a frame arrives
    // shortly after the first acquisition point, and start them
    task automatic start_sources(real reset_release_ns, int fr_frame_lines);
      real acquisition_ns;
      real lead;
      lead = 0.0;
      for (int s = 0; s < SEGMENTS; s++) begin
        mvid[s] = source_mvid(s);
        if (segment_lead_ns[s] > lead)
          lead = segment_lead_ns[s];
      end
      acquisition_ns = reset_release_ns + real'(3000 + fr_frame_lines * 500) * core_period_ns;
      source_origin_ns = acquisition_ns + 150.0 * core_period_ns - real'(2 * vtotal() + source_vblank) * line_period_ns + lead;
      sources_configured = 1;
    endtask

    // Check a read-only or reset register list
    task automatic check_reset_values();
      logic [11:0] addresses [$];
      addresses = '{REG_ID, REG_CTRL, REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_PLL_TRIM, REG_LINE_PERIOD,
                    REG_FRAME_COUNT, REG_FR_LINE_PERIOD, REG_FR_FRAME_LINES, REG_VACTIVE, REG_LOCK_DELAY,
                    REG_MIN_LINE_PERIOD, REG_LINE_TIMEOUT, REG_OVERFLOW_COUNT, 12'h040, 12'h044, 12'h048, 12'h04C};
      foreach (addresses[i])
        if (addresses[i] == REG_IRQ_STATUS)
          reg_check(REG_IRQ_STATUS, lock_changed ? 32'h0000_0020 : 32'd0, 32'hFFFF_FFFF,
                    "IRQ_STATUS after reset, with only sts_locked moving:");
        else
          reg_check(addresses[i], register_reset_value(addresses[i]), 32'hFFFF_FFFF, "reset value of");
      reg_check(REG_STATUS, 32'h0000_0001, 32'hFFFF_F00F, "STATUS after reset");
    endtask

    // Program small frames before the first frame start after a core reset,
    // and let the panel acquire the source at the end of the first free-run frame
    task automatic program_panel(int vactive, int fr_frame_lines, int line_timeout, bit stay_freerun);
      reg_write(REG_VACTIVE, vactive);
      reg_write(REG_FR_FRAME_LINES, fr_frame_lines);
      reg_write(REG_LINE_TIMEOUT, line_timeout);
      reg_write(REG_IRQ_ENABLE, 32'h0000_007F);
      reg_write(REG_CTRL, {24'd0, enabled_segments, 4'd0} | CTRL_FREERUN | CTRL_COMMIT);
      wait_frame_start(4000);
      wait_clocks(20);
      if (!stay_freerun)
        reg_write(REG_CTRL, {24'd0, enabled_segments, 4'd0});
    endtask

    // The resets are released 100.3 ns into the run, or after a restart at
    // the same phase of the core clock at least 100 ns on
    task automatic bring_up(int vactive, int fr_frame_lines, int line_timeout, bit check_resets = 1, bit stay_freerun = 0);
      real release_ns;
      release_ns = 100.3;
      if ($realtime + 100.0 > release_ns)
        release_ns += core_period_ns * $ceil(($realtime + 100.0 - release_ns) / core_period_ns);
      start_sources(release_ns, fr_frame_lines);
      #(release_ns - $realtime);
      set_core_reset(1);
      bus.cfg_rst_n = 1;
      #(200.0);
      for (int link = 0; link < 2; link++)
        if (!link_quiet[link])
          set_link_reset(link, 1);
      if (check_resets)
        check_reset_values();
      program_panel(vactive, fr_frame_lines, line_timeout, stay_freerun);
    endtask

    // Every reset asserted as at the start of the run, the sources halted and
    // the logs cleared, so that bring_up can start the sources with new settings
    task automatic stop_sources();
      real reset_ns;
      @(negedge bus.core_clk);
      reset_ns = $realtime;
      set_core_reset(0);
      bus.cfg_rst_n = 0;
      for (int link = 0; link < 2; link++)
        set_link_reset(link, 0);
      sources_configured = 0;
      wait (lanes_running == 0);
      clear_logs();
      core_reset_assert.push_back(reset_ns);
      for (int link = 0; link < 2; link++)
        link_reset_assert[link].push_back(reset_ns);
    endtask

    //--------------------------------------------------------------------------
    // Register checks in traffic

    // Newest frame whose line 0 header a segment has surely delivered, or -1000 with a header near
    function automatic int delivered_frame(int segment, real time_ns);
      int frame;
      frame = -1000;
      for (int f = 0; f < 1000; f++) begin
        if (!line_log[segment].exists(line_key(f, 0)))
          continue;
        if (line_log[segment][line_key(f, 0)].start_time == 0.0)
          continue;
        if (line_log[segment][line_key(f, 0)].start_time < time_ns - 2000.0)
          frame = f;
        else if (line_log[segment][line_key(f, 0)].start_time < time_ns)
          return -1000;
      end
      return frame;
    endfunction

    task automatic check_segment_status(int segment, bit expect_error = 0, int lane0_errors = 0, int lane1_errors = 0);
      logic [31:0] data;
      logic [11:0] base;
      int frame;
      logic [47:0] crc;
      logic signed [4:0] deskew;
      int settled_mvid;
      int newest_mvid;
      base = REG_SEGMENT_STATUS + 12'(64 * segment);

      reg_read(base + 12'(4 * STATUS_STATE), data);
      if (data[2:0] != 3'b111)
        fail($sformatf("segment %0d STATE %08h: not locked, aligned and with attributes", segment, data));
      if (data[3] != expect_error)
        fail($sformatf("segment %0d STATE %08h: ERROR flag %0d, expected %0d", segment, data, data[3], expect_error));
      if (data[4])
        fail($sformatf("segment %0d STATE %08h: ELASTIC_OVERFLOW", segment, data));
      deskew = data[12:8];
      if (lane1_skew[segment] > -16 && lane1_skew[segment] < 16)
        if (int'(deskew) < lane1_skew[segment] - 4 || int'(deskew) > lane1_skew[segment] + 4)
          fail($sformatf("segment %0d deskew %0d symbols, lane 1 is %0d symbols late", segment, deskew, lane1_skew[segment]));

      // Attributes sent in the last microsecond may not have crossed yet
      reg_read(base + 12'(4 * STATUS_MVID), data);
      settled_mvid = mvid_sent_before(segment, $realtime - 1000.0);
      newest_mvid = mvid_sent_before(segment, $realtime);
      if (data != 32'(settled_mvid) && data != 32'(newest_mvid))
        fail($sformatf("segment %0d MVID reads %08h, the source sent %08h", segment, data, newest_mvid));
      reg_check(base + 12'(4 * STATUS_NVID), 32'(NVID), 32'hFFFF_FFFF, $sformatf("segment %0d NVID", segment));
      reg_check(base + 12'(4 * STATUS_RATE), 32'(pair_rate(int'(data), NVID)), 32'hFFFF_FFFF,
                $sformatf("segment %0d RATE", segment));

      // The CRC of a frame is stored when the next frame's first header arrives
      frame = delivered_frame(segment, $realtime);
      if (frame > 0 && frame_delivered(segment, frame - 1) && line_expectation(segment, frame, 0) == EXPECT_SOURCE) begin
        crc = segment_frame_crc(frame - 1, segment, source_vactive);
        reg_check(base + 12'(4 * STATUS_CRC_R), 32'(crc[15:0]), 32'hFFFF_FFFF, $sformatf("segment %0d CRC_R", segment));
        reg_check(base + 12'(4 * STATUS_CRC_G), 32'(crc[31:16]), 32'hFFFF_FFFF, $sformatf("segment %0d CRC_G", segment));
        reg_check(base + 12'(4 * STATUS_CRC_B), 32'(crc[47:32]), 32'hFFFF_FFFF, $sformatf("segment %0d CRC_B", segment));
      end

      reg_check(base + 12'(4 * STATUS_LANE0_ERRORS), 32'(lane0_errors), 32'hFFFF_FFFF,
                $sformatf("segment %0d LANE0_ERRORS", segment));
      reg_check(base + 12'(4 * STATUS_LANE1_ERRORS), 32'(lane1_errors), 32'hFFFF_FFFF,
                $sformatf("segment %0d LANE1_ERRORS", segment));
      reg_check(base + 12'(4 * STATUS_MSA_TOTAL), {16'(vtotal()), 16'(HTOTAL)}, 32'hFFFF_FFFF,
                $sformatf("segment %0d MSA_TOTAL", segment));
      reg_check(base + 12'(4 * STATUS_MSA_ACTIVE), {16'(source_vactive), 16'(COLUMNS_PER_SEGMENT)}, 32'hFFFF_FFFF,
                $sformatf("segment %0d MSA_ACTIVE", segment));
      for (int k = 12; k < 16; k++)
        reg_check(base + 12'(4 * k), 32'd0, 32'hFFFF_FFFF, $sformatf("segment %0d word %0d", segment, k));
    endtask

    // Headers and frames a segment sent between two times
    function automatic int headers_sent(int segment, real from_ns, real to_ns, bit frames_only);
      int count;
      int key;
      count = 0;
      if (line_log[segment].first(key))
        do begin
          if (line_log[segment][key].start_time > from_ns && line_log[segment][key].start_time <= to_ns)
            if (!frames_only || key % 4096 == 0)
              count++;
        end while (line_log[segment].next(key));
      return count;
    endfunction

    task automatic check_counts(int segment, bit first);
      logic [31:0] data;
      int headers;
      int frames;
      real now;
      reg_read(REG_SEGMENT_STATUS + 12'(64 * segment + 4 * STATUS_COUNTS), data);
      now = $realtime;
      if (first)
        counts_valid[segment] = 0;
      if (headers_sent(segment, now - 1500.0, now - 50.0, 0) != 0)
        return;
      if (counts_valid[segment]) begin
        headers = headers_sent(segment, counts_time[segment] - 1500.0, now - 1500.0, 0);
        frames = headers_sent(segment, counts_time[segment] - 1500.0, now - 1500.0, 1);
        if (16'(data[15:0] - counts_last[segment][15:0]) != 16'(headers)
            || 16'(data[31:16] - counts_last[segment][31:16]) != 16'(frames))
          fail($sformatf("segment %0d COUNTS went from %08h to %08h, the source sent %0d headers and %0d frames",
                         segment, counts_last[segment], data, headers, frames));
      end
      counts_last[segment] = data;
      counts_time[segment] = now;
      counts_valid[segment] = 1;
    endtask

    task automatic check_panel_registers();
      logic [31:0] data;
      reg_read(REG_FRAME_COUNT, data);
      if (data != 32'(frames_started))
        fail($sformatf("FRAME_COUNT %0d, the scanout showed %0d frame strobes", data, frames_started));
      if (last_frame_crc_valid)
        for (int p = 0; p < SEGMENTS; p++)
          reg_check(REG_SCANOUT_CRC0 + 12'(4 * p), last_frame_crc[p], 32'hFFFF_FFFF, $sformatf("SCANOUT_CRC%0d", p));
      reg_read(REG_STATUS, data);
      if (data[0] != (current_mode == MODE_FREERUN))
        fail($sformatf("STATUS %08h: FREERUN_ACTIVE does not match the scanout mode", data));
      if (data[7:4] != bus.sts_locked)
        fail($sformatf("STATUS %08h: SEG_LOCKED differs from sts_locked %04b", data, bus.sts_locked));
    endtask

    // Frame that a segment's source is sending at a time
    function automatic int source_frame_at(int segment, real time_ns);
      real lines;
      lines = (time_ns - source_origin_ns + segment_lead_ns[segment]) / line_period_ns;
      return int'(lines - 0.5) / vtotal();
    endfunction

    task automatic inject(int segment, int frame, int vline, int position, int lane, inject_kind_t kind);
      injection_t request;
      request.frame = frame;
      request.vline = vline;
      request.position = position;
      request.lane = lane;
      request.kind = kind;
      injections[segment].push_back(request);
    endtask

    task automatic check_irq(logic [31:0] expected, logic [31:0] mask, string name);
      reg_check(REG_IRQ_STATUS, expected, mask, name);
    endtask

    task automatic clear_irq();
      reg_write(REG_IRQ_STATUS, 32'h0000_007F);
    endtask

    // Poll STATUS until the panel leaves free-run, noting whether ACQUIRING showed
    task automatic wait_acquired(output bit acquiring_seen, input int limit_reads = 400);
      logic [31:0] data;
      acquiring_seen = 0;
      for (int i = 0; i < limit_reads; i++) begin
        reg_read(REG_STATUS, data);
        if (data[1]) begin
          acquiring_seen = 1;
          if (!data[0])
            fail($sformatf("STATUS %08h: ACQUIRING without FREERUN_ACTIVE", data));
        end
        if (!data[0])
          return;
      end
      fail("the panel did not leave free-run");
    endtask

    // Wait until a number of frame strobes have been seen, and 30 clocks more
    task automatic wait_strobes(int count);
      while (frame_strobe_cycles.size() < count)
        @(posedge bus.core_clk);
      wait_clocks(30);
    endtask

    // Wait until the next configuration clock edge is the given core clock or the one after
    task automatic wait_until_cycle(longint target);
      real time_ns;
      time_ns = (real'(target) - 0.25) * core_period_ns;
      if (time_ns > $realtime)
        #(time_ns - $realtime);
    endtask

    //--------------------------------------------------------------------------
    // Runs

    task automatic run_workload();
      int be_frame;
      default_sources(4);
      bring_up(4, 5, 2600);
      wait_locked_frames(1);
      for (int s = 0; s < SEGMENTS; s++)
        check_counts(s, 1);

      // Locked frames with register checks in the middle of each
      for (int frame = 0; frame < 3; frame++) begin
        wait_line(1);
        if (bus.sts_locked != 4'hF || bus.sts_freerun)
          fail($sformatf("sts_locked %04b, sts_freerun %0d in locked traffic", bus.sts_locked, bus.sts_freerun));
        check_panel_registers();
        for (int s = 0; s < SEGMENTS; s++) begin
          check_segment_status(s);
          check_counts(s, 0);
        end
        reg_check(REG_IRQ_STATUS, (frame == 0) ? 32'h0000_0061 : 32'h0000_0001, 32'h0000_007F, "IRQ_STATUS in locked traffic");
        if (!bus.sts_irq)
          fail("sts_irq low with enabled events pending");
        reg_write(REG_IRQ_ENABLE, 32'h0000_0002);
        wait_clocks(4);
        if (bus.sts_irq)
          fail("sts_irq high with no pending event enabled");
        reg_write(REG_IRQ_ENABLE, 32'h0000_007F);
        clear_irq();

        // Mvid moves, as it does when the source's stream clock drifts, and
        // the next attributes must replace the status words
        if (frame == 0)
          for (int s = 0; s < SEGMENTS; s++)
            mvid[s] = mvid[s] + 3;

        // A second BE in an active line neither starts a line nor takes a
        // byte, so the line must show as sent. Segments 1 and 2 each take
        // one in every line of the next source frame, one symbol later from
        // line to line, so that it meets each place in the lane word.
        if (frame == 0) begin
          be_frame = source_frame_at(0, $realtime) + 1;
          for (int line = 0; line < 4; line++) begin
            inject(1, be_frame, VBLANK_LINES + line, BE_POSITION + 1 + 3 * TRANSFER_UNIT + 9 + line, 0,
                   INJECT_EXTRA_BE);
            inject(2, be_frame, VBLANK_LINES + line, BE_POSITION + 1 + 20 * TRANSFER_UNIT + 30 + line, 0,
                   INJECT_EXTRA_BE);
          end
        end
      end
      wait_frame_start();
      if (extra_be_sent[1] + extra_be_sent[2] != 8)
        fail($sformatf("the sources sent %0d of the 8 extra BE symbols", extra_be_sent[1] + extra_be_sent[2]));
      if (current_source_frame < be_frame)
        fail($sformatf("the panel shows source frame %0d, the extra BE symbols went in frame %0d",
                       current_source_frame, be_frame));

      if (steady_rate_frames < 2)
        fail("fewer than two steady locked frames for the throughput figure");
      $display("FIGURE pairs_per_kilocycle %0d", steady_rate_milli / 1000);
      $display("FIGURE line_start_latency %0d", worst_latency);
    endtask

    // The line start follows the last segment by LOCK_DELAY, and values above
    // 10 act as 10
    task automatic run_lock_delay();
      real offset_default;
      real offset_longest;
      real added;
      int longest;
      int expected;
      default_sources(3);
      link_a_only();
      bring_up(3, 4, 2600);
      wait_locked_frames(1);

      // Line 0 of the frame that applies a commit still waits with the old
      // delay, so we compare lines 1 and 2 at LOCK_DELAY 8 and at 31.
      wait_line(1);
      offset_sum_ns = 0.0;
      offset_count = 0;
      if (!$value$plusargs("lock_delay=%d", longest))
        longest = 31;
      reg_write(REG_LOCK_DELAY, longest);
      reg_write(REG_CTRL, ctrl_value | CTRL_COMMIT);
      wait_frame_start();
      offset_default = offset_sum_ns / real'(offset_count);
      wait_line(1);
      offset_sum_ns = 0.0;
      offset_count = 0;
      wait_frame_start();
      offset_longest = offset_sum_ns / real'(offset_count);
      $display("NOTE: line start %0.1f clocks after the last segment's data at LOCK_DELAY 8, %0.1f at %0d",
               offset_default / core_period_ns, offset_longest / core_period_ns, longest);
      expected = ((longest > 10) ? 10 : longest) - 8;
      added = (offset_longest - offset_default) / core_period_ns;
      if (added < real'(expected) - 1.0 || added > real'(expected) + 1.0)
        fail($sformatf("LOCK_DELAY %0d delays the line start by %0.1f clocks more than LOCK_DELAY 8, not %0d", longest,
                       added, expected));
    endtask

    // Segment clocks 300 ppm apart and spread, lane 1 16 symbols early or
    // late at both phase extremes, segments two lines apart, line starts at
    // the latest
    task automatic crossing_sources(int lead_clocks);
      real spread_percent;
      real rates [SEGMENTS];
      real phases [SEGMENTS];
      int seed;
      rates = '{30.0, 33.0, 31.1, 32.3};
      phases = '{0.0, 0.55, 0.3, 0.8};
      if (!$value$plusargs("spread_pct=%f", spread_percent))
        spread_percent = 0.5;

      // Other rates and phases for probes, from a seed
      if ($value$plusargs("spread_seed=%d", seed))
        for (int s = 0; s < SEGMENTS; s++) begin
          rates[s] = 30.0 + 3.0 * real'(mix32(32'(seed * 8 + 2 * s)) % 1001) / 1000.0;
          phases[s] = real'(mix32(32'(seed * 8 + 2 * s + 1)) % 1000) / 1000.0;
        end
      default_sources(8);
      for (int s = 0; s < SEGMENTS; s++) begin
        spread_fraction[s] = spread_percent / 100.0;
        spread_khz[s] = rates[s];
        spread_phase[s] = phases[s];
        lane_period_ns[s] = 7.407 * (1.0 + 300.0e-6 * real'(s));
        lane1_skew[s] = (s < 2) ? 16 : -16;
        lane1_phase_ns[s] = (s % 2 == 0) ? 0.05 : lane_period_ns[s] - 0.05;
        lane1_wander_ns[s] = 0.0;
      end
      segment_lead_ns[0] = 0.0;
      segment_lead_ns[1] = 0.6 * line_period_ns;
      segment_lead_ns[2] = 1.3 * line_period_ns;
      // Segment 0 completes each line on lane 1, 16 symbols after lane 0, so
      // segment 3 leads it by exactly two lines at the later lanes
      segment_lead_ns[3] = 2.0 * line_period_ns - 16.0 * symbol_period_ns(0) + real'(lead_clocks) * core_period_ns;
    endtask

    task automatic run_crossing();
      int lead_clocks;
      int lock_delay;
      if (!$value$plusargs("lead_clocks=%d", lead_clocks))
        lead_clocks = 0;
      if (!$value$plusargs("lock_delay=%d", lock_delay))
        lock_delay = 16;
      crossing_sources(lead_clocks);
      bring_up(8, 9, 2600);
      reg_write(REG_LOCK_DELAY, lock_delay);
      commit_timing();
      wait_locked_frames(1);
      locked_watch_mask = 4'hF;
      locked_watch_value = 4'hF;
      for (int s = 0; s < SEGMENTS; s++)
        check_counts(s, 1);
      for (int frame = 0; frame < 2; frame++) begin
        wait_line(3);
        check_panel_registers();
        for (int s = 0; s < SEGMENTS; s++) begin
          check_segment_status(s);
          check_counts(s, 0);
        end
        reg_check(REG_OVERFLOW_COUNT, 32'd0, 32'hFFFF_FFFF, "OVERFLOW_COUNT");
      end
      for (int s = 0; s < SEGMENTS; s++) begin
        logic [31:0] data;
        reg_read(REG_SEGMENT_STATUS + 12'(64 * s), data);
        $display("NOTE: segment %0d lane 1 %0d symbols late, STATE deskew field %0d", s, lane1_skew[s],
                 $signed(data[12:8]));
      end

      // A line lost in the lagging segment at the capped LOCK_DELAY
      if (lock_delay >= 10)
        lose_lagging_line();

      for (int s = 0; s < SEGMENTS; s++)
        $display("NOTE: segment %0d BS to BS %0.2f to %0.2f lane clocks, %0.2f%% spread at %0.1f kHz, %0d lines blank", s,
                 real'(line_symbols_least[s]) / 4.0, real'(line_symbols_most[s]) / 4.0, 100.0 * spread_fraction[s],
                 spread_khz[s], unexpected_blanks[s]);
    endtask

    // Source lines 2 % longer than the panel's free-run lines
    task automatic run_line_rate();
      logic [31:0] data;
      real expected;
      real first;
      real last;
      int frame;
      int strobes;
      default_sources(9);
      line_period_ns = 530.0 * 7.407;
      link_a_only();
      bring_up(9, 10, 2600);
      wait_locked_frames(1);

      // MIN_LINE_PERIOD above the source's line period spaces the lines
      reg_write(REG_MIN_LINE_PERIOD, 520);
      commit_timing();
      wait_frame_mode();
      strobes = line_strobe_cycles.size() - 1;

      // LINE_PERIOD once line 8's header is in
      wait_line(8);
      wait_clocks(200);
      frame = current_source_frame;
      first = line_log[0][line_key(frame, 0)].start_time;
      last = line_log[0][line_key(frame, 8)].start_time;
      expected = (last - first) / core_period_ns;
      reg_read(REG_LINE_PERIOD, data);
      $display("NOTE: LINE_PERIOD %0d, source %0.1f core clocks over 8 lines", data, expected);
      if (real'(data) < expected - 2.0 || real'(data) > expected + 2.0)
        fail($sformatf("LINE_PERIOD %0d, the source's 8 lines take %0.1f core clocks", data, expected));
      for (int line = 1; line < 9; line++)
        if (line_strobe_cycles[strobes + line] - line_strobe_cycles[strobes + line - 1] != 520)
          fail($sformatf("line %0d started %0d clocks after the previous one, MIN_LINE_PERIOD is 520", line,
                         line_strobe_cycles[strobes + line] - line_strobe_cycles[strobes + line - 1]));
      wait_frame_mode();
      if (current_mode != MODE_LOCKED)
        fail("the panel left the source");
    endtask

    // Locked to free-run and back through CTRL.FREERUN
    task automatic run_freerun();
      bit acquiring_seen;
      int locked_before;
      default_sources(3);
      bring_up(3, 4, 2600);
      wait_locked_frames(1);
      clear_irq();

      // FREERUN in the middle of a locked frame
      wait_line(1);
      reg_write(REG_CTRL, ctrl_value | CTRL_FREERUN);
      locked_before = locked_frames;
      wait_frame_mode();
      if (current_mode != MODE_FREERUN)
        fail("the panel did not go to free-run after the locked frame");
      if (locked_frames != locked_before)
        fail("a locked frame started after CTRL.FREERUN");
      if (!bus.sts_freerun)
        fail("sts_freerun low in free-run");
      check_irq(32'h0000_0041, 32'h0000_0047, "IRQ_STATUS after the change to free-run");
      check_panel_registers();

      // A free-run line period of 400 acts as 490
      reg_write(REG_FR_LINE_PERIOD, 400);
      commit_timing();
      wait_frame_mode();
      wait_frame_mode();
      check_panel_registers();
      reg_check(REG_FR_LINE_PERIOD, 400, 32'hFFFF_FFFF, "FR_LINE_PERIOD");
      clear_irq();

      // Back to the source
      wait_line(1);
      reg_write(REG_CTRL, ctrl_value & ~CTRL_FREERUN);
      wait_acquired(acquiring_seen);
      if (!acquiring_seen)
        $display("NOTE: STATUS.ACQUIRING not seen while the panel acquired");

      // FREERUN_ACTIVE falls as the locked frame starts, before the monitor
      // has taken its mode, so waiting for the next frame start would skip it
      wait_mode_decided();
      wait_locked_frames(locked_before + 1);
      wait_line(1);
      check_irq(32'h0000_0041, 32'h0000_0047, "IRQ_STATUS after the change to locked");
      check_panel_registers();
      for (int s = 0; s < SEGMENTS; s++)
        check_segment_status(s);
    endtask

    // Coding and disparity errors, a damaged line, a missed line period, lost lock
    task automatic run_errors();
      int frame;
      logic [31:0] data;
      logic [47:0] crc;
      logic [11:0] base;
      real enable_ns;
      default_sources(3);
      bring_up(3, 4, 2600);
      wait_locked_frames(1);
      clear_irq();
      wait_line(1);
      frame = source_frame_at(0, $realtime) + 1;

      // Errors in blanking symbols of segment 1
      for (int i = 0; i < 3; i++)
        inject(1, frame, 1, 20 + 20 * i, 0, INJECT_CODE_ERROR);
      for (int i = 0; i < 2; i++)
        inject(1, frame, 2, 20 + 10 * i, 1, INJECT_DISPARITY_ERROR);

      // Errors on lane 1 of segment 0, and a false BS in the middle of its
      // line 2, which must lose that line alone
      for (int i = 0; i < 2; i++)
        inject(0, frame, 2, 30 + 10 * i, 1, INJECT_CODE_ERROR);
      inject(0, frame, VBLANK_LINES + 2, 1000, 0, INJECT_FALSE_BS);

      // Lost BE on line 2 of segment 2, dropped BS on line 1 of segment 3
      inject(2, frame, VBLANK_LINES + 2, BE_POSITION, 0, INJECT_CODE_ERROR);
      inject(3, frame, VBLANK_LINES + 1, 0, 2, INJECT_DROP_CONTROL);

      // Lost BE on line 1 of segment 1, and a false BS in the middle of the
      // last line of segment 3, whose end then comes only from its mark
      inject(1, frame, VBLANK_LINES + 1, BE_POSITION, 0, INJECT_CODE_ERROR);
      inject(3, frame, VBLANK_LINES + 2, 1000, 0, INJECT_FALSE_BS);

      // The last blanking line of segment 3 says there is no video stream,
      // yet carries a BE and an active region, and must count as blanking
      inject(3, frame, VBLANK_LINES - 1, -1, 0, INJECT_NO_VIDEO);
      locked_watch_mask = 4'hF;
      locked_watch_value = 4'hF;

      while (source_frame_at(0, $realtime) <= frame)
        wait_line_start();
      wait_line(1);
      locked_watch_mask = 4'h0;
      check_line_times(frame, frame, "with lost and short lines in the frame");
      check_segment_status(0, 1, 0, 2);
      check_segment_status(1, 1, 4, 2 << 16);
      check_segment_status(2, 1, 1, 0);
      check_segment_status(3);
      reg_read(REG_STATUS, data);
      if (data[11:8] != 4'b0111)
        fail($sformatf("STATUS %08h: SEG_ERROR should be 0111", data));
      check_irq(32'h0000_0009, 32'h0000_007F, "IRQ_STATUS after coding errors");

      // ERROR_CLEAR
      reg_write(REG_CTRL, ctrl_value | CTRL_ERROR_CLEAR);
      wait_clocks(20);
      for (int s = 0; s < SEGMENTS; s++)
        check_segment_status(s);
      reg_check(REG_STATUS, 32'd0, 32'h0000_0F00, "STATUS.SEG_ERROR after ERROR_CLEAR");
      reg_check(REG_CTRL, ctrl_value, 32'hFFFF_FFFF, "CTRL after ERROR_CLEAR");
      check_irq(32'h0000_0008, 32'h0000_0008, "IRQ_STATUS.SEGMENT_ERROR stays until cleared");
      clear_irq();

      // Segment 1 disabled from line 2 to the vertical blanking, and segment 2
      // from there to the middle of line 1 of the next frame. Segment 2 must
      // start again at line 2's header, so it never delivers that frame's
      // first header and its CRC runs on from the frame before.
      wait_line(1);
      wait_clocks(200);
      reg_write(REG_CTRL, ctrl_value & ~32'h0000_0020);
      wait_line(source_vactive - 1);
      wait_clocks(700);
      frame = 0;
      while (line_start_ns(2, frame, 0) < $realtime)
        frame++;
      reg_write(REG_CTRL, (ctrl_value | 32'h0000_0020) & ~32'h0000_0040);
      wait_frame_mode();
      if (current_mode != MODE_LOCKED)
        fail("the panel left the source while a segment was disabled");
      enable_ns = line_start_ns(2, frame, 1) + 0.6 * line_period_ns;
      if (enable_ns < $realtime)
        fail("segment 2 enabled again after the middle of line 1");
      else
        #(enable_ns - $realtime);
      reg_write(REG_CTRL, ctrl_value | 32'h0000_0040);
      line_log[2][line_key(frame, 1)].damaged = 1;
      wait_frame_start();
      wait_clocks(200);
      if (!frame_delivered(2, frame - 1))
        fail("segment 2 lost a line of the frame before it was disabled");
      crc = segment_crc_lines(segment_crc_lines(48'd0, frame - 1, 2, 0, source_vactive - 1), frame, 2, 2,
                              source_vactive - 1);
      base = REG_SEGMENT_STATUS + 12'(64 * 2);
      reg_check(base + 12'(4 * STATUS_CRC_R), 32'(crc[15:0]), 32'hFFFF_FFFF, "segment 2 CRC_R across the disabled lines");
      reg_check(base + 12'(4 * STATUS_CRC_G), 32'(crc[31:16]), 32'hFFFF_FFFF, "segment 2 CRC_G across the disabled lines");
      reg_check(base + 12'(4 * STATUS_CRC_B), 32'(crc[47:32]), 32'hFFFF_FFFF, "segment 2 CRC_B across the disabled lines");

      // Two missed line periods in a row on segment 0, shown on free-run timing
      wait_line(1);
      reg_write(REG_CTRL, ctrl_value | CTRL_FREERUN);
      wait_frame_mode();
      frame = frame_ahead(VBLANK_LINES + 1);
      inject(0, frame, VBLANK_LINES + 1, 0, 2, INJECT_DROP_CONTROL);
      inject(0, frame, VBLANK_LINES + 2, 0, 2, INJECT_DROP_CONTROL);
      while (!scrambler_reset_log[0].exists(frame + 1))
        wait_clocks(50);
      if (bus.sts_locked[0])
        fail("segment 0 still locked after two missed line periods");
      reg_read(REG_STATUS, data);
      if (data[7:4] != 4'b1110)
        fail($sformatf("STATUS %08h: SEG_LOCKED should be 1110", data));
      reg_read(REG_SEGMENT_STATUS, data);
      if (data[0])
        fail($sformatf("segment 0 STATE %08h: LOCKED after two missed line periods", data));
      for (int i = 0; i < 40 && bus.sts_locked != 4'hF; i++)
        wait_clocks(100);
      if (bus.sts_locked != 4'hF)
        fail($sformatf("sts_locked %04b: segment 0 did not lock again", bus.sts_locked));
      check_irq(32'h0000_0020, 32'h0000_0020, "IRQ_STATUS.LOCK_CHANGE");
    endtask

    // One link's source lost in mid-frame
    task automatic run_source_loss();
      int locked_before;
      int timeouts_before;
      default_sources(3);
      bring_up(3, 4, 2600);
      wait_locked_frames(1);
      clear_irq();

      // Link B stops sending at its next line start, line 1 or 2 of the frame
      wait_into_line(0, 200);
      timeouts_before = timeouts_seen;
      locked_before = locked_frames;
      source_stop_ns[2] = $realtime;
      source_stop_ns[3] = $realtime;
      wait_frame_mode();
      if (timeouts_seen != timeouts_before + 1)
        fail("no line timeout after the source was lost");
      if (current_mode != MODE_FREERUN)
        fail("the panel did not go to free-run after the time-out");
      if (bus.sts_locked != 4'b0011)
        fail($sformatf("sts_locked %04b after link B lost its source", bus.sts_locked));
      check_irq(32'h0000_0065, 32'h0000_0067, "IRQ_STATUS after the time-out");
      check_panel_registers();
      wait_frame_mode();
      if (locked_frames != locked_before)
        fail("the panel left free-run without link B");

      // The source comes back and the panel acquires it again
      source_stop_ns[2] = 0.0;
      source_stop_ns[3] = 0.0;
      wait_locked_frames(locked_before + 2);
      for (int s = 0; s < SEGMENTS; s++)
        check_segment_status(s);
    endtask

    // A segment a little more than two lines ahead overflows its line RAMs
    task automatic run_overflow();
      logic [31:0] data;
      default_sources(8);
      segment_lead_ns[3] = 2.0 * line_period_ns + 50.0 * core_period_ns;
      overflow_expected = 1;
      bring_up(8, 9, 2600);
      wait_locked_frames(2);

      // Read in the vertical blanking, once every overflowed line has been shown
      wait_line(7);
      wait_clocks(600);
      reg_read(REG_OVERFLOW_COUNT, data);
      $display("NOTE: OVERFLOW_COUNT %08h, blank lines of segments %0d %0d %0d %0d", data,
               unexpected_blanks[0], unexpected_blanks[1], unexpected_blanks[2], unexpected_blanks[3]);
      if (unexpected_blanks[3] == 0)
        fail("segment 3 never overflowed");
      if (data != {8'(unexpected_blanks[3]), 8'(unexpected_blanks[2]), 8'(unexpected_blanks[1]), 8'(unexpected_blanks[0])})
        fail($sformatf("OVERFLOW_COUNT %08h does not count the blank lines", data));
      if (unexpected_blanks[0] + unexpected_blanks[1] + unexpected_blanks[2] != 0)
        fail("a segment other than the leading one lost lines");
      check_irq(32'h0000_0002, 32'h0000_0002, "IRQ_STATUS.LINE_OVERFLOW");
      if (!bus.sts_irq)
        fail("sts_irq low with LINE_OVERFLOW pending and enabled");
      reg_write(REG_CTRL, ctrl_value | CTRL_ERROR_CLEAR);
      wait_clocks(20);
      reg_check(REG_OVERFLOW_COUNT, 32'd0, 32'hFFFF_FFFF, "OVERFLOW_COUNT after ERROR_CLEAR");
    endtask

    // Configuration and core resets alone, in traffic
    task automatic cfg_reset_pulse();
      @(posedge bus.cfg_clk);
      #(3.3);
      bus.cfg_rst_n = 0;
      reset_mark = axi.accepted_count;
      repeat (4) begin
        @(posedge bus.cfg_clk);
        #(0.5);
        if (bus.awready || bus.wready || bus.arready || bus.bvalid || bus.rvalid)
          fail("AXI handshake signals high during the configuration reset");
      end
      #(5.1);
      bus.cfg_rst_n = 1;
    endtask

    task automatic check_timing_registers();
      logic [11:0] addresses [$];
      addresses = '{REG_CTRL, REG_IRQ_ENABLE, REG_FR_LINE_PERIOD, REG_FR_FRAME_LINES, REG_VACTIVE,
                    REG_LOCK_DELAY, REG_MIN_LINE_PERIOD, REG_LINE_TIMEOUT};
      foreach (addresses[i])
        reg_check(addresses[i], model_register(addresses[i]), 32'hFFFF_FFFF, "register after reset of another domain:");
    endtask

    // A configuration reset after a W1C of FRAME_START, with the bit set again.
    // A repeated access would clear it, and an early answer would not be the ID.
    task automatic cfg_reset_without_access();
      logic [31:0] data;
      logic [1:0] response;
      bit accepted;
      bit answered;
      int falls;
      reg_write(REG_IRQ_ENABLE, 32'h0000_0001);
      wait_line_start();
      wait_clocks(200);
      reg_write(REG_IRQ_STATUS, 32'h0000_0001);
      wait_frame_start();
      wait_clocks(30);
      if (!bus.sts_irq)
        fail("FRAME_START did not set after its clear");
      falls = irq_falls.size();
      cfg_reset_pulse();
      axi.request_read(REG_ID, accepted);
      if (accepted)
        axi.await_read_response(data, response, answered);
      if (!accepted || !answered || response != RESP_OKAY || data != ID_VALUE)
        fail($sformatf("first read after the configuration reset answered %0d with %08h", response, data));
      wait_clocks(100);
      if (irq_falls.size() != falls)
        fail("FRAME_START cleared after the configuration reset: an access was made that no master asked for");
      reg_check(REG_IRQ_STATUS, 32'h0000_0001, 32'h0000_0001, "IRQ_STATUS.FRAME_START after the configuration reset");
    endtask

    task automatic run_reset_core_cfg();
      logic [31:0] data;
      logic [1:0] response;
      bit accepted;
      bit answered;
      real reset_ns;
      int frames_before;
      int parity_mark;
      default_sources(3);
      link_a_only();
      bring_up(3, 4, 2600);
      wait_locked_frames(1);
      reg_write(REG_PLL_TRIM, 32'h0000_1111);

      // Configuration reset with a write under way
      wait_line(1);
      frames_before = locked_frames;
      axi.request_write(REG_PLL_TRIM, 32'h0000_2222, 4'hF, accepted);
      cfg_reset_pulse();
      axi.request_read(REG_ID, accepted);
      if (accepted)
        axi.await_read_response(data, response, answered);
      if (!accepted || !answered || response != RESP_OKAY || data != ID_VALUE)
        fail($sformatf("read in the first cycle after the configuration reset answered %0d with %08h", response, data));
      reg_read(REG_PLL_TRIM, data);
      if (data != 32'h1111 && data != 32'h2222)
        fail($sformatf("PLL_TRIM %08h after a write abandoned by the configuration reset", data));
      timing_shadow.pll_trim = int'(data);
      check_timing_registers();
      wait_frame_mode();
      if (current_mode != MODE_LOCKED || locked_frames != frames_before + 1)
        fail("the panel did not go on through the configuration reset");

      // Configuration reset with nothing under way, at both parities of the
      // accesses the core side has seen
      cfg_reset_without_access();
      parity_mark = reset_mark;
      reg_read(REG_LINE_TIMEOUT, data);
      cfg_reset_without_access();
      if ((reset_mark - parity_mark) % 2 != 1)
        fail("the configuration resets met the same access parity");
      check_timing_registers();
      reg_write(REG_IRQ_ENABLE, 32'h0000_007F);

      // Core reset with a write under way
      wait_line(1);
      axi.request_write(REG_PLL_TRIM, 32'h0000_3333, 4'hF, accepted);
      reset_ns = $realtime;
      @(negedge bus.core_clk);
      set_core_reset(0);
      axi.await_write_response(response, answered);
      if (!answered)
        fail("write under way at the core reset got no answer");
      else if (response != RESP_SLVERR && axi.response_time_ns > reset_ns + 2.0 * core_period_ns)
        fail($sformatf("write under way at the core reset answered %0d, expected SLVERR", response));
      repeat (6) begin
        @(posedge bus.cfg_clk);
        #(0.5);
        if (bus.awready || bus.wready || bus.arready)
          fail("AXI ready high while the core is in reset");
      end
      #(2.7);
      set_core_reset(1);
      if (bus.sts_pll_trim != 16'h8000)
        fail($sformatf("sts_pll_trim %04h after core reset", bus.sts_pll_trim));
      reg_write(REG_VACTIVE, 3);
      reg_check(REG_VACTIVE, 3, 32'hFFFF_FFFF, "VACTIVE written in the first cycle after the core reset");
      program_panel(3, 4, 2600, 1);

      // Core reset with nothing under way, at both toggle parities
      for (int parity = 0; parity < 2; parity++) begin
        reg_write(REG_IRQ_ENABLE, 32'h0000_0055);
        if (parity == 1 && (axi.accepted_count - parity_mark) % 2 == 0)
          reg_read(REG_ID, data);
        wait_clocks(50);
        @(negedge bus.core_clk);
        set_core_reset(0);
        parity_mark = reset_mark;

        // sts_freerun shows STATUS.FREERUN_ACTIVE, which resets to 1
        fork
          repeat (9) begin
            @(negedge bus.core_clk);
            if (bus.sts_freerun !== 1'b1)
              fail($sformatf("sts_freerun %b around a core reset", bus.sts_freerun));
          end
        join_none
        wait_clocks(5);
        #(1.3);
        set_core_reset(1);
        reg_check(REG_IRQ_ENABLE, 32'd0, 32'hFFFF_FFFF, "IRQ_ENABLE read in the first cycle after the core reset");
        check_reset_values();
        program_panel(3, 4, 2600, parity == 0);
      end
      wait_locked_frames(1, 24);
      wait_line(1);
      check_panel_registers();
    endtask

    // Lane resets alone, in traffic
    task automatic lane_reset_case(int link);
      logic [31:0] saved [SEGMENTS][16];
      logic [31:0] data;
      logic [1:0] response;
      bit accepted;
      bit answered;
      int other;
      int frame;
      int timeouts_before;

      // Link B's case starts in line 0 of a frame, just after link A's, so it
      // takes its readings there and resets in line 1 of the same frame
      if (link == 0)
        wait_line(1);
      for (int s = 2 * link; s < 2 * link + 2; s++)
        for (int k = 0; k < 16; k++)
          if (k == STATUS_STATE || k == STATUS_MVID || k == STATUS_NVID || k == STATUS_RATE || k == STATUS_MSA_TOTAL
              || k == STATUS_MSA_ACTIVE)
            reg_read(REG_SEGMENT_STATUS + 12'(64 * s + 4 * k), saved[s][k]);

      // Link A: line 0 of the next frame overflows segment 0's elastic buffer,
      // and the flags are cleared before the lane reset
      if (link == 0) begin
        frame = source_frame_at(0, $realtime) + 1;
        inject(0, frame, VBLANK_LINES, 0, 0, INJECT_DENSE_LINE);
      end
      clear_irq();
      wait_line(1);
      if (link == 0) begin
        reg_check(REG_SEGMENT_STATUS + 12'(4 * STATUS_STATE), 32'h0000_0018, 32'h0000_0018,
                  "segment 0 STATE after an elastic-buffer overflow: ERROR and ELASTIC_OVERFLOW");
        reg_check(REG_STATUS, 32'h0000_0100, 32'h0000_0F00, "STATUS.SEG_ERROR after an elastic-buffer overflow");
        check_irq(32'h0000_0008, 32'h0000_000A, "IRQ_STATUS after an elastic-buffer overflow");
        reg_write(REG_CTRL, ctrl_value | CTRL_ERROR_CLEAR);
        wait_clocks(20);
        reg_check(REG_SEGMENT_STATUS + 12'(4 * STATUS_STATE), 32'd0, 32'h0000_0018,
                  "segment 0 STATE after ERROR_CLEAR");
        clear_irq();
      end
      wait_clocks(150);
      other = 1 - link;
      locked_watch_mask = (other == 0) ? 4'b0011 : 4'b1100;
      locked_watch_value = 4'hF;
      timeouts_before = timeouts_seen;
      set_link_reset(link, 0);
      #(150.0);
      set_link_reset(link, 1);
      axi.request_read(REG_SEGMENT_STATUS + 12'(128 * link + 4 * STATUS_MSA_TOTAL), accepted);
      if (accepted)
        axi.await_read_response(data, response, answered);
      if (!accepted || !answered || response != RESP_OKAY || data != saved[2 * link][STATUS_MSA_TOTAL])
        fail($sformatf("read in the first cycle after the lane reset answered %0d with %08h", response, data));

      // Lock, alignment and the attributes are gone, the deskew stays, and
      // the reset raises no error
      for (int s = 2 * link; s < 2 * link + 2; s++)
        reg_check(REG_SEGMENT_STATUS + 12'(64 * s + 4 * STATUS_STATE), saved[s][STATUS_STATE] & 32'h0000_1F00,
                  32'h0000_1F1F, $sformatf("segment %0d STATE just after the lane reset", s));
      wait_clocks(20);
      if ((bus.sts_locked & ((link == 0) ? 4'b0011 : 4'b1100)) != 4'd0)
        fail($sformatf("sts_locked %04b: the reset link's segments still locked", bus.sts_locked));
      for (int s = 2 * link; s < 2 * link + 2; s++)
        for (int k = 0; k < 16; k++)
          if (k == STATUS_MVID || k == STATUS_NVID || k == STATUS_RATE || k == STATUS_MSA_TOTAL || k == STATUS_MSA_ACTIVE)
            reg_check(REG_SEGMENT_STATUS + 12'(64 * s + 4 * k), saved[s][k], 32'hFFFF_FFFF,
                      $sformatf("segment %0d word %0d after the lane reset", s, k));
      check_irq(32'h0000_0020, 32'h0000_0020, "IRQ_STATUS.LOCK_CHANGE after the lane reset");
      check_timing_registers();

      // The link locks again at its next frame
      for (int i = 0; i < 100 && bus.sts_locked != 4'hF; i++)
        wait_clocks(100);
      locked_watch_mask = 4'd0;
      if (bus.sts_locked != 4'hF)
        fail($sformatf("sts_locked %04b: the link did not lock again", bus.sts_locked));

      // Link A: the next frame's line 0 comes well within LINE_TIMEOUT, so
      // the panel shows the lost line blank and stays locked
      if (link == 0) begin
        wait_frame_mode();
        if (timeouts_seen != timeouts_before || current_mode != MODE_LOCKED)
          fail("the panel timed out on the line lost to the reset of link A");
      end
    endtask

    function automatic bit sync_sent(int segment, int frame);
      return scrambler_reset_log[segment].exists(frame) && scrambler_reset_log[segment][frame].lanes == 3;
    endfunction

    // Link A reset in the middle of line 1 of a locked frame. Its next frame
    // starts with BS, so the descramblers stay out of step with the source
    // for more than a frame, and the link's segments must deliver no line,
    // store no attributes and stay unlocked until the SR after that.
    task automatic lane_reset_mid_frame();
      real reset_ns;
      int frame;
      int shown;

      wait_line(0);
      frame = source_frame_at(0, $realtime);
      for (int s = 0; s < 2; s++)
        inject(s, frame + 1, 0, -1, 0, INJECT_NO_SR);
      clear_irq();

      // Reset
      reset_ns = line_start_ns(0, frame, 1) + 0.5 * line_period_ns;
      if (reset_ns < $realtime)
        fail("the lane reset came after the middle of line 1");
      else
        #(reset_ns - $realtime);
      locked_watch_mask = 4'b1100;
      locked_watch_value = 4'hF;
      set_link_reset(0, 0);
      #(150.0);
      set_link_reset(0, 1);
      if (current_mode != MODE_LOCKED || current_source_frame != frame)
        fail($sformatf("the lane reset came in source frame %0d, the panel shows frame %0d in mode %0d", frame,
                       current_source_frame, current_mode));

      check_link_a_until_sr(frame, reset_ns);

      // A whole frame from that SR on
      wait_locked_frames(locked_frames + 1);
      shown = current_source_frame;
      if (shown < frame + 2)
        fail($sformatf("the panel locked to source frame %0d, before the SR of frame %0d", shown, frame + 2));
      wait_line(source_vactive - 1);
      for (int s = 0; s < 2; s++)
        for (int line = 0; line < source_vactive; line++)
          if (line_expectation(s, shown, line) != EXPECT_SOURCE)
            fail($sformatf("segment %0d line %0d of source frame %0d was not sent whole", s, line, shown));
      locked_watch_mask = 4'd0;
      check_panel_registers();
    endtask

    // Link A after a lane reset in a source frame whose next frame starts
    // with BS: unlocked, with no attributes stored and no header delivered
    // until the SR of the frame after, and locked again after that SR
    task automatic check_link_a_until_sr(int frame, real reset_ns);
      logic [11:0] base;
      logic [31:0] counts [2];
      real check_ns;
      int waited;

      // Lock lost
      wait_clocks(20);
      if (bus.sts_locked != 4'b1100)
        fail($sformatf("sts_locked %04b after the lane reset of link A", bus.sts_locked));
      locked_watch_mask = 4'hF;
      locked_watch_value = 4'b1100;
      check_irq(32'h0000_0020, 32'h0000_0020, "IRQ_STATUS.LOCK_CHANGE after the lane reset of link A");
      clear_irq();
      for (int s = 0; s < 2; s++)
        reg_read(REG_SEGMENT_STATUS + 12'(64 * s + 4 * STATUS_COUNTS), counts[s]);

      // No attributes from the frame without SR
      check_ns = line_start_ns(0, frame + 1, 1 - VBLANK_LINES) + 1000.0;
      #(check_ns - $realtime);
      for (int s = 0; s < 2; s++) begin
        base = REG_SEGMENT_STATUS + 12'(64 * s);
        reg_check(base + 12'(4 * STATUS_STATE), 32'd0, 32'h0000_0005,
                  $sformatf("segment %0d STATE before the SR: LOCKED or MSA_VALID set", s));
        reg_check(base + 12'(4 * STATUS_MVID), 32'(mvid_sent_before(s, reset_ns)), 32'hFFFF_FFFF,
                  $sformatf("segment %0d MVID before the SR", s));
        reg_check(base + 12'(4 * STATUS_NVID), 32'(NVID), 32'hFFFF_FFFF, $sformatf("segment %0d NVID before the SR", s));
        reg_check(base + 12'(4 * STATUS_MSA_TOTAL), {16'(vtotal()), 16'(HTOTAL)}, 32'hFFFF_FFFF,
                  $sformatf("segment %0d MSA_TOTAL before the SR", s));
        reg_check(base + 12'(4 * STATUS_MSA_ACTIVE), {16'(source_vactive), 16'(COLUMNS_PER_SEGMENT)}, 32'hFFFF_FFFF,
                  $sformatf("segment %0d MSA_ACTIVE before the SR", s));
      end
      check_irq(32'd0, 32'h0000_0020, "IRQ_STATUS.LOCK_CHANGE before the SR");

      // Lock regained after the SR
      waited = 0;
      while (!(sync_sent(0, frame + 2) && sync_sent(1, frame + 2)) && waited < 40000) begin
        wait_clocks(10);
        waited += 10;
      end
      if (waited >= 40000)
        fail("the source sent no SR after the frame without one");
      locked_watch_mask = 4'b1100;

      // No header delivered before the SR. The panel has given up the source
      // by now, so a line would show in COUNTS and not at the scanout.
      for (int s = 0; s < 2; s++)
        reg_check(REG_SEGMENT_STATUS + 12'(64 * s + 4 * STATUS_COUNTS), counts[s], 32'hFFFF_FFFF,
                  $sformatf("segment %0d COUNTS from the lane reset to the SR", s));
      for (int i = 0; i < 100 && bus.sts_locked != 4'hF; i++)
        wait_clocks(100);
      if (bus.sts_locked != 4'hF)
        fail($sformatf("sts_locked %04b: link A did not lock again after the SR", bus.sts_locked));
      check_irq(32'h0000_0020, 32'h0000_0020, "IRQ_STATUS.LOCK_CHANGE as link A locked again");
      for (int s = 0; s < 2; s++)
        reg_check(REG_SEGMENT_STATUS + 12'(64 * s + 4 * STATUS_STATE), 32'h0000_0007, 32'h0000_0007,
                  $sformatf("segment %0d STATE after the SR: LOCKED, ALIGNED and MSA_VALID", s));
    endtask

    // Link A reset by a 2 ns pulse between two lane 0 clock edges, four lane
    // clocks after lane 0 took in the SR of a frame. The SR came before the
    // reset, so it must not count: the next frame starts with BS, and the
    // link must stay unlocked and deliver nothing until the SR after that.
    task automatic lane_reset_after_sr();
      real sr_ns;
      real reset_ns;
      real period;
      int frame;
      int polls;

      frame = source_frame_at(0, $realtime) + 1;
      if (line_start_ns(0, frame, -VBLANK_LINES) < $realtime + 1000.0)
        frame++;
      for (int s = 0; s < 2; s++)
        inject(s, frame + 1, 0, -1, 0, INJECT_NO_SR);
      clear_irq();

      // SR on lane 0 of both segments of link A
      #(line_start_ns(0, frame, -VBLANK_LINES) - 200.0 - $realtime);
      polls = 0;
      while (!(scrambler_reset_log[0].exists(frame) && scrambler_reset_log[0][frame].lane0_time_ns > 0.0)
             && polls < 1000) begin
        #(0.5);
        polls++;
      end
      if (polls >= 1000) begin
        fail($sformatf("no SR on lane 0 of segment 0 in source frame %0d", frame));
        return;
      end
      sr_ns = scrambler_reset_log[0][frame].lane0_time_ns;
      #(0.5);
      if (!scrambler_reset_log[1].exists(frame) || scrambler_reset_log[1][frame].lane0_time_ns != sr_ns)
        fail("the SR reached lane 0 of segments 0 and 1 at different times");

      // Reset
      period = lane_period_ns[0];
      reset_ns = sr_ns + 4.5 * period + 1.5;
      #(reset_ns - $realtime);
      locked_watch_mask = 4'b1100;
      locked_watch_value = 4'hF;
      set_link_reset(0, 0);
      #(2.0);
      set_link_reset(0, 1);
      check_link_a_until_sr(frame, reset_ns);
      locked_watch_mask = 4'd0;
    endtask

    // Link A alone while the panel is locked, and link B alone while it runs
    // on free-run timing after the time-out. The panel then acquires both.
    task automatic run_reset_lanes();
      int locked_before;
      int frame;
      default_sources(3);
      bring_up(3, 4, 2600);
      wait_locked_frames(1);
      locked_before = locked_frames;
      lane_reset_case(0);
      lane_reset_case(1);
      wait_locked_frames(locked_before + 2, 16);
      check_panel_registers();
      for (int s = 0; s < SEGMENTS; s++)
        check_segment_status(s);
      lane_reset_mid_frame();

      // Lines at one pair a lane clock. The elastic buffer must carry one such
      // line whole on segment 1. Segment 3 sends two, line 0 as late as it can
      // go so that line 1 follows at once, and the buffer must lose line 1.
      frame = frame_ahead(VBLANK_LINES);
      inject(1, frame, VBLANK_LINES, -1, 0, INJECT_FULL_RATE_LINE);
      inject(3, frame, VBLANK_LINES, -1, 0, INJECT_LATE_ACTIVE);
      inject(3, frame, VBLANK_LINES, -1, 0, INJECT_FULL_RATE_LINE);
      inject(3, frame, VBLANK_LINES + 1, -1, 0, INJECT_FULL_RATE_LINE);
      clear_irq();
      do
        wait_frame_mode();
      while (current_source_frame < frame && current_mode == MODE_LOCKED);
      if (current_mode != MODE_LOCKED)
        fail("the panel left the source before the full-rate lines");
      wait_line(source_vactive - 1);
      wait_clocks(PAIRS_PER_LINE + 20);
      reg_check(REG_SEGMENT_STATUS + 12'(64 + 4 * STATUS_STATE), 32'd0, 32'h0000_0018,
                "segment 1 STATE after a full-rate line: no ERROR or ELASTIC_OVERFLOW");
      reg_check(REG_SEGMENT_STATUS + 12'(192 + 4 * STATUS_STATE), 32'h0000_0018, 32'h0000_0018,
                "segment 3 STATE after two full-rate lines: ERROR and ELASTIC_OVERFLOW");
      reg_check(REG_STATUS, 32'h0000_0800, 32'h0000_0F00, "STATUS.SEG_ERROR after the full-rate lines");
      check_irq(32'h0000_0008, 32'h0000_000A, "IRQ_STATUS after the full-rate lines");

      // A short reset of link A just after an SR, and one released between
      // the SRs of its lanes
      lane_reset_after_sr();
      release_between_srs();
    endtask

    //--------------------------------------------------------------------------
    // AXI accesses meeting hardware updates, and bus rules

    task automatic check_bus_rules();
      logic [11:0] unmapped [$];
      logic [31:0] data;
      logic [1:0] response;
      bit accepted;
      bit answered;
      bit write_taken;
      bit read_taken;

      // Outside the map or misaligned
      unmapped = '{12'h03C, 12'h050, 12'h0FC, 12'h200, 12'hFFC, 12'h005, 12'h016, 12'h103};
      foreach (unmapped[i]) begin
        reg_read(unmapped[i], data);
        reg_write(unmapped[i], 32'hFFFF_FFFF);
      end
      check_timing_registers();
      reg_check(REG_PLL_TRIM, model_register(REG_PLL_TRIM), 32'hFFFF_FFFF, "PLL_TRIM after misaligned writes");

      // Read-only registers ignore writes
      reg_write(REG_ID, 32'h0);
      reg_write(REG_OVERFLOW_COUNT, 32'hFFFF_FFFF);
      reg_write(REG_SEGMENT_STATUS + 12'(4 * 12), 32'hFFFF_FFFF);
      reg_check(REG_ID, ID_VALUE);
      reg_check(REG_OVERFLOW_COUNT, 32'd0);
      reg_check(REG_SEGMENT_STATUS + 12'(4 * 12), 32'd0);

      // Byte strobes and field widths
      reg_write(REG_PLL_TRIM, 32'hFFFF_ABCD, 4'b0001);
      reg_check(REG_PLL_TRIM, model_register(REG_PLL_TRIM), 32'hFFFF_FFFF, "PLL_TRIM after a byte write");
      reg_write(REG_PLL_TRIM, 32'h1234_5678, 4'b1110);
      reg_check(REG_PLL_TRIM, model_register(REG_PLL_TRIM), 32'hFFFF_FFFF, "PLL_TRIM after an upper byte write");
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      reg_check(REG_IRQ_ENABLE, 32'h0000_007F);
      reg_write(REG_LOCK_DELAY, 32'hFFFF_FFFF, 4'b0001);
      reg_check(REG_LOCK_DELAY, model_register(REG_LOCK_DELAY));
      reg_write(REG_LOCK_DELAY, 8);
      reg_write(REG_CTRL, ctrl_value | CTRL_ERROR_CLEAR);
      reg_check(REG_CTRL, ctrl_value, 32'hFFFF_FFFF, "CTRL: COMMIT and ERROR_CLEAR read 0");

      // Address and data on different cycles
      axi.request_write(REG_MIN_LINE_PERIOD, 32'd495, 4'hF, accepted, 3);
      axi.await_write_response(response, answered);
      if (accepted && answered && response == RESP_OKAY)
        apply_write_to_model(REG_MIN_LINE_PERIOD, 32'd495, 4'hF);
      axi.request_write(REG_MIN_LINE_PERIOD, 32'd490, 4'hF, accepted, -3);
      axi.await_write_response(response, answered);
      if (accepted && answered && response == RESP_OKAY)
        apply_write_to_model(REG_MIN_LINE_PERIOD, 32'd490, 4'hF);
      reg_check(REG_MIN_LINE_PERIOD, 32'd490);

      // A read and a write waiting together
      axi.request_both(REG_PLL_TRIM, 32'h0000_5A5A, REG_PLL_TRIM, write_taken, read_taken);
      if (!write_taken || read_taken)
        fail($sformatf("read and write offered together: write taken %0d, read taken %0d", write_taken, read_taken));
      if (write_taken) begin
        axi.await_write_response(response, answered);
        apply_write_to_model(REG_PLL_TRIM, 32'h0000_5A5A, 4'hF);
      end
      if (read_taken)
        axi.await_read_response(data, response, answered);
      reg_check(REG_PLL_TRIM, 32'h0000_5A5A);

      // Slow response handshakes
      axi.response_delay = 3;
      reg_write(REG_LINE_TIMEOUT, 2600);
      reg_check(REG_LINE_TIMEOUT, 2600);
      axi.response_delay = 0;
    endtask

    task automatic calibrate_irq();
      bit accepted;
      bit answered;
      logic [1:0] response;
      longint issue;
      int falls;
      for (int i = 0; i < 2; i++) begin
        wait_frame_start();
        wait_clocks(300);
        falls = irq_falls.size();
        axi.request_write(REG_IRQ_STATUS, 32'h0000_0001, 4'hF, accepted);
        issue = cycle_at(axi.request_time_ns);
        axi.await_write_response(response, answered);
        wait_clocks(10);
        if (irq_falls.size() != falls + 1) begin
          fail("W1C of FRAME_START did not lower sts_irq");
          return;
        end
        if (i == 1 && irq_falls[$] - issue != write_latency)
          fail($sformatf("write latency %0d clocks, %0d before", irq_falls[$] - issue, write_latency));
        write_latency = irq_falls[$] - issue;
        wait_frame_start();
        wait_clocks(30);
        set_offset = irq_rises[$] - frame_strobe_cycles[$];
      end
      $display("NOTE: a write shows on sts_irq %0d clocks after its request; FRAME_START %0d clocks from so_fs",
               write_latency, set_offset);
    endtask

    function automatic bit lands_on_edge(longint landing);
      return (landing - write_latency) % 2 == 0;
    endfunction

    // Request a write so that it lands at a given clock, and return the clock
    // it lands at
    task automatic write_at(logic [11:0] address, logic [31:0] data, longint landing, output longint landed);
      bit accepted;
      bit answered;
      logic [1:0] response;
      wait_until_cycle(landing - write_latency);
      axi.request_write(address, data, 4'hF, accepted);
      landed = cycle_at(axi.request_time_ns) + write_latency;
      axi.await_write_response(response, answered);
      if (!answered || response != RESP_OKAY)
        fail($sformatf("write to 0x%03h answered %0d", address, response));
      else
        apply_write_to_model(address, data, 4'hF);
    endtask

    task automatic run_axi_races();
      int offsets [$];
      longint set_cycle;
      longint landed;
      longint fall;
      int falls;
      int rises;
      int coincidences;
      int changes;
      logic [31:0] data;
      logic [15:0] value;
      logic [15:0] value_a;
      logic [15:0] value_b;
      bit accepted;
      bit answered;
      logic [1:0] response;
      int count_before;
      int strobes;
      longint last_strobe;

      // With no link the panel stays on free-run timing
      default_sources(4);
      link_quiet[0] = 1;
      link_quiet[1] = 1;
      bring_up(1, 3, 2600, 1, 1);
      reg_write(REG_FR_LINE_PERIOD, 491);
      commit_timing();
      wait_frame_mode();
      wait_frame_mode();
      frame_period = 3 * 491;
      check_bus_rules();
      commit_timing();
      wait_frame_mode();

      // W1C of FRAME_START against its own set, one frame start each while the
      // bit is set before it
      reg_write(REG_IRQ_ENABLE, 32'h0000_0001);
      calibrate_irq();
      offsets = '{0, -1, 1, 0, -2, 2};
      coincidences = 0;
      foreach (offsets[i]) begin
        // Requests start on configuration clock edges, every other core clock,
        // and the frame period is odd, so each offset waits for its frame
        while (!bus.sts_irq || cycle_at($realtime) > frame_strobe_cycles[$] + frame_period - 200
               || !lands_on_edge(frame_strobe_cycles[$] + frame_period + set_offset + offsets[i]))
          wait_frame_start();
        strobes = frame_strobe_cycles.size();
        last_strobe = frame_strobe_cycles[$];
        set_cycle = last_strobe + frame_period + set_offset;
        falls = irq_falls.size();
        rises = irq_rises.size();
        write_at(REG_IRQ_STATUS, 32'h0000_0001, set_cycle + offsets[i], landed);
        wait_strobes(strobes + 1);
        if (verbose)
          $display("NOTE: W1C landed %0d clocks from the FRAME_START set", landed - set_cycle);
        if (frame_strobe_cycles[strobes] != last_strobe + frame_period)
          fail("free-run frame strobe off its period");
        if (irq_falls.size() == falls) begin
          if (landed != set_cycle)
            fail($sformatf("W1C landing %0d clocks from the set did not clear FRAME_START", landed - set_cycle));
          else
            coincidences++;
        end else begin
          fall = irq_falls[falls];
          if (fall != landed)
            fail($sformatf("W1C landed at %0d, expected %0d", fall, landed));
          if (fall == set_cycle)
            fail("W1C and FRAME_START set in the same clock left the bit clear");
          else if (fall < set_cycle && (irq_rises.size() == rises || irq_rises[rises] != set_cycle))
            fail("FRAME_START not set again after a W1C just before the frame start");
          else if (fall > set_cycle && irq_rises.size() != rises)
            fail("sts_irq rose again after a W1C just after the frame start");
        end
      end
      $display("NOTE: W1C met the FRAME_START set in the same clock %0d times", coincidences);
      if (coincidences == 0)
        fail("no W1C landed in the clock of the FRAME_START set");

      // CTRL.COMMIT against the frame start
      trim_check_enabled = 0;
      offsets = '{-1, 0, 1, 0};
      foreach (offsets[i]) begin
        do
          wait_frame_start();
        while (!lands_on_edge(frame_strobe_cycles[$] + frame_period + set_offset + offsets[i]));
        wait_clocks(100);
        value = 16'h1000 + 16'(i);
        reg_write(REG_PLL_TRIM, 32'(value));
        strobes = frame_strobe_cycles.size();
        last_strobe = frame_strobe_cycles[$];
        set_cycle = last_strobe + frame_period + set_offset;
        changes = trim_change_cycles.size();
        write_at(REG_CTRL, ctrl_value | CTRL_COMMIT, set_cycle + offsets[i], landed);
        commit_pending = 0;
        wait_strobes(strobes + 2);
        if (verbose)
          $display("NOTE: commit landed %0d clocks from a frame start, trim changed %0d clocks after it",
                   landed - set_cycle, trim_change_cycles[$] - set_cycle);
        if (trim_change_cycles.size() != changes + 1 || trim_change_values[$] != value) begin
          fail($sformatf("commit landing %0d clocks from a frame start: trim did not change once to %04h",
                         landed - set_cycle, value));
        end else if (landed < set_cycle && trim_change_cycles[$] > last_strobe + frame_period + 20) begin
          fail($sformatf("commit %0d clocks before a frame start waited for the next one", set_cycle - landed));
        end else if (landed >= set_cycle && trim_change_cycles[$] < last_strobe + 2 * frame_period - 20) begin
          fail($sformatf("commit %0d clocks after a frame start applied at it", landed - set_cycle));
        end
        timing_in_force.pll_trim = int'(value);
      end

      // Shadow write against the frame start that applies a commit
      offsets = '{-1, 0, 1};
      foreach (offsets[i]) begin
        do
          wait_frame_start();
        while (!lands_on_edge(frame_strobe_cycles[$] + frame_period + set_offset + offsets[i]));
        wait_clocks(100);
        value_a = 16'h2000 + 16'(i);
        value_b = 16'h3000 + 16'(i);
        reg_write(REG_PLL_TRIM, 32'(value_a));
        reg_write(REG_CTRL, ctrl_value | CTRL_COMMIT);
        commit_pending = 0;
        strobes = frame_strobe_cycles.size();
        last_strobe = frame_strobe_cycles[$];
        set_cycle = last_strobe + frame_period + set_offset;
        write_at(REG_PLL_TRIM, 32'(value_b), set_cycle + offsets[i], landed);
        wait_strobes(strobes + 1);
        value = bus.sts_pll_trim;
        if (verbose)
          $display("NOTE: shadow write landed %0d clocks from a frame start, %04h in force", landed - set_cycle, value);
        if (landed < set_cycle && value != value_b)
          fail($sformatf("shadow write %0d clocks before the frame start: %04h in force", set_cycle - landed, value));
        if (landed >= set_cycle && value != value_a)
          fail($sformatf("shadow write %0d clocks after the frame start: %04h in force", landed - set_cycle, value));
        wait_strobes(strobes + 2);
        if (bus.sts_pll_trim != value)
          fail("trim changed at a frame start with no commit");
        timing_in_force.pll_trim = int'(value);
      end
      reg_check(REG_STATUS, 32'd0, 32'h0000_0004, "STATUS.COMMIT_PENDING");

      // FRAME_COUNT read as it changes
      offsets = '{-2, 0, 2};
      foreach (offsets[i]) begin
        wait_frame_start();
        wait_clocks(100);
        last_strobe = frame_strobe_cycles[$];
        set_cycle = last_strobe + frame_period + set_offset;
        wait_until_cycle(set_cycle + offsets[i] - write_latency - 1);
        count_before = frames_started;
        axi.request_read(REG_FRAME_COUNT, accepted);
        axi.await_read_response(data, response, answered);
        wait_clocks(10);
        if (!answered || response != RESP_OKAY)
          fail("FRAME_COUNT read failed");
        else if (data != 32'(count_before) && data != 32'(count_before + 1))
          fail($sformatf("FRAME_COUNT read near a frame start gave %0d, the count was %0d", data, count_before));
        else if (data == 32'(count_before + 1) && frames_started == count_before)
          fail("FRAME_COUNT moved before its frame start");
      end
      trim_check_enabled = 1;
    endtask

    //--------------------------------------------------------------------------
    // Review cases

    function automatic string shown_text(shown_line_t shown);
      if (shown.outcome == SHOWN_SOURCE)
        return "as sent";
      if (shown.outcome == SHOWN_BLANK)
        return "blank";
      if (shown.source_line >= 0 && shown.frame_offset != 0)
        return $sformatf("as line %0d of the source frame %s", shown.source_line, (shown.frame_offset < 0) ? "before" : "after");
      if (shown.source_line >= 0)
        return $sformatf("as source line %0d", shown.source_line);
      return $sformatf("with %0d even and %0d odd pixels wrong", shown.even_wrong, shown.odd_wrong);
    endfunction

    // Every line of some source frames shown as sent on every port, but one
    // line of one port
    function automatic void check_frames_shown(int first, int last, int spared_segment, int spared_frame,
                                               int spared_line, string cause);
      int key;
      for (int s = 0; s < SEGMENTS; s++)
        for (int frame = first; frame <= last; frame++)
          for (int line = 0; line < source_vactive; line++) begin
            key = line_key(frame, line);
            if (s == spared_segment && frame == spared_frame && line == spared_line)
              continue;
            if (!shown_lines[s].exists(key))
              fail($sformatf("port %0d line %0d of source frame %0d not shown %s: one damaged line must stay one damaged line",
                             s, line, frame, cause));
            else if (shown_lines[s][key].outcome != SHOWN_SOURCE)
              fail($sformatf("port %0d line %0d of source frame %0d shown %s %s: one damaged line must stay one damaged line",
                             s, line, frame, shown_text(shown_lines[s][key]), cause));
          end
    endfunction

    // The crossing run's sources at the capped LOCK_DELAY, with the BE of
    // line 3 of a frame lost in the lagging segment 0
    task automatic run_review_skipped_line();
      int lock_delay;
      if (!$value$plusargs("lock_delay=%d", lock_delay))
        lock_delay = 12;
      crossing_sources(0);
      bring_up(8, 9, 2600);
      reg_write(REG_LOCK_DELAY, lock_delay);
      commit_timing();
      wait_locked_frames(1);
      lose_lagging_line();
    endtask

    // Line 3 of the next frame lost in segment 0, the lagging one, by its BE.
    // Every other line of that frame and the next must be shown as sent.
    task automatic lose_lagging_line();
      int frame;
      logic [31:0] data;
      wait_line(1);
      frame = source_frame_at(0, $realtime) + 1;
      if (!$test$plusargs("trigger_off"))
        inject(0, frame, VBLANK_LINES + 3, BE_POSITION, 0, INJECT_CODE_ERROR);
      while (source_frame_at(0, $realtime) <= frame + 1)
        wait_line_start();
      wait_line(3);
      reg_read(REG_OVERFLOW_COUNT, data);
      if (data != 32'd0)
        fail($sformatf("OVERFLOW_COUNT %08h after one line lost in segment 0: one damaged line must stay one damaged line",
                       data));
      check_frames_shown(frame, frame + 1, 0, frame, 3, "after one line lost in segment 0");
    endtask

    // Link A released from reset between the SRs of its lanes, lane 1 16
    // symbols early, so that only lane 0's descrambler takes the SR. The next
    // frame carries none.
    task automatic run_review_lane1_sr();
      default_sources(3);
      lane1_skew[0] = -16;
      lane1_skew[1] = -16;
      bring_up(3, 4, 2600);
      wait_locked_frames(1);
      release_between_srs();
    endtask

    task automatic release_between_srs();
      real offset;
      real sync_ns;
      real release_ns;
      real end_ns;
      real next_sync_ns;
      int frame;
      int checked [2];
      logic [31:0] counts;
      bit counted;

      // With the release after lane 0's SR neither lane takes it
      if (!$value$plusargs("release_offset=%f", offset))
        offset = $test$plusargs("trigger_off") ? 15.0 : -15.0;
      frame = source_frame_at(0, $realtime) + 1;
      if (line_start_ns(0, frame - 1, -1) + 0.5 * line_period_ns < $realtime + 100.0)
        frame++;
      sync_ns = line_start_ns(0, frame, -VBLANK_LINES);

      // The next frame starts with BS, and its blanking BSs come 1 to 3
      // symbols late. Lane 0's VB-IDs then take every place in the word while
      // lane 1 is out of step.
      for (int s = 0; s < 2; s++) begin
        inject(s, frame + 1, 0, -1, 0, INJECT_NO_SR);
        for (int line = 0; line < VBLANK_LINES; line++)
          inject(s, frame + 1, line, line + 1, 0, INJECT_LATE_BS);
      end

      // Reset from the middle of the last blanking line of the frame before,
      // after its blanking VB-ID, with lane 1 moved 16 symbols early while it
      // lasts. The parser must forget that VB-ID.
      #(line_start_ns(0, frame - 1, -1) + 0.5 * line_period_ns - $realtime);
      set_link_reset(0, 0);
      lane1_skew[0] = -16;
      lane1_skew[1] = -16;
      release_ns = sync_ns + offset;
      #(release_ns - $realtime);
      set_link_reset(0, 1);
      wait_clocks(20);
      if (scrambler_reset_log[0].exists(frame))
        $display("NOTE: link A released at %0.1f ns, lane 0 of segment 0 took the SR of source frame %0d at %0.1f ns",
                 release_ns, frame, scrambler_reset_log[0][frame].lane0_time_ns);

      // Every line shown on link A's ports from now on blank or as sent. The
      // panel gives up the source meanwhile, so a line that segment 0
      // delivers before the next SR shows in COUNTS and not at the scanout.
      // Segment 1's lane 1 may take the SR, and then its lines are whole.
      for (int s = 0; s < 2; s++)
        if (!shown_lines[s].last(checked[s]))
          checked[s] = -1;
      reg_read(REG_SEGMENT_STATUS + 12'(4 * STATUS_COUNTS), counts);
      next_sync_ns = line_start_ns(0, frame + 2, -VBLANK_LINES);
      end_ns = line_start_ns(0, frame + 2, 0);
      counted = 0;
      while ($realtime < end_ns) begin
        wait_clocks(10);
        for (int s = 0; s < 2; s++)
          check_lines_since(s, checked[s]);
        if (!counted && $realtime >= next_sync_ns) begin
          reg_check(REG_SEGMENT_STATUS + 12'(4 * STATUS_COUNTS), counts, 32'hFFFF_FFFF,
                    "segment 0 COUNTS from the release of link A to the next SR");
          counted = 1;
        end
      end
    endtask

    function automatic void check_lines_since(int segment, ref int checked);
      int key;
      string rule;
      rule = "after a lane reset no line may be delivered until the descramblers are in step with the source";
      key = checked;
      if (!shown_lines[segment].next(key))
        return;
      do begin
        if (shown_lines[segment][key].outcome == SHOWN_OTHER)
          fail($sformatf("port %0d line %0d of source frame %0d shown %s: %s", segment, key % 4096, key / 4096,
                         shown_text(shown_lines[segment][key]), rule));
        checked = key;
      end while (shown_lines[segment].next(key));
    endfunction

    // A false BS in the active region of line 2 of a frame in segment 0
    task automatic run_review_false_bs();
      int position;
      if (!$value$plusargs("position=%d", position))
        position = 1000;
      default_sources(8);
      false_bs_case(position);
    endtask

    // The same, 4 lane clocks before the line's next BS
    task automatic run_review_late_false_bs();
      int clocks;
      if (!$value$plusargs("clocks_early=%d", clocks))
        clocks = 4;
      default_sources(8);
      false_bs_case(int'(line_period_ns / symbol_period_ns(0)) - 4 * clocks);
    endtask

    task automatic false_bs_case(int position);
      int frame;
      bring_up(8, 9, 2600);
      wait_locked_frames(1);
      $display("NOTE: false BS at symbol %0d of line 2, %0.2f lane clocks before the next BS", position,
               (line_period_ns / symbol_period_ns(0) - real'(position)) / 4.0);

      // False BS
      wait_line(0);
      frame = source_frame_at(0, $realtime) + 1;
      if (!$test$plusargs("trigger_off"))
        inject(0, frame, VBLANK_LINES + 2, position, 0, INJECT_FALSE_BS);
      while (source_frame_at(0, $realtime) <= frame + 1)
        wait_line_start();
      wait_line(2);

      // One damaged line stays one damaged line
      check_frames_shown(frame, frame, 0, frame, 2, "after a false BS in line 2 of segment 0");
    endtask

    // A code error on lane 0 of segment 0 turns the VB-ID of the last
    // blanking line before line 0 into an active one, since an errored
    // symbol is taken as 0x00. No active line may be lost for it.
    task automatic run_review_vbid_code_error();
      int frame;
      int vline;
      if (!$value$plusargs("vline=%d", vline))
        vline = VBLANK_LINES - 1;
      default_sources(8);
      bring_up(8, 9, 2600);
      wait_locked_frames(1);

      wait_line(1);
      frame = source_frame_at(0, $realtime) + 1;
      if (!$test$plusargs("trigger_off"))
        inject(0, frame, vline, 1, 0, INJECT_CODE_ERROR);
      while (source_frame_at(0, $realtime) <= frame + 1)
        wait_line_start();
      wait_line(2);
      if (code_errors_sent[0][0] != ($test$plusargs("trigger_off") ? 0 : 1))
        fail($sformatf("the source sent %0d code errors on lane 0 of segment 0", code_errors_sent[0][0]));

      // Every line of that frame and the next as sent
      check_frames_shown(frame, frame + 1, -1, -1, -1,
                         $sformatf("after a code error in the VB-ID of blanking line %0d of segment 0", vline));
    endtask

    //--------------------------------------------------------------------------
    // Defect runs

    // A locked line start may move by this much from one source line period
    // after the one before. Whole and lost lines differ by a few clocks,
    // while a line waited for at a later header or mark costs a whole period.
    localparam int LINE_TIME_SLACK = 20;

    // Line starts of some source frames at their source times: one line
    // period apart in a frame, and the vertical blanking plus one between frames
    function automatic void check_line_times(int first, int last, string cause);
      longint previous;
      longint start;
      real expected;
      int periods;
      int key;
      bit have_previous;
      have_previous = 0;
      previous = 0;
      periods = 1;
      for (int frame = first; frame <= last; frame++)
        for (int line = 0; line < source_vactive; line++) begin
          key = line_key(frame, line);
          if (!shown_lines[0].exists(key)) begin
            have_previous = 0;
            continue;
          end
          start = shown_lines[0][key].start_cycle;
          periods = (line == 0) ? source_vblank + 1 : 1;
          expected = real'(periods) * line_period_ns / core_period_ns;
          if (have_previous && (real'(start - previous) > expected + LINE_TIME_SLACK
                                || real'(start - previous) < expected - LINE_TIME_SLACK))
            fail($sformatf("line %0d of source frame %0d started %0d clocks after the line before, the source takes %0.1f %s: the panel must keep its line times",
                           line, frame, start - previous, expected, cause));
          previous = start;
          have_previous = 1;
        end
    endfunction

    task automatic check_no_overflow(string cause);
      logic [31:0] data;
      reg_read(REG_OVERFLOW_COUNT, data);
      if (data != 32'd0)
        fail($sformatf("OVERFLOW_COUNT %08h %s", data, cause));
    endtask

    // Wait until the panel has shown every line of a source frame
    task automatic wait_frame_shown(int frame);
      int waited;
      waited = 0;
      while (!shown_lines[0].exists(line_key(frame, source_vactive - 1))
             && !(current_source_frame > frame && current_mode == MODE_LOCKED && current_line > 0)) begin
        wait_line_start();
        waited++;
        if (waited > 4 * vtotal()) begin
          fail($sformatf("source frame %0d never shown to its last line", frame));
          return;
        end
      end
      wait_clocks(LINE_START_LATENCY + PAIRS_PER_LINE + 10);
    endtask

    //--------------------------------------------------------------------------
    // Acquisition after free-run and after a line time-out, with the free-run
    // frame ending just as the latest segment's line 0 completes

    // Latest time at which the last data symbol of line 0 of a source frame
    // reaches the pins, from a frame already sent. Wander is off in this run,
    // so the sources repeat exactly from frame to frame.
    function automatic real line0_end_ns(int frame);
      int known;
      real latest;
      known = 1000000;
      for (int s = 0; s < SEGMENTS; s++)
        if (newest_frame_started(s, $realtime) < known)
          known = newest_frame_started(s, $realtime);
      latest = 0.0;
      for (int s = 0; s < SEGMENTS; s++)
        if (line_log[s][line_key(known, 0)].end_time > latest)
          latest = line_log[s][line_key(known, 0)].end_time;
      return latest + real'((frame - known) * vtotal()) * line_period_ns;
    endfunction

    // Clocks from a line 0's last data symbol at the pins to the rising edge of a cycle
    function automatic real clocks_after_line0(longint cycle, int frame);
      return ((real'(cycle) + 0.5) * core_period_ns - line0_end_ns(frame)) / core_period_ns;
    endfunction

    // The first acquired frame and the one after it as sent on every port
    task automatic check_acquired(string cause);
      int frame;
      wait_mode_decided();
      if (current_mode != MODE_LOCKED) begin
        fail($sformatf("the panel did not acquire the source %s", cause));
        return;
      end
      frame = current_source_frame;
      wait_frame_shown(frame + 1);
      for (int s = 0; s < SEGMENTS; s++)
        for (int f = frame; f <= frame + 1; f++)
          for (int line = 0; line < source_vactive; line++)
            if (!shown_lines[s].exists(line_key(f, line)))
              fail($sformatf("port %0d line %0d of source frame %0d not shown %s", s, line, f, cause));
            else if (shown_lines[s][line_key(f, line)].outcome != SHOWN_SOURCE)
              fail($sformatf("port %0d line %0d of source frame %0d shown %s %s: every port must show line 0 of one frame",
                             s, line, f, shown_text(shown_lines[s][line_key(f, line)]), cause));
      check_line_times(frame, frame + 1, cause);
      check_no_overflow($sformatf("%s: a stale line must never hide a later one", cause));
    endtask

    // CTRL.FREERUN set in a locked frame, the next free-run frame timed to end
    // the given number of clocks after the latest line 0 reaches the pins, and
    // FREERUN cleared in that frame
    task automatic acquire_after_freerun(real offset);
      longint last_line;
      longint frame_start;
      longint frame_end;
      longint length;
      int frame;
      int lines;
      int period;
      string cause;
      wait_line(0);
      reg_write(REG_CTRL, ctrl_value | CTRL_FREERUN);
      wait_line(source_vactive - 1);
      last_line = line_strobe_cycles[$];
      frame_start = last_line + longint'(1 + timing_in_force.fr_frame_lines - timing_in_force.vactive)
                                * effective_line_period(timing_in_force.fr_line_period);

      // Frame end nearest the offset, for a frame length that some line count
      // from 3 to 8 divides into periods of 490 or more
      lines = 0;
      frame = source_frame_at(0, $realtime);
      while (lines == 0) begin
        frame++;
        frame_end = longint'($floor((line0_end_ns(frame) / core_period_ns) - 0.5 + offset + 0.5));
        length = frame_end - frame_start;
        for (int count = 3; count <= 8 && lines == 0; count++)
          if (length % count == 0 && length / count >= 490 && length / count < 4096) begin
            lines = count;
            period = int'(length / count);
          end
      end
      reg_write(REG_FR_FRAME_LINES, lines);
      reg_write(REG_FR_LINE_PERIOD, period);
      reg_write(REG_CTRL, ctrl_value | CTRL_COMMIT);
      wait_frame_start();
      if (frame_strobe_cycles[$] != frame_start)
        fail($sformatf("free-run frame started at cycle %0d, the bench expected %0d", frame_strobe_cycles[$], frame_start));
      reg_write(REG_CTRL, ctrl_value & ~CTRL_FREERUN);
      cause = $sformatf("after free-run ending %0.2f clocks after line 0 of source frame %0d reached the pins",
                        clocks_after_line0(frame_end, frame), frame);
      $display("NOTE: free-run frame of %0d lines of %0d clocks ends at cycle %0d, %0.2f clocks after line 0 of source frame %0d",
               lines, period, frame_end, clocks_after_line0(frame_end, frame), frame);
      if ((clocks_after_line0(frame_end, frame) < 16.0 || clocks_after_line0(frame_end, frame) > 19.0)
          && !$test$plusargs("trigger_off"))
        fail("the bench missed the 16 to 19 clocks of the case");
      wait_frame_start(2 * length + 8000);
      check_acquired(cause);
    endtask

    // One segment's source silent for line 1 of a frame and the blanking line
    // after it, so that the panel times out waiting for line 1. LINE_TIMEOUT
    // 700 comes before the next header (about 1,000 clocks) and still covers
    // a frame's blanking. The segment loses lock and locks again within the
    // free-run blanking of two periods after the time-out, which ends the
    // given number of clocks after line 0 of the frame two on reaches the pins.
    task automatic acquire_after_timeout(int segment, real offset);
      longint frame_clocks;
      longint line0;
      longint timeout_cycle;
      longint frame_end;
      int frame;
      int period;
      int timeouts_before;
      string cause;
      wait_line(0);
      wait_mode_decided();
      frame = current_source_frame + 1;
      frame_clocks = longint'(real'(vtotal()) * line_period_ns / core_period_ns + 0.5);
      line0 = line_strobe_cycles[$] + frame_clocks;
      timeout_cycle = line0 + 700;
      period = int'($floor((line0_end_ns(frame + 2) / core_period_ns - 0.5 + offset - real'(timeout_cycle)) / 2.0 + 0.5));
      frame_end = timeout_cycle + 2 * longint'(period);
      if (period < 490)
        fail($sformatf("the bench chose a free-run line period of %0d clocks", period));
      reg_write(REG_LINE_TIMEOUT, 700);
      reg_write(REG_FR_FRAME_LINES, 3);
      reg_write(REG_FR_LINE_PERIOD, period);
      reg_write(REG_CTRL, ctrl_value | CTRL_COMMIT);
      timeouts_before = timeouts_seen;
      #(line_start_ns(segment, frame, 1) - 100.0 - $realtime);
      source_stop_ns[segment] = $realtime;
      wait_frame_start();
      #(line_start_ns(segment, frame + 1, 0) - 100.0 - $realtime);
      source_stop_ns[segment] = 0.0;
      if (frame_strobe_cycles[$] != line0)
        $display("NOTE: line 0 of source frame %0d started at cycle %0d, the bench expected %0d", frame,
                 frame_strobe_cycles[$], line0);
      frame_end += frame_strobe_cycles[$] - line0;
      cause = $sformatf("after a line time-out and free-run blanking ending %0.2f clocks after line 0 of source frame %0d reached the pins",
                        clocks_after_line0(frame_end, frame + 2), frame + 2);
      $display("NOTE: time-out at cycle %0d, free-run blanking of 2 periods of %0d clocks ends at cycle %0d, %0.2f clocks after line 0 of source frame %0d",
               frame_strobe_cycles[$] + 700, period, frame_end, clocks_after_line0(frame_end, frame + 2), frame + 2);
      if ((clocks_after_line0(frame_end, frame + 2) < 16.0 || clocks_after_line0(frame_end, frame + 2) > 19.0)
          && !$test$plusargs("trigger_off"))
        fail("the bench missed the 16 to 19 clocks of the case");
      wait_frame_start(20000);
      if (timeouts_seen != timeouts_before + 1)
        fail("no line time-out on the silent line");
      check_acquired(cause);
      reg_write(REG_LINE_TIMEOUT, 4000);
      reg_write(REG_CTRL, ctrl_value | CTRL_COMMIT);
    endtask

    // With trigger_off every acquisition comes 25 clocks later, after the
    // latest line 0 has completed in the top
    task automatic run_fix_acquisition_stale_line0();
      real leads [SEGMENTS];
      real later;
      later = $test$plusargs("trigger_off") ? 25.0 : 0.0;
      default_sources(2);
      source_vblank = 1;
      leads = '{0.0, 30.0, 60.0, 15.0};
      for (int s = 0; s < SEGMENTS; s++) begin
        lane1_wander_ns[s] = 0.0;
        segment_lead_ns[s] = leads[s] * core_period_ns;
      end
      bring_up(2, 3, 4000);
      wait_locked_frames(1);
      acquire_after_timeout(2, 17.5 + later);
      wait_locked_frames(locked_frames + 2);
      acquire_after_freerun(16.5 + later);
      wait_locked_frames(locked_frames + 2);
      acquire_after_freerun(17.5 + later);
      wait_locked_frames(locked_frames + 2);
      acquire_after_freerun(18.5 + later);
    endtask

    //--------------------------------------------------------------------------
    // The BS of active line 2 lost on one lane of one segment: lane 0 and lane
    // 1 by a code error in segments 0 and 1, by a data symbol in segments 2
    // and 3, two frames apart. At most that line is lost.

    task automatic run_fix_lane_bs_lost();
      int first;
      int frame;
      string cause;
      default_sources(8);
      msa_vline = 1;
      bring_up(8, 11, 4000);
      wait_locked_frames(1);
      wait_line(1);
      first = source_frame_at(0, $realtime) + 1;
      for (int s = 0; s < SEGMENTS; s++) begin
        frame = first + 2 * s;
        if (!$test$plusargs("trigger_off"))
          inject(s, frame, source_vblank + 2, 0, s % 2, (s < 2) ? INJECT_CODE_ERROR : INJECT_DATA_SYMBOL);
        either_lines[s][line_key(frame, 2)] = 1;
      end
      for (int s = 0; s < SEGMENTS; s++) begin
        frame = first + 2 * s;
        cause = $sformatf("after the BS of line 2 was replaced by %s on lane %0d of segment %0d",
                          (s < 2) ? "a code error" : "a data symbol", s % 2, s);
        wait_frame_shown(frame + 1);
        check_frames_shown(frame, frame + 1, s, frame, 2, cause);
        check_line_times(frame - 1, frame + 1, cause);
        check_no_overflow(cause);
        $display("NOTE: %s, line 2 shown %s, sts_locked %04b", cause,
                 shown_lines[s].exists(line_key(frame, 2)) ? shown_text(shown_lines[s][line_key(frame, 2)]) : "not at all",
                 bus.sts_locked);
      end
      if (code_errors_sent[0][0] + code_errors_sent[1][1] != ($test$plusargs("trigger_off") ? 0 : 2))
        fail("the sources did not send the two code errors");
    endtask

    //--------------------------------------------------------------------------
    // The BS of the last blanking line before line 0 lost on both lanes of one
    // segment: by a code error in segment 1, by a data symbol in segment 2,
    // and 3 lane clocks late in segment 3, two frames apart. The frame after
    // it must be shown whole.

    task automatic run_fix_last_blank_bs_lost();
      int first;
      int frame;
      int late;
      string causes [SEGMENTS];
      default_sources(8);
      msa_vline = 1;
      if (!$value$plusargs("late_symbols=%d", late))
        late = 12;
      bring_up(8, 11, 4000);
      wait_locked_frames(1);
      wait_line(1);
      first = source_frame_at(0, $realtime) + 1;
      if (!$test$plusargs("trigger_off")) begin
        for (int lane = 0; lane < 2; lane++) begin
          inject(1, first, source_vblank - 1, 0, lane, INJECT_CODE_ERROR);
          inject(2, first + 2, source_vblank - 1, 0, lane, INJECT_DATA_SYMBOL);
        end
        inject(3, first + 4, source_vblank - 1, late, 0, INJECT_LATE_BS);
      end
      causes[1] = "after a code error in the BS of the last blanking line on both lanes of segment 1";
      causes[2] = "after a data symbol in the BS of the last blanking line on both lanes of segment 2";
      causes[3] = $sformatf("after the BS of the last blanking line came %0.2f lane clocks late in segment 3",
                            real'(late) / 4.0);
      for (int s = 1; s < SEGMENTS; s++) begin
        frame = first + 2 * (s - 1);
        wait_frame_shown(frame);
        check_frames_shown(frame, frame, -1, -1, -1, causes[s]);
        check_line_times(frame - 1, frame, causes[s]);
        check_no_overflow(causes[s]);
      end
      if (code_errors_sent[1][0] + code_errors_sent[1][1] != ($test$plusargs("trigger_off") ? 0 : 2))
        fail("the source of segment 1 did not send its two code errors");
    endtask

    //--------------------------------------------------------------------------
    // A segment disabled in line 1 or 2 of a frame, cutting that line after
    // its header, and enabled again in the next frame 42 to 48 clocks after
    // its line 3's BS reaches the pins. Line 3's header reaches the top about
    // 25 clocks after that BS, so line 3 is shown blank and every later line
    // as sent.

    task automatic disable_and_enable(int segment, int cut_line, int enable_clocks);
      logic [31:0] bit_mask;
      int frame;
      real bs_ns;
      real enabled_ns;
      string cause;
      bit_mask = 32'h10 << segment;
      wait_line(0);
      frame = source_frame_at(segment, $realtime) + 1;
      #(line_start_ns(segment, frame, cut_line) + 250.0 * core_period_ns - $realtime);
      reg_write(REG_CTRL, ctrl_value & ~bit_mask);

      // The write is answered about 25 clocks after it starts
      bs_ns = line_start_ns(segment, frame + 1, 3);
      #(bs_ns + real'(enable_clocks - 25) * core_period_ns - $realtime);
      reg_write(REG_CTRL, ctrl_value | bit_mask);
      enabled_ns = enable_change_ns[segment][$];
      line_log[segment][line_key(frame + 1, 3)].damaged = 1;
      cause = $sformatf("after segment %0d was disabled in line %0d and enabled %0.1f clocks after the BS of line 3",
                        segment, cut_line, (enabled_ns - bs_ns) / core_period_ns);
      $display("NOTE: %s, line 2 started %0.1f clocks after that BS", cause,
               (real'(line_strobe_cycles[$]) + 0.5 - bs_ns / core_period_ns));
      if (enabled_ns < bs_ns + 10.0 * core_period_ns || enabled_ns > bs_ns + 50.0 * core_period_ns)
        fail("the bench missed the 10 to 50 clocks of the case");
      if (current_line != 2)
        fail($sformatf("panel line %0d under way at the enable, the case needs line 2", current_line));

      wait_frame_shown(frame + 2);
      for (int line = 0; line < source_vactive; line++)
        if (!shown_lines[segment].exists(line_key(frame + 1, line)))
          fail($sformatf("port %0d line %0d of source frame %0d not shown %s", segment, line, frame + 1, cause));
        else if (line <= 3 && shown_lines[segment][line_key(frame + 1, line)].outcome != SHOWN_BLANK)
          fail($sformatf("port %0d line %0d of source frame %0d shown %s %s: a line whose header came before the enable is blank",
                         segment, line, frame + 1, shown_text(shown_lines[segment][line_key(frame + 1, line)]), cause));
        else if (line > 3 && shown_lines[segment][line_key(frame + 1, line)].outcome != SHOWN_SOURCE)
          fail($sformatf("port %0d line %0d of source frame %0d shown %s %s: a line whose header came after the enable must be shown",
                         segment, line, frame + 1, shown_text(shown_lines[segment][line_key(frame + 1, line)]), cause));
      check_frames_shown(frame + 2, frame + 2, -1, -1, -1, cause);
      check_line_times(frame, frame + 2, cause);
      check_no_overflow(cause);
    endtask

    // Segment 2 lags the others by 12 clocks. In step, the others' line 3
    // completes a few clocks after segment 2's line 4 header arrives, so
    // the panel's line 3 cannot start before that header, and trigger_off
    // runs the segments in step.
    task automatic run_fix_mid_frame_enable();
      default_sources(5);
      source_vblank = 2;
      msa_vline = 1;
      if (!$test$plusargs("trigger_off"))
        segment_lead_ns[2] = -12.0 * core_period_ns;
      bring_up(5, 7, 4000);
      wait_locked_frames(1);
      disable_and_enable(2, 1, 42);
      disable_and_enable(2, 2, 45);
      disable_and_enable(2, 1, 48);
    endtask

    //--------------------------------------------------------------------------
    // Lost lines in the crossing set-up

    // Lines that a test loses in segments whose source does not mark them,
    // since all their bytes go out, and the panel line starts it saw
    bit lost_lines [SEGMENTS][int];
    real panel_start_ns [int];

    task automatic crossing_locked(int lock_delay, real line_clocks = 0.0);
      crossing_sources(0);
      if (line_clocks > 0.0)
        line_period_ns = line_clocks * core_period_ns;
      bring_up(8, 9, 2600);
      reg_write(REG_LOCK_DELAY, lock_delay);
      commit_timing();
      wait_locked_frames(1);
    endtask

    task automatic lose_line(int segment, int frame, int line, int position);
      if ($test$plusargs("trigger_off"))
        return;
      for (int lane = 0; lane < 2; lane++)
        inject(segment, frame, VBLANK_LINES + line, position, lane, INJECT_CODE_ERROR);
      lost_lines[segment][line_key(frame, line)] = 1;
    endtask

    // Follow the panel until line 3 of the frame after the last one, marking
    // the lost lines in the source's log once it has opened them. A line
    // starts some 500 clocks after its record opens, and the monitor judges
    // it 487 clocks after its start. Line 0's frame is known 100 clocks in.
    task automatic follow_frames(int last, int interval_limit = 0);
      int line;
      int key;
      real start_ns;
      longint interval;
      while (source_frame_at(0, $realtime) <= last || current_line != 3) begin
        wait_line_start();
        start_ns = last_line_start_ns;
        line = current_line;
        interval = line_strobe_cycles[$] - line_strobe_cycles[line_strobe_cycles.size() - 2];
        for (int s = 0; s < SEGMENTS; s++)
          if (lost_lines[s].first(key))
            do
              if (line_log[s].exists(key))
                line_log[s][key].damaged = 1;
            while (lost_lines[s].next(key));
        wait_clocks(110);
        key = line_key(current_source_frame, line);
        panel_start_ns[key] = start_ns;
        if (interval_limit > 0 && current_mode == MODE_LOCKED && line > 0 && interval > interval_limit)
          fail($sformatf("line %0d of source frame %0d started %0d clocks after the line before, more than %0d",
                         line, current_source_frame, interval, interval_limit));
      end
    endtask

    // Every line of the frames shown as sent on every port, but the lost ones
    function automatic void check_lost_run(int first, int last, string cause);
      int key;
      for (int s = 0; s < SEGMENTS; s++)
        for (int frame = first; frame <= last; frame++)
          for (int line = 0; line < source_vactive; line++) begin
            key = line_key(frame, line);
            if (lost_lines[s].exists(key))
              continue;
            if (!shown_lines[s].exists(key))
              fail($sformatf("port %0d line %0d of source frame %0d not shown %s: one damaged line must stay one damaged line",
                             s, line, frame, cause));
            else if (shown_lines[s][key].outcome != SHOWN_SOURCE)
              fail($sformatf("port %0d line %0d of source frame %0d shown %s %s: one damaged line must stay one damaged line",
                             s, line, frame, shown_text(shown_lines[s][key]), cause));
          end
    endfunction

    // Line 0 of four frames lost in the lagging segment 0 by a code error on
    // its VB-ID on both lanes, at LOCK_DELAY 12 unless given. The sources
    // turn the frame parity over at the first active line, so the blanking
    // before a lost line 0 carries the parity of the frame before.
    task automatic run_fix_line0_vbid();
      int lock_delay;
      int frame;
      if (!$value$plusargs("lock_delay=%d", lock_delay))
        lock_delay = 12;
      parity_at_active = 1;
      crossing_locked(lock_delay);
      wait_line(1);
      frame = source_frame_at(0, $realtime) + 1;
      for (int f = frame; f < frame + 4; f++)
        lose_line(0, f, 0, 1);
      follow_frames(frame + 3);
      check_no_overflow("after line 0 lost by its VB-ID in segment 0");
      check_lost_run(frame, frame + 3, "after line 0 lost by its VB-ID in segment 0");
      check_lost_timing(frame, frame + 3);
    endtask

    // Lines other than line 0 lost in segment 0 by a code error on their BE
    // or VB-ID on both lanes, at LOCK_DELAY 12 unless given
    task automatic run_fix_lost_lines();
      int lock_delay;
      int frame;
      if (!$value$plusargs("lock_delay=%d", lock_delay))
        lock_delay = 12;
      crossing_locked(lock_delay, 500.5);
      wait_line(1);
      frame = source_frame_at(0, $realtime) + 1;
      for (int f = 0; f < 4; f++)
        for (int line = 1 + f % 3; line < source_vactive; line += 3)
          lose_line(0, frame + f, line, (f % 2 == 0) ? BE_POSITION : 1);
      follow_frames(frame + 3);
      check_no_overflow("after lines lost in segment 0");
      check_lost_run(frame, frame + 3, "after lines lost in segment 0");
      check_lost_timing(frame, frame + 3);
    endtask

    // The panel line of a line lost in segment 0 must start no later after
    // the time its last pair would have reached the pins than that of any
    // whole line, since a whole line's last pair can wait in the elastic
    // buffer and a lost line's end mark does not. One clock is allowed for
    // the phase at which an entry crosses into the core clock.
    function automatic void check_lost_timing(int first, int last);
      int key;
      real delay;
      real whole_earliest;
      real lost_latest;
      whole_earliest = 1.0e9;
      lost_latest = 0.0;
      for (int frame = first; frame <= last; frame++)
        for (int line = 0; line < source_vactive; line++) begin
          key = line_key(frame, line);
          if (!panel_start_ns.exists(key) || !line_log[0].exists(key)) begin
            fail($sformatf("no line start or source record of line %0d of source frame %0d", line, frame));
            continue;
          end
          delay = (panel_start_ns[key] - line_log[0][key].end_time) / core_period_ns;
          if (verbose)
            $display("NOTE: line %0d of source frame %0d%s starts %0.1f clocks after its last pair in segment 0", line,
                     frame, lost_lines[0].exists(key) ? ", lost," : "", delay);
          if (lost_lines[0].exists(key) && delay > lost_latest)
            lost_latest = delay;
          else if (!lost_lines[0].exists(key) && delay < whole_earliest)
            whole_earliest = delay;
        end
      $display("NOTE: line starts at least %0.1f clocks after the last pair of a whole line of segment 0, at most %0.1f after that of a lost one",
               whole_earliest, lost_latest);
      if (lost_latest > whole_earliest + 1.0)
        fail($sformatf("a lost line started %0.1f clocks after its last pair would have come, a whole one %0.1f",
                       lost_latest, whole_earliest));
    endfunction

    // The crossing set-up with a BS lost on both lanes of each segment in
    // about one line in four, never two in a row, by a code or disparity
    // error. Only active lines lose their BS here. Only the damaged lines may
    // be lost, and the panel must keep its line times.
    task automatic run_fix_spread_lost_bs();
      int frame;
      int previous;
      int period;
      int lost;
      logic [31:0] draw;
      crossing_locked(8);
      wait_line(1);
      frame = source_frame_at(0, $realtime) + 1;
      lost = 0;
      for (int s = 0; s < SEGMENTS; s++) begin
        previous = -2;
        for (int f = frame; f < frame + 4; f++)
          for (int line = 0; line < source_vactive; line++) begin
            period = (f - frame) * vtotal() + line;
            draw = mix32(32'(s * 4096 + period));
            if (draw[1:0] != 2'd0 || period == previous + 1 || $test$plusargs("trigger_off"))
              continue;
            for (int lane = 0; lane < 2; lane++)
              inject(s, f, VBLANK_LINES + line, 0, lane, draw[2] ? INJECT_DISPARITY_ERROR : INJECT_CODE_ERROR);
            lost_lines[s][line_key(f, line)] = 1;
            previous = period;
            lost++;
          end
      end
      $display("NOTE: %0d BS lost in four frames of four segments", lost);
      locked_watch_mask = 4'hF;
      locked_watch_value = 4'hF;
      follow_frames(frame + 3, 510);
      locked_watch_mask = 4'd0;
      check_no_overflow("after BS symbols lost under spread");
      check_lost_run(frame, frame + 3, "after BS symbols lost under spread");
    endtask

    //--------------------------------------------------------------------------
    // A segment disabled in line 1 of a frame and enabled again in the next
    // frame, in lines of 500 clocks, with the others leading segment 0. The
    // panel must not wait for the segment's next header so long that a
    // segment ahead runs out of RAMs, nor give up a line whose header comes
    // after the enable. With trigger_off the CTRL writes leave the segment
    // enabled.

    // Leads in core clocks
    task automatic lead_sources(int lead1, int lead2, int lead3);
      default_sources(6);
      source_vblank = 2;
      msa_vline = 1;
      line_period_ns = 500.0 * core_period_ns;
      segment_lead_ns[1] = real'(lead1) * core_period_ns;
      segment_lead_ns[2] = real'(lead2) * core_period_ns;
      segment_lead_ns[3] = real'(lead3) * core_period_ns;
    endtask

    task automatic lock_lead_sources();
      bring_up(6, 8, 4000);
      wait_locked_frames(1);
    endtask

    // Draws of the enable, and those whose port lost a line sent after it
    int reenable_draws;
    int reenable_losses;

    // The port is blank for the lines whose header reached the top before the
    // enable, about 25 clocks after their BS, and shows the rest. A line
    // whose header came within 30 clocks of the enable may be either.
    task automatic reenable_after_lead(int segment, int enable_clocks, string setting = "");
      logic [31:0] bit_mask;
      logic [31:0] overflows_before;
      logic [31:0] overflows_after;
      int frame;
      int key;
      int waiting_line;
      int first_after;
      int lost;
      bit slowest;
      real bs_ns;
      real enabled_ns;
      real header_ns;
      int errors_before;
      string delays;
      string outcomes;
      string cause;
      bit_mask = 32'h10 << segment;
      errors_before = error_count;
      reg_read(REG_OVERFLOW_COUNT, overflows_before);
      frame = source_frame_at(segment, $realtime);
      while (line_start_ns(segment, frame, 1) + 250.0 * core_period_ns < $realtime + 100.0 * core_period_ns)
        frame++;
      #(line_start_ns(segment, frame, 1) + 250.0 * core_period_ns - $realtime);
      reg_write(REG_CTRL, $test$plusargs("trigger_off") ? ctrl_value : (ctrl_value & ~bit_mask));

      // The write is answered about 19 clocks after it starts
      bs_ns = line_start_ns(segment, frame + 1, 2);
      #(bs_ns + real'(enable_clocks - 19) * core_period_ns - $realtime);
      reg_write(REG_CTRL, ctrl_value | bit_mask);
      enabled_ns = $realtime;
      waiting_line = (current_line + 1) % source_vactive;
      first_after = source_vactive;
      for (int line = 0; line < source_vactive && first_after == source_vactive; line++)
        if (line_start_ns(segment, frame + 1, line) + 25.0 * core_period_ns > enabled_ns + 30.0 * core_period_ns)
          first_after = line;
      if (!$test$plusargs("trigger_off"))
        for (int line = 0; line < source_vactive; line++) begin
          key = line_key(frame + 1, line);
          header_ns = line_start_ns(segment, frame + 1, line) + 25.0 * core_period_ns;
          if (header_ns > enabled_ns + 30.0 * core_period_ns)
            continue;
          if (header_ns > enabled_ns - 30.0 * core_period_ns)
            either_lines[segment][key] = 1;
          else if (line_log[segment].exists(key))
            line_log[segment][key].damaged = 1;
        end
      cause = $sformatf("after segment %0d was disabled in line 1 and enabled %0.1f clocks after the BS of its line 2, the panel waiting for line %0d%s",
                        segment, (enabled_ns - bs_ns) / core_period_ns, waiting_line, setting);

      // The next draw can then disable the segment in the frame after
      for (int waited = 0; !shown_lines[0].exists(line_key(frame + 2, source_vactive - 1)); waited += 10) begin
        if (waited > 4 * vtotal() * 500) begin
          fail($sformatf("source frame %0d never shown to its last line", frame + 2));
          break;
        end
        wait_clocks(10);
      end
      for (int s = 0; s < SEGMENTS; s++)
        for (int line = 0; line < source_vactive; line++) begin
          key = line_key(frame + 1, line);
          if (s == segment && either_lines[segment].exists(key))
            continue;
          if (!shown_lines[s].exists(key))
            fail($sformatf("port %0d line %0d of source frame %0d not shown %s", s, line, frame + 1, cause));
          else if (s == segment && line_log[segment][key].damaged && shown_lines[s][key].outcome != SHOWN_BLANK)
            fail($sformatf("port %0d line %0d of source frame %0d shown %s %s: its header came before the enable",
                           segment, line, frame + 1, shown_text(shown_lines[s][key]), cause));
          else if (!(s == segment && line_log[segment][key].damaged) && shown_lines[s][key].outcome != SHOWN_SOURCE)
            fail($sformatf("port %0d line %0d of source frame %0d shown %s %s: it must be shown as sent",
                           s, line, frame + 1, shown_text(shown_lines[s][key]), cause));
        end
      check_frames_shown(frame + 2, frame + 2, -1, -1, -1, cause);

      // While the slowest segment is disabled the panel follows the next one
      // and gains on it, so it falls back when that segment is enabled again
      slowest = 1;
      for (int s = 0; s < SEGMENTS; s++)
        if (segment_lead_ns[s] < segment_lead_ns[segment])
          slowest = 0;
      if (!slowest)
        check_line_times(frame, frame + 2, cause);
      reg_read(REG_OVERFLOW_COUNT, overflows_after);
      if (overflows_after != overflows_before)
        fail($sformatf("OVERFLOW_COUNT went from %08h to %08h %s", overflows_before, overflows_after, cause));

      // Line starts from segment 0's last pair at the pins
      delays = "";
      for (int line = 0; line < source_vactive; line++) begin
        key = line_key(frame + 1, line);
        if (shown_lines[0].exists(key) && line_log[0].exists(key))
          delays = {delays, $sformatf(" %0.1f", (shown_lines[0][key].start_ns - line_log[0][key].end_time)
                                                / core_period_ns)};
        else
          delays = {delays, " -"};
      end
      $display("NOTE: %s: %0d errors, OVERFLOW_COUNT %08h, lines 0 to %0d start%s clocks after the last pair of segment 0",
               cause, error_count - errors_before, overflows_after, source_vactive - 1, delays);

      // What the port showed, and the lines sent after the enable that it lost
      outcomes = "";
      lost = 0;
      for (int line = 0; line < source_vactive; line++) begin
        key = line_key(frame + 1, line);
        if (!shown_lines[segment].exists(key))
          outcomes = {outcomes, " none"};
        else if (shown_lines[segment][key].outcome == SHOWN_SOURCE)
          outcomes = {outcomes, " sent"};
        else if (shown_lines[segment][key].outcome == SHOWN_BLANK)
          outcomes = {outcomes, " blank"};
        else
          outcomes = {outcomes, " other"};
        if (line >= first_after && !either_lines[segment].exists(key)
            && (!shown_lines[segment].exists(key) || shown_lines[segment][key].outcome != SHOWN_SOURCE))
          lost++;
      end
      reenable_draws++;
      if (lost > 0)
        reenable_losses++;
      $display("NOTE: port %0d lines 0 to %0d of source frame %0d:%s, headers after the enable from line %0d, %0d of them lost",
               segment, source_vactive - 1, frame + 1, outcomes, first_after, lost);
    endtask

    task automatic run_fix_reenable_lead();
      int enable_clocks;
      if (!$value$plusargs("enable_clocks=%d", enable_clocks))
        enable_clocks = 263;
      lead_sources(655, 245, 855);
      lock_lead_sources();
      reenable_after_lead(2, enable_clocks);
    endtask

    // The enable at eight times across a line, clear of segment 2's headers
    task automatic run_fix_reenable_sweep();
      int offsets [8];
      offsets = '{70, 125, 180, 235, 290, 345, 400, 455};
      lead_sources(655, 245, 855);
      lock_lead_sources();
      foreach (offsets[i])
        reenable_after_lead(2, offsets[i]);
    endtask

    // Segment 0, the slowest, enabled again with its lane 1 16 symbols late,
    // segments 1 and 2 leading it by 165 and 385 clocks, and segment 3 by two
    // lines less a few clocks. Segment 3 then takes the header of the line two
    // past the awaited one a few clocks before segment 0, whose lane 1 is
    // late, takes the awaited line's header. That line must still be shown.
    task automatic boundary_sources(int short_clocks);
      lead_sources(165, 385, 1000 - short_clocks);
      lane1_skew[0] = 16;
      lock_lead_sources();
    endtask

    function automatic string boundary_setting(int short_clocks);
      return $sformatf(", segment 3 leading segment 0 by two lines less %0d clocks", short_clocks);
    endfunction

    task automatic run_fix_reenable_boundary();
      int enable_clocks;
      if (!$value$plusargs("enable_clocks=%d", enable_clocks))
        enable_clocks = 250;
      boundary_sources(2);
      reenable_after_lead(0, enable_clocks, boundary_setting(2));
    endtask

    // Four enable times at each of five leads, from 60 to 440 clocks after the
    // BS of line 2 in steps of 20 and clear of segment 0's headers. Each lead
    // needs its own start of the sources.
    task automatic run_fix_reenable_boundary_sweep();
      for (int short_clocks = 0; short_clocks <= 4; short_clocks++) begin
        if (short_clocks > 0)
          stop_sources();
        boundary_sources(short_clocks);
        for (int i = 0; i < 4; i++)
          reenable_after_lead(0, 60 + 100 * i + 20 * short_clocks, boundary_setting(short_clocks));
      end
      $display("NOTE: %0d of %0d draws lost a line sent after the enable", reenable_losses, reenable_draws);
    endtask

    //--------------------------------------------------------------------------
    // Test mode

    // Capture mode: test_mode high and scan_en low, every clock root on
    // scan_clk and the lanes driven on it too. The block must work as in
    // functional use, with its reset synchronizers bypassed.
    task automatic run_test_mode();
      int frame;
      longint expected;
      default_sources(3);
      link_a_only();
      for (int s = 0; s < SEGMENTS; s++) begin
        lane_period_ns[s] = core_period_ns;
        lane0_phase_ns[s] = 0.5 * core_period_ns;
        lane1_phase_ns[s] = 0.0;
        lane1_wander_ns[s] = 0.0;
      end
      line_period_ns = 519.0 * core_period_ns;
      axi.cfg_period_ns = core_period_ns;
      bring_up(3, 4, 2600);

      // At the reset values the first frame starts 3,004 clocks after the
      // release, two of them in the core reset's synchronizer, which test
      // mode bypasses
      expected = 3004 - 2;
      if (first_frame_cycles != expected)
        fail($sformatf("first frame start %0d clocks after the core reset in test mode, expected %0d",
                       first_frame_cycles, expected));

      // Source frames through the segments, as in locked traffic
      wait_locked_frames(1);
      for (int s = 0; s < 2; s++)
        check_counts(s, 1);
      wait_line(1);
      check_panel_registers();
      for (int s = 0; s < 2; s++) begin
        check_segment_status(s);
        check_counts(s, 0);
      end
      check_irq(32'h0000_0061, 32'h0000_007F, "IRQ_STATUS in test mode");
      clear_irq();

      // With the lanes and the core on one clock, a line without fill brings
      // about 1.07 pairs a clock against the one that the core side takes, so
      // it overflows the elastic buffer
      frame = source_frame_at(0, $realtime) + 1;
      for (int s = 0; s < 2; s++)
        inject(s, frame, VBLANK_LINES + 1, 0, 0, INJECT_DENSE_LINE);
      locked_watch_mask = 4'b0011;
      locked_watch_value = 4'b0011;
      while (source_frame_at(0, $realtime) <= frame)
        wait_line_start();
      wait_line(1);
      locked_watch_mask = 4'd0;
      for (int s = 0; s < 2; s++)
        reg_check(REG_SEGMENT_STATUS + 12'(64 * s + 4 * STATUS_STATE), 32'h0000_0018, 32'h0000_0018,
                  $sformatf("segment %0d STATE after an elastic-buffer overflow: ERROR and ELASTIC_OVERFLOW", s));
      reg_check(REG_STATUS, 32'h0000_0300, 32'h0000_0F00, "STATUS.SEG_ERROR after elastic-buffer overflows");
      check_irq(32'h0000_0008, 32'h0000_000A, "IRQ_STATUS after elastic-buffer overflows");
      reg_write(REG_CTRL, ctrl_value | CTRL_ERROR_CLEAR);
      wait_clocks(20);
      clear_irq();
      for (int s = 0; s < 2; s++)
        reg_check(REG_SEGMENT_STATUS + 12'(64 * s + 4 * STATUS_STATE), 32'd0, 32'h0000_0018,
                  $sformatf("segment %0d STATE after ERROR_CLEAR", s));

      // Lane reset of link A. The overflows may have left the handshake
      // toggles set, and the reset must clear both sides without an event.
      wait_line(1);
      set_link_reset(0, 0);
      wait_clocks(3);
      set_link_reset(0, 1);
      wait_clocks(20);
      if (bus.sts_locked != 4'd0)
        fail($sformatf("sts_locked %04b after the lane reset", bus.sts_locked));
      for (int s = 0; s < 2; s++)
        reg_check(REG_SEGMENT_STATUS + 12'(64 * s + 4 * STATUS_STATE), 32'd0, 32'h0000_001F,
                  $sformatf("segment %0d STATE after the lane reset", s));
      reg_check(REG_STATUS, 32'd0, 32'h0000_0FF0, "STATUS after the lane reset");
      check_irq(32'h0000_0020, 32'h0000_0028, "IRQ_STATUS after the lane reset: LOCK_CHANGE and no SEGMENT_ERROR");

      // Link A locks again at its next attributes, and the panel shows it
      for (int i = 0; i < 200 && bus.sts_locked != 4'b0011; i++)
        wait_clocks(100);
      if (bus.sts_locked != 4'b0011)
        fail($sformatf("sts_locked %04b: link A did not lock again", bus.sts_locked));
      wait_locked_frames(locked_frames + 1, 16);
      wait_line(1);
      check_panel_registers();
      for (int s = 0; s < 2; s++)
        check_segment_status(s);
    endtask

  endclass

endpackage
