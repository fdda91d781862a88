// Arete-DM distribution matcher and dematcher

module arete_dm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out,

  input  logic         tx_pay_valid,
  output logic         tx_pay_ready,
  input  logic [127:0] tx_pay_data,

  output logic         tx_amp_valid,
  input  logic         tx_amp_ready,
  output logic [127:0] tx_amp_data,

  input  logic         rx_amp_valid,
  output logic         rx_amp_ready,
  input  logic [127:0] rx_amp_data,

  output logic         rx_pay_valid,
  input  logic         rx_pay_ready,
  output logic [127:0] rx_pay_data,

  output logic         axil_aclk,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [15:0]  axil_awaddr,
  input  logic [2:0]   axil_awprot,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [15:0]  axil_araddr,
  input  logic [2:0]   axil_arprot,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  localparam int LANES = dm_pkg::LANES;

  // Clocks and resets
  logic rst;
  logic por;
  logic axil_clk;
  logic axil_rst;
  logic axil_quiet;
  logic axil_core_rst;
  logic axil_high;

  // Register requests
  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [1:0]  req_tag;
  logic [1:0]  rsp_tag;
  logic [31:0] rsp_data;
  logic        rsp_error;

  // Control and format
  logic         run;
  logic         flush;
  logic         rx_flush;
  logic         count_snapshot;
  logic         count_clear;
  logic [6:0]   fmt_payload_bits;
  logic [3:0]   fmt_top_width;
  logic [39:0]  fmt_mid_base;
  logic [15:0]  fmt_mid_width;
  logic [27:0]  fmt_mid_span;
  logic [39:0]  fmt_bot_base;
  logic [15:0]  fmt_bot_width;
  logic [6:0]   tx_residue;
  logic [6:0]   rx_residue;
  logic [191:0] tx_hist_snapshot;
  logic [191:0] rx_count_snapshot;
  logic         path_busy;

  // Table loader
  logic [3:0]  lane_sel;
  logic        table_req;
  logic        table_write;
  logic [1:0]  table_target;
  logic [7:0]  table_index;
  logic        table_high;
  logic [31:0] table_wdata;
  logic        table_done;
  logic [31:0] table_rdata;
  logic        ld_fwd_we;
  logic        ld_fwd_re;
  logic        ld_inv_we;
  logic        ld_inv_re;
  logic [7:0]  ld_addr;
  logic [63:0] ld_wdata;
  logic [LANES-1:0]    ld_rvalid;
  logic [64*LANES-1:0] ld_rdata;
  logic        top_fwd_ld_we;
  logic        top_fwd_ld_re;
  logic [7:0]  top_fwd_ld_addr;
  logic [7:0]  top_fwd_ld_wdata;
  logic [7:0]  top_fwd_ld_rdata;
  logic        top_inv_ld_we;
  logic        top_inv_ld_re;
  logic [7:0]  top_inv_ld_addr;
  logic [8:0]  top_inv_ld_wdata;
  logic [8:0]  top_inv_ld_rdata;

  // The loader counts the table read cycles itself
  /* verilator lint_off UNUSEDSIGNAL */
  logic        top_fwd_ld_rvalid;
  logic        top_inv_ld_rvalid;
  /* verilator lint_on UNUSEDSIGNAL */

  // Top tables
  logic [LANES-1:0]   top_fwd_req;
  logic [8*LANES-1:0] top_fwd_index;
  logic [LANES-1:0]   top_fwd_rsp_valid;
  logic [7:0]         top_fwd_rsp_data;
  logic [LANES-1:0]   top_inv_req;
  logic [8*LANES-1:0] top_inv_pattern;
  logic [LANES-1:0]   top_inv_rsp_valid;
  logic [8:0]         top_inv_rsp_data;

  // TX path
  logic                 tx_word_valid;
  logic                 tx_word_ready;
  logic                 tx_word_ready_next;
  logic [111:0]         tx_word_data;
  logic [LANES-1:0]     tx_in_valid;
  logic [111:0]         tx_in_data;
  logic [LANES-1:0]     tx_in_ready;
  logic [LANES-1:0]     tx_out_valid;
  logic [128*LANES-1:0] tx_out_data;
  logic [LANES-1:0]     tx_out_ready;
  logic                 tx_gearbox_busy;
  logic                 tx_dispatch_busy;
  logic                 tx_collector_busy;

  // RX path
  logic [LANES-1:0]     rx_in_valid;
  logic [127:0]         rx_in_data;
  logic [LANES-1:0]     rx_in_ready;
  logic [LANES-1:0]     rx_out_valid;
  logic [112*LANES-1:0] rx_out_data;
  logic [5*LANES-1:0]   rx_out_inv_bot;
  logic [3*LANES-1:0]   rx_out_inv_mid;
  logic [LANES-1:0]     rx_out_inv_top;
  logic [LANES-1:0]     rx_out_len_err;
  logic [LANES-1:0]     rx_out_ready;
  logic                 rx_word_valid;
  logic                 rx_word_ready;
  logic                 rx_word_ready_next;
  logic [111:0]         rx_word_data;
  logic                 rx_count_valid;
  logic [4:0]           rx_inv_bot;
  logic [2:0]           rx_inv_mid;
  logic                 rx_inv_top;
  logic                 rx_len_err;
  logic                 rx_dispatch_busy;
  logic                 rx_collector_busy;
  logic                 rx_gearbox_busy;

  // Lane status
  logic [LANES-1:0] lane_tx_busy;
  logic [LANES-1:0] lane_rx_busy;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  dm_clock_reset u_clock_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .test_mode     (test_mode),
    .rst           (rst),
    .por           (por),
    .axil_clk      (axil_clk),
    .axil_aclk     (axil_aclk),
    .axil_rst      (axil_rst),
    .axil_quiet    (axil_quiet),
    .axil_core_rst (axil_core_rst),
    .axil_high     (axil_high)
  );

  dm_axil_slave u_axil_slave (
    .axil_clk     (axil_clk),
    .axil_rst     (axil_rst),
    .axil_quiet   (axil_quiet),
    .core_rst     (axil_core_rst),
    .test_en      (scan_en),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_awprot  (axil_awprot),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_arprot  (axil_arprot),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_tag      (req_tag),
    .rsp_tag      (rsp_tag),
    .rsp_data     (rsp_data),
    .rsp_error    (rsp_error)
  );

  dm_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .rst               (rst),
    .por               (por),
    .test_en           (scan_en),
    .axil_high         (axil_high),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_tag           (req_tag),
    .rsp_tag           (rsp_tag),
    .rsp_data          (rsp_data),
    .rsp_error         (rsp_error),
    .lane_tx_busy      (lane_tx_busy),
    .lane_rx_busy      (lane_rx_busy),
    .path_busy         (path_busy),
    .tx_residue        (tx_residue),
    .rx_residue        (rx_residue),
    .tx_hist_snapshot  (tx_hist_snapshot),
    .rx_count_snapshot (rx_count_snapshot),
    .run               (run),
    .flush             (flush),
    .rx_flush          (rx_flush),
    .count_snapshot    (count_snapshot),
    .count_clear       (count_clear),
    .fmt_payload_bits  (fmt_payload_bits),
    .fmt_top_width     (fmt_top_width),
    .fmt_mid_base      (fmt_mid_base),
    .fmt_mid_width     (fmt_mid_width),
    .fmt_mid_span      (fmt_mid_span),
    .fmt_bot_base      (fmt_bot_base),
    .fmt_bot_width     (fmt_bot_width),
    .lane_sel          (lane_sel),
    .table_req         (table_req),
    .table_write       (table_write),
    .table_target      (table_target),
    .table_index       (table_index),
    .table_high        (table_high),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_rdata       (table_rdata)
  );

  dm_table_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .lane_sel         (lane_sel),
    .table_req        (table_req),
    .table_write      (table_write),
    .table_target     (table_target),
    .table_index      (table_index),
    .table_high       (table_high),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_rdata      (table_rdata),
    .ld_fwd_we        (ld_fwd_we),
    .ld_fwd_re        (ld_fwd_re),
    .ld_inv_we        (ld_inv_we),
    .ld_inv_re        (ld_inv_re),
    .ld_addr          (ld_addr),
    .ld_wdata         (ld_wdata),
    .ld_rvalid        (ld_rvalid),
    .ld_rdata         (ld_rdata),
    .top_fwd_ld_we    (top_fwd_ld_we),
    .top_fwd_ld_re    (top_fwd_ld_re),
    .top_fwd_ld_addr  (top_fwd_ld_addr),
    .top_fwd_ld_wdata (top_fwd_ld_wdata),
    .top_fwd_ld_rdata (top_fwd_ld_rdata),
    .top_inv_ld_we    (top_inv_ld_we),
    .top_inv_ld_re    (top_inv_ld_re),
    .top_inv_ld_addr  (top_inv_ld_addr),
    .top_inv_ld_wdata (top_inv_ld_wdata),
    .top_inv_ld_rdata (top_inv_ld_rdata)
  );

  dm_top_fwd_table #(
    .LANES (LANES)
  ) u_top_fwd (
    .clk       (clk),
    .rst       (rst),
    .flush     (flush),
    .test_en   (scan_en),
    .req       (top_fwd_req),
    .req_index (top_fwd_index),
    .rsp_valid (top_fwd_rsp_valid),
    .rsp_data  (top_fwd_rsp_data),
    .ld_we     (top_fwd_ld_we),
    .ld_re     (top_fwd_ld_re),
    .ld_addr   (top_fwd_ld_addr),
    .ld_wdata  (top_fwd_ld_wdata),
    .ld_rvalid (top_fwd_ld_rvalid),
    .ld_rdata  (top_fwd_ld_rdata)
  );

  dm_top_inv_table #(
    .LANES (LANES)
  ) u_top_inv (
    .clk       (clk),
    .rst       (rst),
    .flush     (flush),
    .test_en   (scan_en),
    .req       (top_inv_req),
    .req_index (top_inv_pattern),
    .rsp_valid (top_inv_rsp_valid),
    .rsp_data  (top_inv_rsp_data),
    .ld_we     (top_inv_ld_we),
    .ld_re     (top_inv_ld_re),
    .ld_addr   (top_inv_ld_addr),
    .ld_wdata  (top_inv_ld_wdata),
    .ld_rvalid (top_inv_ld_rvalid),
    .ld_rdata  (top_inv_ld_rdata)
  );

  // TX path
  dm_tx_gearbox u_tx_gearbox (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .test_en         (scan_en),
    .run             (run),
    .payload_bits    (fmt_payload_bits),
    .pay_valid       (tx_pay_valid),
    .pay_ready       (tx_pay_ready),
    .pay_data        (tx_pay_data),
    .word_valid      (tx_word_valid),
    .word_ready      (tx_word_ready),
    .word_ready_next (tx_word_ready_next),
    .word_data       (tx_word_data),
    .residue_bits    (tx_residue),
    .busy            (tx_gearbox_busy)
  );

  dm_tx_dispatch #(
    .LANES (LANES)
  ) u_tx_dispatch (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .test_en         (scan_en),
    .word_valid      (tx_word_valid),
    .word_ready      (tx_word_ready),
    .word_ready_next (tx_word_ready_next),
    .word_data       (tx_word_data),
    .lane_valid      (tx_in_valid),
    .lane_data       (tx_in_data),
    .lane_ready      (tx_in_ready),
    .busy            (tx_dispatch_busy)
  );

  dm_tx_collector #(
    .LANES (LANES)
  ) u_tx_collector (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .test_en    (scan_en),
    .lane_valid (tx_out_valid),
    .lane_data  (tx_out_data),
    .lane_ready (tx_out_ready),
    .amp_valid  (tx_amp_valid),
    .amp_ready  (tx_amp_ready),
    .amp_data   (tx_amp_data),
    .busy       (tx_collector_busy)
  );

  dm_tx_histogram u_tx_histogram (
    .clk           (clk),
    .rst           (rst),
    .test_en       (scan_en),
    .beat_present  (tx_amp_valid),
    .beat_taken    (tx_amp_valid & tx_amp_ready),
    .beat_data     (tx_amp_data),
    .snapshot      (count_snapshot),
    .clear         (count_clear),
    .snapshot_data (tx_hist_snapshot)
  );

  // RX path
  dm_rx_dispatch #(
    .LANES (LANES)
  ) u_rx_dispatch (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .test_en    (scan_en),
    .run        (run),
    .amp_valid  (rx_amp_valid),
    .amp_ready  (rx_amp_ready),
    .amp_data   (rx_amp_data),
    .lane_valid (rx_in_valid),
    .lane_data  (rx_in_data),
    .lane_ready (rx_in_ready),
    .busy       (rx_dispatch_busy)
  );

  dm_rx_collector #(
    .LANES (LANES)
  ) u_rx_collector (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .test_en         (scan_en),
    .lane_valid      (rx_out_valid),
    .lane_data       (rx_out_data),
    .lane_inv_bot    (rx_out_inv_bot),
    .lane_inv_mid    (rx_out_inv_mid),
    .lane_inv_top    (rx_out_inv_top),
    .lane_len_err    (rx_out_len_err),
    .lane_ready      (rx_out_ready),
    .word_valid      (rx_word_valid),
    .word_ready      (rx_word_ready),
    .word_ready_next (rx_word_ready_next),
    .word_data       (rx_word_data),
    .count_valid     (rx_count_valid),
    .inv_bot         (rx_inv_bot),
    .inv_mid         (rx_inv_mid),
    .inv_top         (rx_inv_top),
    .len_err         (rx_len_err),
    .busy            (rx_collector_busy)
  );

  dm_rx_gearbox u_rx_gearbox (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .test_en         (scan_en),
    .flush_residue   (rx_flush),
    .payload_bits    (fmt_payload_bits),
    .word_valid      (rx_word_valid),
    .word_ready      (rx_word_ready),
    .word_ready_next (rx_word_ready_next),
    .word_data       (rx_word_data),
    .pay_valid       (rx_pay_valid),
    .pay_ready       (rx_pay_ready),
    .pay_data        (rx_pay_data),
    .residue_bits    (rx_residue),
    .busy            (rx_gearbox_busy)
  );

  dm_rx_counters u_rx_counters (
    .clk           (clk),
    .rst           (rst),
    .test_en       (scan_en),
    .count_valid   (rx_count_valid),
    .inv_bot       (rx_inv_bot),
    .inv_mid       (rx_inv_mid),
    .inv_top       (rx_inv_top),
    .len_err       (rx_len_err),
    .snapshot      (count_snapshot),
    .clear         (count_clear),
    .snapshot_data (rx_count_snapshot)
  );

  // Register the path status for the idle bit
  always_ff @(posedge clk) begin
    if (rst) begin
      path_busy <= 1'b0;
    end else begin
      path_busy <= tx_gearbox_busy
                 | tx_dispatch_busy
                 | tx_collector_busy
                 | rx_dispatch_busy
                 | rx_collector_busy
                 | rx_gearbox_busy;
    end
  end

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dm_lane u_lane (
      .clk               (clk),
      .rst               (rst),
      .flush             (flush),
      .test_en           (scan_en),
      .fmt_payload_bits  (fmt_payload_bits),
      .fmt_top_width     (fmt_top_width),
      .fmt_mid_base      (fmt_mid_base),
      .fmt_mid_width     (fmt_mid_width),
      .fmt_mid_span      (fmt_mid_span),
      .fmt_bot_base      (fmt_bot_base),
      .fmt_bot_width     (fmt_bot_width),
      .tx_in_valid       (tx_in_valid[l]),
      .tx_in_data        (tx_in_data),
      .tx_in_ready       (tx_in_ready[l]),
      .tx_out_valid      (tx_out_valid[l]),
      .tx_out_data       (tx_out_data[128*l +: 128]),
      .tx_out_ready      (tx_out_ready[l]),
      .rx_in_valid       (rx_in_valid[l]),
      .rx_in_data        (rx_in_data),
      .rx_in_ready       (rx_in_ready[l]),
      .rx_out_valid      (rx_out_valid[l]),
      .rx_out_data       (rx_out_data[112*l +: 112]),
      .rx_out_inv_bot    (rx_out_inv_bot[5*l +: 5]),
      .rx_out_inv_mid    (rx_out_inv_mid[3*l +: 3]),
      .rx_out_inv_top    (rx_out_inv_top[l]),
      .rx_out_len_err    (rx_out_len_err[l]),
      .rx_out_ready      (rx_out_ready[l]),
      .tx_busy           (lane_tx_busy[l]),
      .rx_busy           (lane_rx_busy[l]),
      .top_fwd_req       (top_fwd_req[l]),
      .top_fwd_index     (top_fwd_index[8*l +: 8]),
      .top_fwd_rsp_valid (top_fwd_rsp_valid[l]),
      .top_fwd_rsp_data  (top_fwd_rsp_data),
      .top_inv_req       (top_inv_req[l]),
      .top_inv_pattern   (top_inv_pattern[8*l +: 8]),
      .top_inv_rsp_valid (top_inv_rsp_valid[l]),
      .top_inv_rsp_data  (top_inv_rsp_data),
      .ld_fwd_we         (ld_fwd_we),
      .ld_fwd_re         (ld_fwd_re),
      .ld_inv_we         (ld_inv_we),
      .ld_inv_re         (ld_inv_re),
      .ld_addr           (ld_addr),
      .ld_wdata          (ld_wdata),
      .ld_rvalid         (ld_rvalid[l]),
      .ld_rdata          (ld_rdata[64*l +: 64])
    );
  end

endmodule
