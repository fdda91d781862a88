// TX amplitude histogram

module dm_tx_histogram (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         beat_present,
  input  logic         beat_taken,
  input  logic [127:0] beat_data,

  input  logic         snapshot,
  input  logic         clear,

  output logic [191:0] snapshot_data
);

  // Per level: part[level][group] counts the level in 16 amplitudes
  logic [3:0][3:0][4:0] part;
  logic [3:0][3:0][4:0] part_next;
  logic [3:0][6:0]      level_count;
  logic [3:0][6:0]      level_count_next;
  logic                 taken_seen;
  logic                 count_valid;
  logic [3:0][47:0]     counter_read;

  logic        part_clk;
  logic        count_clk;
  logic        low_clk;
  logic        snapshot_clk;
  logic        reset_or_clear;
  logic [3:0]  carries;
  logic        carry_any;

  assign reset_or_clear = rst | clear;

  // Add 16 bits as a balanced tree
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // Count each level in groups of 16 amplitudes
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      for (int group = 0; group < 4; group++) begin
        logic [15:0] match;
        for (int a = 0; a < 16; a++) begin
          match[a] = (beat_data[2*(16*group+a) +: 2] == 2'(level));
        end
        part_next[level][group] = count_ones(match);
      end
    end
  end

  // Add the groups of each level
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      level_count_next[level] = 7'(part[level][0]) + 7'(part[level][1])
                              + 7'(part[level][2]) + 7'(part[level][3]);
    end
  end

  // Track the beats through the pipeline
  // A clear keeps the beats in flight. The snapshot taken with it copies the
  // counters before they hold these beats, so the counts after the clear do.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken_seen <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      taken_seen <= beat_taken;
      count_valid <= taken_seen;
    end
  end

  dm_clock_gate u_part_gate (
    .clk     (clk),
    .en      (beat_present),
    .test_en (test_en),
    .gclk    (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part <= part_next;
  end

  dm_clock_gate u_count_gate (
    .clk     (clk),
    .en      (taken_seen),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    level_count <= level_count_next;
  end

  // Add into the low halves and carry into the high halves a cycle later
  dm_clock_gate u_low_gate (
    .clk     (clk),
    .en      (count_valid | carry_any | reset_or_clear),
    .test_en (test_en),
    .gclk    (low_clk)
  );

  for (genvar level = 0; level < 4; level++) begin : g_level
    logic [23:0] low;
    logic [23:0] high;
    logic        carry;
    logic        full;
    logic [24:0] low_sum;
    logic        high_clk;

    assign low_sum = {1'b0, low} + {18'd0, level_count[level]};

    // Restart from the beat being added when the clear comes with one
    always_ff @(posedge low_clk) begin
      if (rst) begin
        low <= '0;
        carry <= 1'b0;
      end else if (clear) begin
        low <= count_valid ? 24'(level_count[level]) : '0;
        carry <= 1'b0;
      end else if (count_valid) begin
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

    assign carries[level] = carry;

    // Read the value with its pending carry
    assign counter_read[level] = (full | (carry & (&high))) ? '1 : {high + 24'(carry), low};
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
