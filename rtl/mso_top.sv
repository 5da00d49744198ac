// Top level: four segment partitions, their line RAMs, line alignment and
// panel timing, four scanout ports and the configuration registers
module mso_top (
  // Clocks and resets
  input  logic core_clk,
  input  logic cfg_clk,
  input  logic core_rst_n,
  input  logic cfg_rst_n,

  // Receive lanes, link A then link B
  input  logic rxa_l0_clk,
  input  logic [39:0] rxa_l0_data,
  input  logic rxa_l1_clk,
  input  logic [39:0] rxa_l1_data,
  input  logic rxa_l2_clk,
  input  logic [39:0] rxa_l2_data,
  input  logic rxa_l3_clk,
  input  logic [39:0] rxa_l3_data,
  input  logic rxb_l0_clk,
  input  logic [39:0] rxb_l0_data,
  input  logic rxb_l1_clk,
  input  logic [39:0] rxb_l1_data,
  input  logic rxb_l2_clk,
  input  logic [39:0] rxb_l2_data,
  input  logic rxb_l3_clk,
  input  logic [39:0] rxb_l3_data,
  input  logic rxa_rst_n,
  input  logic rxb_rst_n,

  // Scanout ports
  output logic [59:0] so0_data,
  output logic so0_de,
  output logic so0_ls,
  output logic so0_fs,
  output logic [59:0] so1_data,
  output logic so1_de,
  output logic so1_ls,
  output logic so1_fs,
  output logic [59:0] so2_data,
  output logic so2_de,
  output logic so2_ls,
  output logic so2_fs,
  output logic [59:0] so3_data,
  output logic so3_de,
  output logic so3_ls,
  output logic so3_fs,

  // AXI4-Lite
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic axi_wvalid,
  output logic axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic axi_bvalid,
  input  logic axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic axi_arvalid,
  output logic axi_arready,
  input  logic [11:0] axi_araddr,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Status
  output logic [15:0] sts_pll_trim,
  output logic [3:0]  sts_locked,
  output logic sts_freerun,
  output logic sts_irq,

  // Test
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int PB = mso_pkg::PAIR_BITS;
  localparam int LB = mso_pkg::LINE_BITS;
  localparam int AB = mso_pkg::RAM_ADDR_BITS;
  localparam int DB = mso_pkg::RAM_DATA_BITS;

  // Clocks and resets
  logic core_clock;
  logic cfg_clock;
  logic core_reset_n;
  logic cfg_reset_n;

  clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (core_clock)
  );

  clock_mux u_cfg_clock_mux (
    .func_clk (cfg_clk),
    .test_clk (scan_clk),
    .test_mode(test_mode),
    .clk_out  (cfg_clock)
  );

  reset_synchronizer u_core_reset_sync (
    .clk      (core_clock),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  reset_synchronizer u_cfg_reset_sync (
    .clk      (cfg_clock),
    .rst_n_in (cfg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(cfg_reset_n)
  );

  // Segment partitions
  logic [3:0]          seg_pix_valid;
  logic [3:0][PB-1:0]  seg_pix_pair;
  logic [3:0]          seg_pix_line_start;
  logic [3:0]          seg_pix_frame_start;
  logic [3:0]          seg_pix_line_end;
  logic [3:0]          seg_locked;
  logic [3:0]          seg_error;
  logic [3:0][31:0]    seg_status_data;
  logic [3:0]          ctl_enable;
  logic                ctl_error_clear;
  logic [3:0]          ctl_status_addr;

  mso_segment u_seg0 (
    .lane0_clk      (rxa_l0_clk),
    .lane0_data     (rxa_l0_data),
    .lane1_clk      (rxa_l1_clk),
    .lane1_data     (rxa_l1_data),
    .lane_rst_n     (rxa_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pix_valid      (seg_pix_valid[0]),
    .pix_pair       (seg_pix_pair[0]),
    .pix_line_start (seg_pix_line_start[0]),
    .pix_frame_start(seg_pix_frame_start[0]),
    .pix_line_end   (seg_pix_line_end[0]),
    .ctl_enable     (ctl_enable[0]),
    .ctl_error_clear(ctl_error_clear),
    .ctl_status_addr(ctl_status_addr),
    .sts_locked     (seg_locked[0]),
    .sts_error      (seg_error[0]),
    .sts_status_data(seg_status_data[0]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  mso_segment u_seg1 (
    .lane0_clk      (rxa_l2_clk),
    .lane0_data     (rxa_l2_data),
    .lane1_clk      (rxa_l3_clk),
    .lane1_data     (rxa_l3_data),
    .lane_rst_n     (rxa_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pix_valid      (seg_pix_valid[1]),
    .pix_pair       (seg_pix_pair[1]),
    .pix_line_start (seg_pix_line_start[1]),
    .pix_frame_start(seg_pix_frame_start[1]),
    .pix_line_end   (seg_pix_line_end[1]),
    .ctl_enable     (ctl_enable[1]),
    .ctl_error_clear(ctl_error_clear),
    .ctl_status_addr(ctl_status_addr),
    .sts_locked     (seg_locked[1]),
    .sts_error      (seg_error[1]),
    .sts_status_data(seg_status_data[1]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  mso_segment u_seg2 (
    .lane0_clk      (rxb_l0_clk),
    .lane0_data     (rxb_l0_data),
    .lane1_clk      (rxb_l1_clk),
    .lane1_data     (rxb_l1_data),
    .lane_rst_n     (rxb_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pix_valid      (seg_pix_valid[2]),
    .pix_pair       (seg_pix_pair[2]),
    .pix_line_start (seg_pix_line_start[2]),
    .pix_frame_start(seg_pix_frame_start[2]),
    .pix_line_end   (seg_pix_line_end[2]),
    .ctl_enable     (ctl_enable[2]),
    .ctl_error_clear(ctl_error_clear),
    .ctl_status_addr(ctl_status_addr),
    .sts_locked     (seg_locked[2]),
    .sts_error      (seg_error[2]),
    .sts_status_data(seg_status_data[2]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  mso_segment u_seg3 (
    .lane0_clk      (rxb_l2_clk),
    .lane0_data     (rxb_l2_data),
    .lane1_clk      (rxb_l3_clk),
    .lane1_data     (rxb_l3_data),
    .lane_rst_n     (rxb_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pix_valid      (seg_pix_valid[3]),
    .pix_pair       (seg_pix_pair[3]),
    .pix_line_start (seg_pix_line_start[3]),
    .pix_frame_start(seg_pix_frame_start[3]),
    .pix_line_end   (seg_pix_line_end[3]),
    .ctl_enable     (ctl_enable[3]),
    .ctl_error_clear(ctl_error_clear),
    .ctl_status_addr(ctl_status_addr),
    .sts_locked     (seg_locked[3]),
    .sts_error      (seg_error[3]),
    .sts_status_data(seg_status_data[3]),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[19:16] = '0;

  // Segment outputs, captured beside the partitions
  logic [3:0]          entry_valid;
  logic [3:0]          entry_header;
  logic [3:0]          entry_first;
  logic [3:0]          entry_end;
  logic [3:0][PB-1:0]  entry_pair;
  logic [3:0]          segment_locked;
  logic [3:0]          segment_error;
  logic [127:0]        segment_status_data;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      entry_valid <= '0;
      entry_header <= '0;
      entry_first <= '0;
      entry_end <= '0;
      entry_pair <= '0;
      segment_locked <= '0;
      segment_error <= '0;
      segment_status_data <= '0;
    end else begin
      entry_valid <= seg_pix_valid;
      entry_header <= seg_pix_line_start;
      entry_first <= seg_pix_frame_start;
      entry_end <= seg_pix_line_end;
      entry_pair <= seg_pix_pair;
      segment_locked <= seg_locked;
      segment_error <= seg_error;
      segment_status_data <= seg_status_data;
    end
  end

  // Configuration access
  logic         request_toggle;
  logic         request_write;
  logic [11:0]  request_address;
  logic [31:0]  request_write_data;
  logic [3:0]   request_strobe;
  logic         answer_toggle;
  logic [31:0]  answer_read_data;
  logic         answer_error;

  axi_slave u_axi_slave (
    .clk               (cfg_clock),
    .rst_n             (cfg_reset_n),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_write_data(request_write_data),
    .request_strobe    (request_strobe),
    .answer_toggle     (answer_toggle),
    .answer_read_data  (answer_read_data),
    .answer_error      (answer_error)
  );

  // Registers
  logic [LB-1:0]  vactive;
  logic [LB-1:0]  fr_line_period;
  logic [LB-1:0]  fr_frame_lines;
  logic [4:0]     lock_delay;
  logic [LB-1:0]  min_line_period;
  logic [15:0]    line_timeout;
  logic [15:0]    pll_trim;
  logic           freerun_request;
  logic [3:0]     segment_enable;
  logic           error_clear;
  logic [3:0]     segment_status_address;
  logic           frame_start;
  logic [3:0]     line_overflow;
  logic           line_timeout_event;
  logic [3:0]     parity_fault;
  logic           mode_change;
  logic           freerun_active;
  logic           acquiring;
  logic [21:0]    line_period;
  logic [3:0][31:0] frame_crc;
  logic           irq;

  register_file u_register_file (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .cfg_rst_n             (cfg_rst_n),
    .test_mode             (test_mode),
    .request_toggle        (request_toggle),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_write_data    (request_write_data),
    .request_strobe        (request_strobe),
    .answer_toggle         (answer_toggle),
    .answer_read_data      (answer_read_data),
    .answer_error          (answer_error),
    .vactive               (vactive),
    .fr_line_period        (fr_line_period),
    .fr_frame_lines        (fr_frame_lines),
    .lock_delay            (lock_delay),
    .min_line_period       (min_line_period),
    .line_timeout          (line_timeout),
    .pll_trim              (pll_trim),
    .freerun_request       (freerun_request),
    .segment_enable        (segment_enable),
    .error_clear           (error_clear),
    .segment_status_address(segment_status_address),
    .segment_status_data   (segment_status_data),
    .segment_locked        (segment_locked),
    .segment_error         (segment_error),
    .frame_start           (frame_start),
    .line_overflow         (line_overflow),
    .line_timeout_event    (line_timeout_event),
    .parity_error          (|parity_fault),
    .mode_change           (mode_change),
    .freerun_active        (freerun_active),
    .acquiring             (acquiring),
    .line_period           (line_period),
    .scanout_crc           (frame_crc),
    .irq                   (irq)
  );

  // Segment control, registered toward the partitions
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ctl_enable <= '0;
      ctl_error_clear <= 1'b0;
      ctl_status_addr <= '0;
    end else begin
      ctl_enable <= segment_enable;
      ctl_error_clear <= error_clear;
      ctl_status_addr <= segment_status_address;
    end
  end

  // Status outputs
  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sts_locked <= '0;
      sts_freerun <= 1'b1;
      sts_irq <= 1'b0;
      sts_pll_trim <= 16'h8000;
    end else begin
      sts_locked <= segment_locked;
      sts_freerun <= freerun_active;
      sts_irq <= irq;
      sts_pll_trim <= pll_trim;
    end
  end

  // Panel timing and line alignment
  logic [3:0]          line_header;
  logic [3:0]          line_claim;
  logic [3:0]          line_complete;
  logic [3:0][LB-1:0]  header_line;
  logic [3:0]          header_parity;
  logic [3:0]          queue_full;
  logic [3:0][1:0]     next_ram;
  logic [3:0]          read_done;
  logic [3:0]          read_show;
  logic [3:0][1:0]     read_ram;
  logic                free_running;
  logic                silent;
  logic                frame_hold;
  logic                start_command;
  logic [LB-1:0]       start_line;
  logic                start_pattern;
  logic                blanking;
  logic                holding;
  logic                frame_due;
  logic                line_start;
  logic [9:0]          pattern_row;
  logic                line_pattern;
  logic [3:0][LB-1:0]  entry_line;
  logic [3:0]          entry_parity;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      entry_line[s] = entry_pair[s][LB-1:0];
      entry_parity[s] = entry_pair[s][LB];
    end
  end

  line_aligner u_line_aligner (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .vactive           (vactive),
    .lock_delay        (lock_delay),
    .min_line_period   (min_line_period),
    .line_timeout      (line_timeout),
    .freerun_request   (freerun_request),
    .segment_enable    (segment_enable),
    .segment_locked    (segment_locked),
    .entry_valid       (entry_valid),
    .entry_header      (entry_header),
    .entry_first       (entry_first),
    .entry_end         (entry_end),
    .entry_line        (entry_line),
    .entry_parity      (entry_parity),
    .line_header       (line_header),
    .line_claim        (line_claim),
    .line_complete     (line_complete),
    .header_line       (header_line),
    .header_parity     (header_parity),
    .queue_full        (queue_full),
    .next_ram          (next_ram),
    .read_done         (read_done),
    .read_show         (read_show),
    .read_ram          (read_ram),
    .line_start        (line_start),
    .blanking          (blanking),
    .holding           (holding),
    .frame_due         (frame_due),
    .free_running      (free_running),
    .silent            (silent),
    .frame_hold        (frame_hold),
    .start_command     (start_command),
    .start_line        (start_line),
    .start_pattern     (start_pattern),
    .mode_change       (mode_change),
    .line_timeout_event(line_timeout_event),
    .freerun_active    (freerun_active),
    .acquiring         (acquiring),
    .line_period       (line_period)
  );

  timing_generator u_timing_generator (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .vactive       (vactive),
    .fr_line_period(fr_line_period),
    .fr_frame_lines(fr_frame_lines),
    .free_running  (free_running),
    .silent        (silent),
    .frame_hold    (frame_hold),
    .start_command (start_command),
    .start_line    (start_line),
    .start_pattern (start_pattern),
    .blanking      (blanking),
    .holding       (holding),
    .frame_due     (frame_due),
    .line_start    (line_start),
    .frame_start   (frame_start),
    .pattern_row   (pattern_row),
    .line_pattern  (line_pattern)
  );

  // Line memory and scanout of each segment. Read latency, in clocks after
  // the one in which the timing generator's line_start is high:
  //
  //   clock  register or access                           first pair of the line
  //     0    timing_generator line_start
  //     1    scanout_formatter strobe register            so_ls, falling edge
  //     2    line_reader start delay
  //     3    line_reader address counter                  address 0
  //     4    line_ram_select address and read enable      A_ADDR, A_REN
  //     5    SRAM access                                  A_DOUT
  //     6    line_ram capture register
  //     7    line_reader read mux and transport register
  //     8    scanout_formatter port word register         so_de, falling edge
  //
  // so_de rises exactly 7 clocks after so_ls, as the gate drivers expect. The
  // start delay in clocks 1 and 2 is where that figure is set.
  logic [3:0][PB-1:0]  port_data;
  logic [3:0]          port_de;
  logic [3:0]          port_ls;
  logic [3:0]          port_fs;

  for (genvar s = 0; s < 4; s++) begin : g_segment
    logic           write_request;
    logic [1:0]     write_ram;
    logic [AB-1:0]  write_address;
    logic [DB-1:0]  write_data;
    logic           read_request;
    logic [1:0]     read_select;
    logic [AB-1:0]  read_address;
    logic [3:0]     ram_write;
    logic [3:0]     ram_read;
    logic [3:0][AB-1:0] ram_address;
    logic [DB-1:0]  ram_write_data;
    logic [3:0][DB-1:0] ram_read_data;
    logic           pair_valid;
    logic [PB-1:0]  pair_data;

    line_writer u_line_writer (
      .clk          (core_clock),
      .rst_n        (core_reset_n),
      .scan_en      (scan_en),
      .entry_valid  (entry_valid[s]),
      .entry_header (entry_header[s]),
      .entry_pair   (entry_pair[s]),
      .queue_full   (queue_full[s]),
      .next_ram     (next_ram[s]),
      .line_header  (line_header[s]),
      .line_claim   (line_claim[s]),
      .line_complete(line_complete[s]),
      .header_line  (header_line[s]),
      .header_parity(header_parity[s]),
      .line_overflow(line_overflow[s]),
      .write_request(write_request),
      .write_ram    (write_ram),
      .write_address(write_address),
      .write_data   (write_data)
    );

    line_ram_select u_line_ram_select (
      .clk           (core_clock),
      .rst_n         (core_reset_n),
      .write_request (write_request),
      .write_ram     (write_ram),
      .write_address (write_address),
      .write_data    (write_data),
      .read_request  (read_request),
      .read_ram      (read_select),
      .read_address  (read_address),
      .ram_write     (ram_write),
      .ram_read      (ram_read),
      .ram_address   (ram_address),
      .ram_write_data(ram_write_data)
    );

    for (genvar r = 0; r < 4; r++) begin : g_ram
      line_ram u_line_ram (
        .clk       (core_clock),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .write     (ram_write[r]),
        .read      (ram_read[r]),
        .address   (ram_address[r]),
        .write_data(ram_write_data),
        .read_data (ram_read_data[r])
      );
    end

    line_reader u_line_reader (
      .clk         (core_clock),
      .rst_n       (core_reset_n),
      .line_start  (line_start),
      .line_show   (read_show[s]),
      .line_ram    (read_ram[s]),
      .read_request(read_request),
      .read_ram    (read_select),
      .read_address(read_address),
      .read_done   (read_done[s]),
      .ram_data    (ram_read_data),
      .pair_valid  (pair_valid),
      .pair_data   (pair_data),
      .parity_error(parity_fault[s])
    );

    scanout_formatter #(
      .SEGMENT(s)
    ) u_scanout_formatter (
      .clk         (core_clock),
      .rst_n       (core_reset_n),
      .scan_en     (scan_en),
      .line_start  (line_start),
      .frame_start (frame_start),
      .line_pattern(line_pattern),
      .pattern_row (pattern_row),
      .pair_valid  (pair_valid),
      .pair_data   (pair_data),
      .port_data   (port_data[s]),
      .port_de     (port_de[s]),
      .port_ls     (port_ls[s]),
      .port_fs     (port_fs[s]),
      .frame_crc   (frame_crc[s])
    );
  end

  // Scanout ports
  assign so0_data = port_data[0];
  assign so0_de = port_de[0];
  assign so0_ls = port_ls[0];
  assign so0_fs = port_fs[0];
  assign so1_data = port_data[1];
  assign so1_de = port_de[1];
  assign so1_ls = port_ls[1];
  assign so1_fs = port_fs[1];
  assign so2_data = port_data[2];
  assign so2_de = port_de[2];
  assign so2_ls = port_ls[2];
  assign so2_fs = port_fs[2];
  assign so3_data = port_data[3];
  assign so3_de = port_de[3];
  assign so3_ls = port_ls[3];
  assign so3_fs = port_fs[3];

endmodule
