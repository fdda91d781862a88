// RX top request properties

module rx_top_requests #(
  parameter int LANES = 12
) (
  input logic             clk,
  input logic             rst,
  input logic             flush,
  input logic             run,
  input logic             amp_valid,
  input logic [127:0]     amp_data,
  input logic             word_ready,
  input logic             word_ready_next,
  input logic [6:0]       fmt_payload_bits,
  input logic [3:0]       fmt_top_width,
  input logic [15:0]      fmt_mid_width,
  input logic [27:0]      fmt_mid_span,
  input logic [15:0]      fmt_bot_width,
  input logic [8:0]       table_data
);

  logic                 amp_ready;
  logic [LANES-1:0]     lane_valid;
  logic [127:0]         lane_data;
  logic [LANES-1:0]     lane_ready;
  logic                 dispatch_busy;
  logic [LANES-1:0]     out_valid;
  logic [112*LANES-1:0] out_data;
  logic [5*LANES-1:0]   out_inv_bot;
  logic [3*LANES-1:0]   out_inv_mid;
  logic [LANES-1:0]     out_inv_top;
  logic [LANES-1:0]     out_len_err;
  logic [LANES-1:0]     out_ready;
  logic [LANES-1:0]     req;
  logic [8*LANES-1:0]   req_index;
  logic [LANES-1:0]     rsp_valid;
  logic [8:0]           rsp_data;
  logic [7:0]           table_index;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                 word_valid;
  logic [111:0]         word_data;
  logic                 count_valid;
  logic [4:0]           inv_bot;
  logic [2:0]           inv_mid;
  logic                 inv_top;
  logic                 len_err;
  logic                 collector_busy;
  logic                 ld_rvalid;
  logic [8:0]           ld_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Dispatch, lanes, collector and arbiter wired as at the top level. The
  // RX gearbox is left out: its readies are free inputs, which covers every
  // way in which it can take words.
  dm_rx_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .test_en    (1'b0),
    .run        (run),
    .amp_valid  (amp_valid),
    .amp_ready  (amp_ready),
    .amp_data   (amp_data),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .lane_ready (lane_ready),
    .busy       (dispatch_busy)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        busy;
    logic        ld_inv_rvalid;
    logic [63:0] ld_inv_rdata;

    dm_inv_engine u_inv (
      .clk               (clk),
      .rst               (rst),
      .flush             (flush),
      .test_en           (1'b0),
      .fmt_payload_bits  (fmt_payload_bits),
      .fmt_top_width     (fmt_top_width),
      .fmt_mid_width     (fmt_mid_width),
      .fmt_mid_span      (fmt_mid_span),
      .fmt_bot_width     (fmt_bot_width),
      .rx_in_valid       (lane_valid[l]),
      .rx_in_data        (lane_data),
      .rx_in_ready       (lane_ready[l]),
      .rx_out_valid      (out_valid[l]),
      .rx_out_data       (out_data[112*l +: 112]),
      .rx_out_inv_bot    (out_inv_bot[5*l +: 5]),
      .rx_out_inv_mid    (out_inv_mid[3*l +: 3]),
      .rx_out_inv_top    (out_inv_top[l]),
      .rx_out_len_err    (out_len_err[l]),
      .rx_out_ready      (out_ready[l]),
      .rx_busy           (busy),
      .top_inv_req       (req[l]),
      .top_inv_pattern   (req_index[8*l +: 8]),
      .top_inv_rsp_valid (rsp_valid[l]),
      .top_inv_rsp_data  (rsp_data),
      .ld_inv_we         (1'b0),
      .ld_inv_re         (1'b0),
      .ld_addr           (8'd0),
      .ld_wdata          (64'd0),
      .ld_inv_rvalid     (ld_inv_rvalid),
      .ld_inv_rdata      (ld_inv_rdata)
    );
  end

  dm_rx_collector #(
    .LANES (LANES)
  ) u_collector (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .test_en         (1'b0),
    .lane_valid      (out_valid),
    .lane_data       (out_data),
    .lane_inv_bot    (out_inv_bot),
    .lane_inv_mid    (out_inv_mid),
    .lane_inv_top    (out_inv_top),
    .lane_len_err    (out_len_err),
    .lane_ready      (out_ready),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_ready_next (word_ready_next),
    .word_data       (word_data),
    .count_valid     (count_valid),
    .inv_bot         (inv_bot),
    .inv_mid         (inv_mid),
    .inv_top         (inv_top),
    .len_err         (len_err),
    .busy            (collector_busy)
  );

  // The loader reads the top table only while the lanes are idle
  dm_top_arbiter #(
    .LANES (LANES),
    .WIDTH (9)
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

  always @* begin
    if (!started) begin
      assume (rst);
    end
  end

endmodule
