// RX error counters

module dm_rx_counters (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         count_valid,
  input  logic [4:0]   inv_bot,
  input  logic [2:0]   inv_mid,
  input  logic         inv_top,
  input  logic         len_err,

  input  logic         snapshot,
  input  logic         clear,

  output logic [191:0] snapshot_data
);

  logic             reset_or_clear;
  logic [3:0]       carries;
  logic             carry_any;
  logic             add_valid;
  logic [3:0][4:0]  increment;
  logic [3:0][47:0] counter_read;
  logic             increment_clk;
  logic             low_clk;
  logic             snapshot_clk;

  assign reset_or_clear = rst | clear;

  // Register the counts near the counters
  // A clear keeps the word in flight, which then counts after the clear.
  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= count_valid;
    end
  end

  dm_clock_gate u_increment_gate (
    .clk     (clk),
    .en      (count_valid),
    .test_en (test_en),
    .gclk    (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    increment[0] <= inv_bot;
    increment[1] <= {2'b00, inv_mid};
    increment[2] <= {4'd0, inv_top};
    increment[3] <= {4'd0, len_err};
  end

  // Add into the low halves and carry into the high halves a cycle later
  dm_clock_gate u_low_gate (
    .clk     (clk),
    .en      (add_valid | carry_any | reset_or_clear),
    .test_en (test_en),
    .gclk    (low_clk)
  );

  for (genvar n = 0; n < 4; n++) begin : g_counter
    logic [23:0] low;
    logic [23:0] high;
    logic        carry;
    logic        full;
    logic [24:0] low_sum;
    logic        high_clk;

    assign low_sum = {1'b0, low} + {20'd0, increment[n]};

    // Restart from the word being added when the clear comes with one
    always_ff @(posedge low_clk) begin
      if (rst) begin
        low <= '0;
        carry <= 1'b0;
      end else if (clear) begin
        low <= add_valid ? 24'(increment[n]) : '0;
        carry <= 1'b0;
      end else if (add_valid) begin
        low <= low_sum[23:0];
        carry <= low_sum[24];
      end else begin
        carry <= 1'b0;
      end
    end

    dm_clock_gate u_high_gate (
      .clk     (clk),
      .en      (carry | reset_or_clear),
      .test_en (test_en),
      .gclk    (high_clk)
    );

    // Stop at the top value instead of wrapping
    always_ff @(posedge high_clk) begin
      if (reset_or_clear) begin
        high <= '0;
        full <= 1'b0;
      end else if (&high) begin
        full <= 1'b1;
      end else begin
        high <= high + 24'd1;
      end
    end

    assign carries[n] = carry;

    // Read the value with its pending carry
    assign counter_read[n] = (full | (carry & (&high))) ? '1 : {high + 24'(carry), low};
  end

  // Clear each carry in the cycle after it is taken into the high half
  assign carry_any = |carries;

  // Copy every counter in one cycle
  dm_clock_gate u_snapshot_gate (
    .clk     (clk),
    .en      (snapshot | rst),
    .test_en (test_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst) begin
      snapshot_data <= '0;
    end else begin
      snapshot_data <= counter_read;
    end
  end

endmodule
