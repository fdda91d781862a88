// Lane work and busy

module lock_lane (
  input logic         clk,
  input logic         rst,
  input logic         flush,

  input logic [6:0]   fmt_payload_bits,
  input logic [3:0]   fmt_top_width,
  input logic [39:0]  fmt_mid_base,
  input logic [15:0]  fmt_mid_width,
  input logic [27:0]  fmt_mid_span,
  input logic [39:0]  fmt_bot_base,
  input logic [15:0]  fmt_bot_width,

  input logic         tx_in_valid,
  input logic [111:0] tx_in_data,
  input logic         tx_out_ready,
  input logic         rx_in_valid,
  input logic [127:0] rx_in_data,
  input logic         rx_out_ready,

  input logic         top_fwd_rsp_valid,
  input logic [7:0]   top_fwd_rsp_data,
  input logic         top_inv_rsp_valid,
  input logic [8:0]   top_inv_rsp_data,

  input logic         ld_fwd_we,
  input logic         ld_fwd_re,
  input logic         ld_inv_we,
  input logic         ld_inv_re,
  input logic [7:0]   ld_addr,
  input logic [63:0]  ld_wdata
);

  logic tx_in_ready;
  logic rx_in_ready;
  logic tx_busy;
  logic rx_busy;
  logic top_fwd_req;
  logic top_inv_req;

  /* verilator lint_off UNUSEDSIGNAL */
  logic         tx_out_valid;
  logic [127:0] tx_out_data;
  logic         rx_out_valid;
  logic [111:0] rx_out_data;
  logic [4:0]   rx_out_inv_bot;
  logic [2:0]   rx_out_inv_mid;
  logic         rx_out_inv_top;
  logic         rx_out_len_err;
  logic [7:0]   top_fwd_index;
  logic [7:0]   top_inv_pattern;
  logic         ld_rvalid;
  logic [63:0]  ld_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // One lane with every input free but the dispatches' hand-over rules
  dm_lane u_lane (
    .clk               (clk),
    .rst               (rst),
    .flush             (flush),
    .test_en           (1'b0),
    .fmt_payload_bits  (fmt_payload_bits),
    .fmt_top_width     (fmt_top_width),
    .fmt_mid_base      (fmt_mid_base),
    .fmt_mid_width     (fmt_mid_width),
    .fmt_mid_span      (fmt_mid_span),
    .fmt_bot_base      (fmt_bot_base),
    .fmt_bot_width     (fmt_bot_width),
    .tx_in_valid       (tx_in_valid),
    .tx_in_data        (tx_in_data),
    .tx_in_ready       (tx_in_ready),
    .tx_out_valid      (tx_out_valid),
    .tx_out_data       (tx_out_data),
    .tx_out_ready      (tx_out_ready),
    .rx_in_valid       (rx_in_valid),
    .rx_in_data        (rx_in_data),
    .rx_in_ready       (rx_in_ready),
    .rx_out_valid      (rx_out_valid),
    .rx_out_data       (rx_out_data),
    .rx_out_inv_bot    (rx_out_inv_bot),
    .rx_out_inv_mid    (rx_out_inv_mid),
    .rx_out_inv_top    (rx_out_inv_top),
    .rx_out_len_err    (rx_out_len_err),
    .rx_out_ready      (rx_out_ready),
    .tx_busy           (tx_busy),
    .rx_busy           (rx_busy),
    .top_fwd_req       (top_fwd_req),
    .top_fwd_index     (top_fwd_index),
    .top_fwd_rsp_valid (top_fwd_rsp_valid),
    .top_fwd_rsp_data  (top_fwd_rsp_data),
    .top_inv_req       (top_inv_req),
    .top_inv_pattern   (top_inv_pattern),
    .top_inv_rsp_valid (top_inv_rsp_valid),
    .top_inv_rsp_data  (top_inv_rsp_data),
    .ld_fwd_we         (ld_fwd_we),
    .ld_fwd_re         (ld_fwd_re),
    .ld_inv_we         (ld_inv_we),
    .ld_inv_re         (ld_inv_re),
    .ld_addr           (ld_addr),
    .ld_wdata          (ld_wdata),
    .ld_rvalid         (ld_rvalid),
    .ld_rdata          (ld_rdata)
  );

  // Name the work held by each engine
  logic clear;
  logic work_fwd;
  logic work_inv;

  assign clear = rst || flush;

  assign work_fwd = u_lane.u_fwd.next_valid
                 || u_lane.u_fwd.req_q
                 || u_lane.u_fwd.next_top_valid
                 || u_lane.u_fwd.active
                 || u_lane.u_fwd.tag1_valid
                 || u_lane.u_fwd.tag2_valid
                 || u_lane.u_fwd.out_valid;

  assign work_inv = u_lane.u_inv.buffer_valid != 2'd0
                 || u_lane.u_inv.read_active
                 || u_lane.u_inv.live_valid
                 || u_lane.u_inv.data_valid
                 || u_lane.u_inv.place_pending
                 || u_lane.u_inv.body_state != 3'd0
                 || u_lane.u_inv.top_inv_req
                 || u_lane.u_inv.top_hold_valid;

  // Start from a reset
  logic [2:0] age = 3'd0;

  always @(posedge clk) begin
    if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  // Keep the last cycles
  logic [2:0] clear_q;
  logic       rst_q;
  logic [2:0] tx_valid_q;
  logic [2:0] rx_valid_q;
  logic [1:0] tx_ready_q;
  logic [2:0] rx_ready_q;
  logic [1:0] work_fwd_q;
  logic [1:0] work_inv_q;

  always @(posedge clk) begin
    clear_q <= {clear_q[1:0], clear};
    rst_q <= rst;
    tx_valid_q <= {tx_valid_q[1:0], tx_in_valid};
    rx_valid_q <= {rx_valid_q[1:0], rx_in_valid};
    tx_ready_q <= {tx_ready_q[0], tx_in_ready};
    rx_ready_q <= {rx_ready_q[1:0], rx_in_ready};
    work_fwd_q <= {work_fwd_q[0], work_fwd};
    work_inv_q <= {work_inv_q[0], work_inv};
  end

  always @* begin
    if (age == 3'd0) begin
      assume (rst);
    end

    // Hand a lane a word as the dispatches do: on its ready of two (TX) or
    // three (RX) cycles before, with no clear since, and at most one word in
    // four cycles
    if (tx_in_valid) begin
      assume (age >= 3'd3 && tx_ready_q[1] && clear_q[1:0] == '0 && tx_valid_q == '0);
    end
    if (rx_in_valid) begin
      assume (age >= 3'd4 && rx_ready_q[2] && clear_q == '0 && rx_valid_q == '0);
    end

    if (age >= 3'd4) begin
      // Check the forward engine's input buffer and top entry flags
      if (u_lane.u_fwd.req_q || u_lane.u_fwd.next_top_valid) begin
        assert (u_lane.u_fwd.next_valid);
      end
      assert (!(u_lane.u_fwd.req_q && u_lane.u_fwd.next_top_valid));
      if (u_lane.u_fwd.ready_q) begin
        assert (!u_lane.u_fwd.next_valid);
      end

      // Check that work starts only from a word handed over
      if (work_fwd) begin
        assert (work_fwd_q[0] || tx_valid_q[0]);
      end
      if (work_inv) begin
        assert (work_inv_q[0] || rx_valid_q[0]);
      end

      // Check that a clear empties the lane
      if (clear_q[0]) begin
        assert (!work_fwd && !work_inv);
      end

      // Check that busy shows the work a cycle later, in the inverse engine
      // once the work is two cycles old, because its busy is registered twice
      if (work_fwd_q[0] && !rst_q) begin
        assert (tx_busy);
      end
      if (work_inv_q == 2'b11 && !rst_q) begin
        assert (rx_busy);
      end

      // Check that only work requests the top tables
      if (top_fwd_req) begin
        assert (work_fwd || tx_in_valid);
      end
      if (top_inv_req) begin
        assert (work_inv);
      end

      // Reach a finished word in each engine
      cover (u_lane.u_fwd.out_valid);
      cover (u_lane.u_inv.body_state == 3'd5);
    end
  end

endmodule
