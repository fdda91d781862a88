// TX amplitude collector and egress

module dm_tx_collector #(
  parameter int LANES = 12
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 flush,
  input  logic                 test_en,

  input  logic [LANES-1:0]     lane_valid,
  input  logic [128*LANES-1:0] lane_data,
  output logic [LANES-1:0]     lane_ready,

  output logic                 amp_valid,
  input  logic                 amp_ready,
  output logic [127:0]         amp_data,

  output logic                 busy
);

  logic [LANES-1:0] pointer;
  logic [LANES-1:0] pointer_next;
  logic [127:0]     selected;
  logic             transfer;
  logic             egress_free;
  logic             egress_load;
  logic             skid_load;
  logic [127:0]     skid_data;
  logic             skid_valid;
  logic             skid_valid_next;
  logic             egress_clk;
  logic             skid_clk;

  // Select the lane in turn from the one-hot pointer
  always_comb begin
    selected = '0;
    for (int l = 0; l < LANES; l++) begin
      selected = selected | (lane_data[128*l +: 128] & {128{pointer[l]}});
    end
  end

  assign transfer = |(lane_valid & lane_ready);
  assign pointer_next = transfer ? {pointer[LANES-2:0], pointer[LANES-1]} : pointer;

  // Steer into the egress register or the skid buffer
  assign egress_free = ~amp_valid | amp_ready;
  assign egress_load = egress_free & (skid_valid | transfer);
  assign skid_load = transfer & ~egress_free;
  assign skid_valid_next = skid_valid ? ~egress_free : skid_load;

  // Update control state. The lane ready is a flop, so the port ready goes no
  // further than this band.
  // Keep a beat that a soft reset finds at the port until it is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= LANES'(1);
      lane_ready <= '0;
      amp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      pointer <= LANES'(1);
      lane_ready <= '0;
      amp_valid <= amp_valid & ~amp_ready;
      skid_valid <= 1'b0;
    end else begin
      pointer <= pointer_next;
      lane_ready <= skid_valid_next ? '0 : pointer_next;
      amp_valid <= skid_valid | transfer | ~egress_free;
      skid_valid <= skid_valid_next;
    end
  end

  // Gate the egress and skid registers
  dm_clock_gate u_egress_gate (
    .clk     (clk),
    .en      (egress_load),
    .test_en (test_en),
    .gclk    (egress_clk)
  );

  dm_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (test_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge egress_clk) begin
    amp_data <= skid_valid ? skid_data : selected;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= selected;
  end

  assign busy = amp_valid | skid_valid;

endmodule
