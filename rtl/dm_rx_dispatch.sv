// RX amplitude ingress and dispatch

module dm_rx_dispatch #(
  parameter int LANES = 12
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             test_en,
  input  logic             run,

  input  logic             amp_valid,
  output logic             amp_ready,
  input  logic [127:0]     amp_data,

  output logic [LANES-1:0] lane_valid,
  output logic [127:0]     lane_data,
  input  logic [LANES-1:0] lane_ready,

  output logic             busy
);

  logic             clear;
  logic [LANES-1:0] ready_seen;
  logic [LANES-1:0] pointer;
  logic [LANES-1:0] pointer_next;
  logic [1:0]       sent_recently;
  logic             take;
  logic             ready_held;
  logic             bus_clk;

  assign clear = rst | flush;

  // Load an accepted beat straight onto the bus to the lane in turn
  // The ingress register is the bus register, because the RX path has no
  // cycle to spare under the latency limit.
  assign take = amp_valid & amp_ready;

  // Drop ready in the first cycle of a reset, before the flop is cleared
  assign amp_ready = ready_held & ~clear;
  assign pointer_next = take ? {pointer[LANES-2:0], pointer[LANES-1]} : pointer;

  // Keep ready from a flop. A lane receives at most one word in LANES cycles,
  // so the ready seen now for the next lane in turn still holds next cycle.
  always_ff @(posedge clk) begin
    if (clear) begin
      ready_held <= 1'b0;
      ready_seen <= '0;
      pointer <= LANES'(1);
      lane_valid <= '0;
      sent_recently <= 2'b00;
    end else begin
      ready_held <= run & (|(pointer_next & ready_seen));
      ready_seen <= lane_ready;
      pointer <= pointer_next;
      lane_valid <= take ? pointer : '0;
      sent_recently <= {sent_recently[0], |lane_valid};
    end
  end

  // Gate the bus register
  dm_clock_gate u_bus_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    lane_data <= amp_data;
  end

  // Cover the cycles before a lane reports the word as its own
  assign busy = (|lane_valid) | (|sent_recently);

endmodule
