// RX payload gearbox and egress

module dm_rx_gearbox (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         test_en,
  input  logic         flush_residue,
  input  logic [6:0]   payload_bits,

  input  logic         word_valid,
  output logic         word_ready,
  output logic         word_ready_next,
  input  logic [111:0] word_data,

  output logic         pay_valid,
  input  logic         pay_ready,
  output logic [127:0] pay_data,

  output logic [6:0]   residue_bits,
  output logic         busy
);

  // The residue holds residue_bits bits at the bottom and zeros above them
  logic [127:0] residue;
  logic         clear;
  logic [7:0]   limit;
  logic [112:0] shift_1;
  logic [114:0] shift_2;
  logic [118:0] shift_4;
  logic [126:0] shift_8;
  logic [142:0] shift_16;
  logic [174:0] shift_32;
  logic [238:0] merged;
  logic [7:0]   total;
  logic         overflow;
  logic         accept;
  logic         send_residue;
  logic         push;
  logic [127:0] push_data;
  logic [6:0]   residue_bits_next;
  logic         egress_free;
  logic         egress_load;
  logic         skid_load;
  logic [127:0] skid_data;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         residue_load;
  logic         residue_clk;
  logic         egress_clk;
  logic         skid_clk;

  assign clear = rst | flush;
  assign limit = 8'd128 - {1'b0, payload_bits};

  // Place the word above the residue with one log shifter, smallest step
  // first so that each stage is only as wide as its result
  assign shift_1 = residue_bits[0] ? {word_data, 1'b0} : {1'b0, word_data};
  assign shift_2 = residue_bits[1] ? {shift_1, 2'b00} : {2'b00, shift_1};
  assign shift_4 = residue_bits[2] ? {shift_2, 4'd0} : {4'd0, shift_2};
  assign shift_8 = residue_bits[3] ? {shift_4, 8'd0} : {8'd0, shift_4};
  assign shift_16 = residue_bits[4] ? {shift_8, 16'd0} : {16'd0, shift_8};
  assign shift_32 = residue_bits[5] ? {shift_16, 32'd0} : {32'd0, shift_16};
  assign merged = residue_bits[6] ? {shift_32, 64'd0} : {64'd0, shift_32};
  assign total = {1'b0, residue_bits} + {1'b0, payload_bits};
  assign overflow = total[7];

  // Take the word unless its full beat finds no room
  assign accept = word_valid & (~overflow | ~skid_valid);
  assign word_ready = accept;

  // Send the partial beat on command, zero-filled
  assign send_residue = flush_residue & ~word_valid & ~skid_valid & (residue_bits != 7'd0);

  assign push = (accept & overflow) | send_residue;
  assign push_data = send_residue ? residue : (residue | merged[127:0]);
  assign residue_bits_next = accept ? total[6:0] : (send_residue ? 7'd0 : residue_bits);

  // Predict whether a word held next cycle will be taken
  assign word_ready_next = ({1'b0, residue_bits_next} < limit) | ~skid_valid_next;

  // Steer into the egress register or the skid buffer
  assign egress_free = ~pay_valid | pay_ready;
  assign egress_load = egress_free & (skid_valid | push);
  assign skid_load = push & ~egress_free;
  assign skid_valid_next = skid_valid ? ~egress_free : skid_load;

  // Keep a beat that a soft reset finds at the port until it is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      residue_bits <= 7'd0;
      pay_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      residue_bits <= 7'd0;
      pay_valid <= pay_valid & ~pay_ready;
      skid_valid <= 1'b0;
    end else begin
      residue_bits <= residue_bits_next;
      pay_valid <= skid_valid | push | ~egress_free;
      skid_valid <= skid_valid_next;
    end
  end

  // Keep the residue clean above its count, so that it can be ORed in
  assign residue_load = accept | send_residue | clear;

  dm_clock_gate u_residue_gate (
    .clk     (clk),
    .en      (residue_load),
    .test_en (test_en),
    .gclk    (residue_clk)
  );

  always_ff @(posedge residue_clk) begin
    if (clear | send_residue) begin
      residue <= '0;
    end else if (overflow) begin
      residue <= {17'd0, merged[238:128]};
    end else begin
      residue <= residue | merged[127:0];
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
    pay_data <= skid_valid ? skid_data : push_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

  assign busy = pay_valid | skid_valid;

endmodule
