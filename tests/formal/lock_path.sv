// Path work and busy

module lock_path #(
  parameter int LANES = 12
) (
  input logic             clk,
  input logic             rst,
  input logic             flush,
  input logic             run,
  input logic [6:0]       payload_bits,
  input logic             pay_valid,
  input logic [127:0]     pay_data,
  input logic [LANES-1:0] tx_lane_ready,
  input logic             amp_valid,
  input logic [127:0]     amp_data,
  input logic [LANES-1:0] rx_lane_ready
);

  logic             word_valid;
  logic             word_ready;
  logic             word_ready_next;
  logic [111:0]     word_data;
  logic             gearbox_busy;
  logic [LANES-1:0] tx_lane_valid;
  logic             tx_busy;
  logic [LANES-1:0] rx_lane_valid;
  logic             rx_busy;

  /* verilator lint_off UNUSEDSIGNAL */
  logic             pay_ready;
  logic [6:0]       residue_bits;
  logic [111:0]     tx_lane_data;
  logic             amp_ready;
  logic [127:0]     rx_lane_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Gearbox and both dispatches, with the lanes' readies free
  dm_tx_gearbox u_gearbox (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .test_en         (1'b0),
    .run             (run),
    .payload_bits    (payload_bits),
    .pay_valid       (pay_valid),
    .pay_ready       (pay_ready),
    .pay_data        (pay_data),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_ready_next (word_ready_next),
    .word_data       (word_data),
    .residue_bits    (residue_bits),
    .busy            (gearbox_busy)
  );

  dm_tx_dispatch #(
    .LANES (LANES)
  ) u_tx_dispatch (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .test_en         (1'b0),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_ready_next (word_ready_next),
    .word_data       (word_data),
    .lane_valid      (tx_lane_valid),
    .lane_data       (tx_lane_data),
    .lane_ready      (tx_lane_ready),
    .busy            (tx_busy)
  );

  dm_rx_dispatch #(
    .LANES (LANES)
  ) u_rx_dispatch (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .test_en    (1'b0),
    .run        (run),
    .amp_valid  (amp_valid),
    .amp_ready  (amp_ready),
    .amp_data   (amp_data),
    .lane_valid (rx_lane_valid),
    .lane_data  (rx_lane_data),
    .lane_ready (rx_lane_ready),
    .busy       (rx_busy)
  );

  // Name the work held by the path
  logic clear;
  logic work;

  assign clear = rst || flush;
  assign work = u_gearbox.word_valid || u_gearbox.have_word || tx_lane_valid != '0 || rx_lane_valid != '0;

  // Start from a reset
  logic [2:0] age = 3'd0;

  always @(posedge clk) begin
    if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  // Keep the last cycles
  logic [2:0]       clear_q;
  logic [1:0]       run_q;
  logic [6:0]       payload_q;
  logic             work_q;
  logic [LANES-1:0] tx_valid_q [3];
  logic [LANES-1:0] rx_valid_q [3];
  logic [LANES-1:0] tx_ready_q [2];
  logic [LANES-1:0] rx_ready_q [3];

  always @(posedge clk) begin
    clear_q <= {clear_q[1:0], clear};
    run_q <= {run_q[0], run};
    payload_q <= payload_bits;
    work_q <= work;
    tx_valid_q <= '{tx_lane_valid, tx_valid_q[0], tx_valid_q[1]};
    rx_valid_q <= '{rx_lane_valid, rx_valid_q[0], rx_valid_q[1]};
    tx_ready_q <= '{tx_lane_ready, tx_ready_q[0]};
    rx_ready_q <= '{rx_lane_ready, rx_ready_q[0], rx_ready_q[1]};
  end

  // Find each pointer's lane
  function automatic logic one_hot(input logic [LANES-1:0] value);
    return value != '0 && (value & (value - 1'b1)) == '0;
  endfunction

  always @* begin
    if (age == 3'd0) begin
      assume (rst);
    end

    // Keep the word size in the range that the registers accept
    assume (payload_bits >= 7'd43 && payload_bits <= 7'd112);

    if (age >= 3'd4) begin
      // Check that the pointers stay one-hot, just after the last lane served
      assert (one_hot(u_tx_dispatch.pointer));
      assert (one_hot(u_rx_dispatch.pointer));
      assert (tx_lane_valid == '0 || {tx_lane_valid[LANES-2:0], tx_lane_valid[LANES-1]} == u_tx_dispatch.pointer);
      assert (rx_lane_valid == '0 || {rx_lane_valid[LANES-2:0], rx_lane_valid[LANES-1]} == u_rx_dispatch.pointer);

      // Check that busy covers the work, and the RX word just handed over
      if (work) begin
        assert (gearbox_busy || tx_busy || rx_busy);
      end
      if (rx_valid_q[0] != '0 && !clear_q[0]) begin
        assert (rx_busy);
      end

      // Check that work starts only from a beat taken under run or a new word size
      if (work) begin
        assert (work_q || run_q[1] || payload_bits != payload_q);
      end

      // Check that a clear empties the path
      if (clear_q[0]) begin
        assert (!work);
      end

      // Check the hand-over rules that the lane proof assumes
      for (int lane = 0; lane < LANES; lane++) begin
        if (tx_lane_valid[lane]) begin
          assert (tx_ready_q[1][lane] && clear_q[1:0] == '0);
          assert (!tx_valid_q[0][lane] && !tx_valid_q[1][lane] && !tx_valid_q[2][lane]);
        end
        if (rx_lane_valid[lane]) begin
          assert (rx_ready_q[2][lane] && clear_q == '0);
          assert (!rx_valid_q[0][lane] && !rx_valid_q[1][lane] && !rx_valid_q[2][lane]);
        end
      end
    end
  end

endmodule
