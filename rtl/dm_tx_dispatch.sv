// TX word dispatch

module dm_tx_dispatch #(
  parameter int LANES = 12
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             test_en,

  input  logic             word_valid,
  output logic             word_ready,
  output logic             word_ready_next,
  input  logic [111:0]     word_data,

  output logic [LANES-1:0] lane_valid,
  output logic [111:0]     lane_data,
  input  logic [LANES-1:0] lane_ready,

  output logic             busy
);

  logic             clear;
  logic [LANES-1:0] ready_seen;
  logic [LANES-1:0] pointer;
  logic [LANES-1:0] pointer_next;
  logic [1:0]       sent_recently;
  logic             take;
  logic             bus_clk;

  assign clear = rst | flush;

  // Pick the lane in round-robin order
  assign word_ready = |(pointer & ready_seen);
  assign take = word_valid & word_ready;
  assign pointer_next = take ? {pointer[LANES-2:0], pointer[LANES-1]} : pointer;

  // Each lane receives at most one word in LANES cycles, so its ready as seen
  // one cycle ago still holds for the lane that is next in turn.
  assign word_ready_next = |(pointer_next & ready_seen);

  // Register the readies at this end and the bus at the source
  always_ff @(posedge clk) begin
    if (clear) begin
      ready_seen <= '0;
      pointer <= LANES'(1);
      lane_valid <= '0;
      sent_recently <= 2'b00;
    end else begin
      ready_seen <= lane_ready;
      pointer <= pointer_next;
      lane_valid <= take ? pointer : '0;
      sent_recently <= {sent_recently[0], |lane_valid};
    end
  end

  dm_clock_gate u_bus_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    lane_data <= word_data;
  end

  // Cover the cycles before a lane reports the word as its own
  assign busy = (|lane_valid) | (|sent_recently);

endmodule
