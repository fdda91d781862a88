// TX top request properties

module tx_top_requests #(
  parameter int LANES = 12
) (
  input logic             clk,
  input logic             rst,
  input logic             flush,
  input logic             word_valid,
  input logic [111:0]     word_data,
  input logic [LANES-1:0] tx_out_ready,
  input logic [3:0]       fmt_top_width,
  input logic [39:0]      fmt_mid_base,
  input logic [15:0]      fmt_mid_width,
  input logic [27:0]      fmt_mid_span,
  input logic [39:0]      fmt_bot_base,
  input logic [15:0]      fmt_bot_width,
  input logic [7:0]       table_data
);

  logic                 word_ready;
  logic                 word_ready_next;
  logic [LANES-1:0]     lane_valid;
  logic [111:0]         lane_data;
  logic [LANES-1:0]     lane_ready;
  logic                 dispatch_busy;
  logic [LANES-1:0]     req;
  logic [8*LANES-1:0]   req_index;
  logic [LANES-1:0]     rsp_valid;
  logic [7:0]           rsp_data;
  logic [7:0]           table_index;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                 ld_rvalid;
  logic [7:0]           ld_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Dispatch, lanes and arbiter wired as at the top level
  dm_tx_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .test_en         (1'b0),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_ready_next (word_ready_next),
    .word_data       (word_data),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .lane_ready      (lane_ready),
    .busy            (dispatch_busy)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic         out_valid;
    logic [127:0] out_data;
    logic         busy;
    logic         ld_fwd_rvalid;
    logic [31:0]  ld_fwd_rdata;

    dm_fwd_engine u_fwd (
      .clk               (clk),
      .rst               (rst),
      .flush             (flush),
      .test_en           (1'b0),
      .fmt_top_width     (fmt_top_width),
      .fmt_mid_base      (fmt_mid_base),
      .fmt_mid_width     (fmt_mid_width),
      .fmt_mid_span      (fmt_mid_span),
      .fmt_bot_base      (fmt_bot_base),
      .fmt_bot_width     (fmt_bot_width),
      .tx_in_valid       (lane_valid[l]),
      .tx_in_data        (lane_data),
      .tx_in_ready       (lane_ready[l]),
      .tx_out_valid      (out_valid),
      .tx_out_data       (out_data),
      .tx_out_ready      (tx_out_ready[l]),
      .tx_busy           (busy),
      .top_fwd_req       (req[l]),
      .top_fwd_index     (req_index[8*l +: 8]),
      .top_fwd_rsp_valid (rsp_valid[l]),
      .top_fwd_rsp_data  (rsp_data),
      .ld_fwd_we         (1'b0),
      .ld_fwd_re         (1'b0),
      .ld_addr           (8'd0),
      .ld_wdata          (32'd0),
      .ld_fwd_rvalid     (ld_fwd_rvalid),
      .ld_fwd_rdata      (ld_fwd_rdata)
    );
  end

  // The loader reads the top table only while the lanes are idle
  dm_top_arbiter #(
    .LANES (LANES),
    .WIDTH (8)
  ) u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .flush       (flush),
    .req         (req),
    .req_index   (req_index),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .ld_re       (1'b0),
    .ld_addr     (8'd0),
    .ld_rvalid   (ld_rvalid),
    .ld_rdata    (ld_rdata),
    .table_index (table_index),
    .table_data  (table_data)
  );

  // Start from a reset
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // Follow the lane whose word is on the bus, else the lane next in turn
  logic [LANES-1:0] turn;

  assign turn = u_dispatch.lane_valid != '0 ? u_dispatch.lane_valid : u_dispatch.pointer;

  // Check that the dispatch pointer stays one-hot, that the arbiter's
  // priority starts at the lane in turn, and that the round-robin fallback
  // only ever picks lane 0
  always @* begin
    if (!started) begin
      assume (rst);
    end else begin
      assert (u_dispatch.pointer != '0 && (u_dispatch.pointer & (u_dispatch.pointer - 1'b1)) == '0);
      assert (u_dispatch.lane_valid == '0
              || {u_dispatch.lane_valid[LANES-2:0], u_dispatch.lane_valid[LANES-1]} == u_dispatch.pointer);
      assert (u_arbiter.priority_q == ~(turn - 1'b1) || (turn == LANES'(1) && u_arbiter.priority_q == '0));
      if (u_arbiter.preferred == '0 && u_arbiter.eligible != '0) begin
        assert (u_arbiter.eligible[0]);
      end
    end
  end

endmodule
