// RX payload word collector

module dm_rx_collector #(
  parameter int LANES = 12
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 flush,
  input  logic                 test_en,

  input  logic [LANES-1:0]     lane_valid,
  input  logic [112*LANES-1:0] lane_data,
  input  logic [5*LANES-1:0]   lane_inv_bot,
  input  logic [3*LANES-1:0]   lane_inv_mid,
  input  logic [LANES-1:0]     lane_inv_top,
  input  logic [LANES-1:0]     lane_len_err,
  output logic [LANES-1:0]     lane_ready,

  output logic                 word_valid,
  input  logic                 word_ready,
  input  logic                 word_ready_next,
  output logic [111:0]         word_data,

  output logic                 count_valid,
  output logic [4:0]           inv_bot,
  output logic [2:0]           inv_mid,
  output logic                 inv_top,
  output logic                 len_err,

  output logic                 busy
);

  logic             clear;
  logic [LANES-1:0] pointer;
  logic [LANES-1:0] pointer_next;
  logic [111:0]     selected_data;
  logic [4:0]       selected_bot;
  logic [2:0]       selected_mid;
  logic             selected_top;
  logic             selected_len;
  logic             transfer;
  logic             word_valid_next;
  logic             word_clk;

  assign clear = rst | flush;

  // Select the lane in turn from the one-hot pointer
  always_comb begin
    selected_data = '0;
    selected_bot = '0;
    selected_mid = '0;
    selected_top = 1'b0;
    selected_len = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      selected_data = selected_data | (lane_data[112*l +: 112] & {112{pointer[l]}});
      selected_bot = selected_bot | (lane_inv_bot[5*l +: 5] & {5{pointer[l]}});
      selected_mid = selected_mid | (lane_inv_mid[3*l +: 3] & {3{pointer[l]}});
      selected_top = selected_top | (lane_inv_top[l] & pointer[l]);
      selected_len = selected_len | (lane_len_err[l] & pointer[l]);
    end
  end

  assign transfer = |(lane_valid & lane_ready);
  assign pointer_next = transfer ? {pointer[LANES-2:0], pointer[LANES-1]} : pointer;
  assign word_valid_next = transfer | (word_valid & ~word_ready);

  // Offer the next lane a slot only when the word register will be free or
  // taken by the gearbox in the next cycle
  always_ff @(posedge clk) begin
    if (clear) begin
      pointer <= LANES'(1);
      lane_ready <= '0;
      word_valid <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      pointer <= pointer_next;
      lane_ready <= (~word_valid_next | word_ready_next) ? pointer_next : '0;
      word_valid <= word_valid_next;
      count_valid <= transfer;
    end
  end

  dm_clock_gate u_word_gate (
    .clk     (clk),
    .en      (transfer),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= selected_data;
    inv_bot <= selected_bot;
    inv_mid <= selected_mid;
    inv_top <= selected_top;
    len_err <= selected_len;
  end

  assign busy = word_valid;

endmodule
