// Histogram saturation properties

module histogram_saturation (
  input logic        clk,
  input logic        rst,
  input logic        beat_present,
  input logic        beat_taken,
  input logic [127:0] beat_data,
  input logic        clear
);

  logic [191:0] snapshot_data;
  logic [191:0] previous;
  logic [2:0]   quiet = 3'd0;

  // Snapshot every cycle, so the snapshot follows each counter
  dm_tx_histogram u_histogram (
    .clk           (clk),
    .rst           (rst),
    .test_en       (1'b0),
    .beat_present  (beat_present),
    .beat_taken    (beat_taken),
    .beat_data     (beat_data),
    .snapshot      (1'b1),
    .clear         (clear),
    .snapshot_data (snapshot_data)
  );

  // Toggle the clock at every solver step
  // The solver may otherwise hold the clock still for the whole induction
  // window, which proves nothing about the counters.
  logic clk_before;

  always @($global_clock) begin
    clk_before <= clk;
    assume (clk != clk_before);
  end

  // Count cycles without reset or clear
  always_ff @(posedge clk) begin
    previous <= snapshot_data;
    if (rst || clear) begin
      quiet <= 3'd0;
    end else if (quiet != 3'd7) begin
      quiet <= quiet + 3'd1;
    end
  end

  // Check that no counter goes down or jumps by more than a level count can add
  always_ff @(posedge clk) begin
    if (quiet >= 3'd3) begin
      for (int n = 0; n < 4; n++) begin
        assert (snapshot_data[48*n +: 48] >= previous[48*n +: 48]);
        assert (snapshot_data[48*n +: 48] - previous[48*n +: 48] <= 48'd127);
      end
    end
  end

endmodule
