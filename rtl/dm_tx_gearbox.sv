// TX payload gearbox

module dm_tx_gearbox (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         test_en,
  input  logic         run,
  input  logic [6:0]   payload_bits,

  input  logic         pay_valid,
  output logic         pay_ready,
  input  logic [127:0] pay_data,

  output logic         word_valid,
  input  logic         word_ready,
  input  logic         word_ready_next,
  output logic [111:0] word_data,

  output logic [6:0]   residue_bits,
  output logic         busy
);

  // Two beat slots hold the payload, older below newer. The next word starts
  // at bit 'start' of the pair, which never exceeds 128.
  logic [127:0] older;
  logic [127:0] newer;
  logic         newer_valid;
  logic [7:0]   start;

  logic         clear;
  logic [7:0]   limit;
  logic [111:0] word_mask;
  logic [239:0] window;
  logic [174:0] shift_64;
  logic [142:0] shift_32;
  logic [126:0] shift_16;
  logic [118:0] shift_8;
  logic [114:0] shift_4;
  logic [112:0] shift_2;
  logic [111:0] shift_1;
  logic [111:0] cut_bits;
  logic         have_word;
  logic         word_free;
  logic         cut;
  logic [8:0]   start_plus;
  logic [8:0]   start_after;
  logic         advance;
  logic [7:0]   start_next;
  logic         take;
  logic         ready_held;
  logic         newer_valid_next;
  logic         word_valid_next;
  logic         room_next;
  logic [8:0]   held_next;

  logic         older_clk;
  logic         newer_clk;
  logic         word_clk;

  assign clear = rst | flush;

  // Decode the static word size
  assign limit = 8'd128 - {1'b0, payload_bits};

  always_comb begin
    for (int i = 0; i < 112; i++) begin
      word_mask[i] = (i < payload_bits);
    end
  end

  // Cut the next word with one log shifter, largest step first to keep the
  // stages narrow. A start of 128 has its low bits clear, and no word reaches
  // bit 240.
  assign window = {newer[111:0], older};
  assign shift_64 = start[6] ? window[238:64] : window[174:0];
  assign shift_32 = start[5] ? shift_64[174:32] : shift_64[142:0];
  assign shift_16 = start[4] ? shift_32[142:16] : shift_32[126:0];
  assign shift_8 = start[3] ? shift_16[126:8] : shift_16[118:0];
  assign shift_4 = start[2] ? shift_8[118:4] : shift_8[114:0];
  assign shift_2 = start[1] ? shift_4[114:2] : shift_4[112:0];
  assign shift_1 = start[0] ? shift_2[112:1] : shift_2[111:0];
  assign cut_bits = start[7] ? window[239:128] : shift_1;

  // Decide the cut and the slot advance
  assign have_word = newer_valid | (start <= limit);
  assign word_free = ~word_valid | word_ready;
  assign cut = have_word & word_free;
  assign start_plus = {1'b0, start} + {2'b00, payload_bits};
  assign start_after = cut ? start_plus : {1'b0, start};
  assign advance = newer_valid & (start_after >= 9'd128);
  assign start_next = advance ? 8'(start_after - 9'd128) : start_after[7:0];

  // Take a beat only into a free or advancing slot
  assign take = pay_valid & pay_ready;

  // Drop ready in the first cycle of a reset, before the flop is cleared
  assign pay_ready = ready_held & ~clear;
  assign newer_valid_next = take | (newer_valid & ~advance);
  assign word_valid_next = cut | (word_valid & ~word_ready);

  // Predict room for a beat in the next cycle. The newer slot frees when the
  // older one runs out, which needs a word cut unless nothing is left in it.
  assign room_next = ~newer_valid_next
                   | start_next[7]
                   | ((start_next >= limit) & (~word_valid_next | word_ready_next));

  // Count the bits held
  assign held_next = (newer_valid_next ? 9'd256 : 9'd128) - {1'b0, start_next};

  // Update control state
  always_ff @(posedge clk) begin
    if (clear) begin
      newer_valid <= 1'b0;
      word_valid <= 1'b0;
      start <= 8'd128;
      ready_held <= 1'b0;
      residue_bits <= 7'd0;
    end else begin
      newer_valid <= newer_valid_next;
      word_valid <= word_valid_next;
      start <= start_next;
      ready_held <= run & room_next;
      residue_bits <= (held_next > 9'd127) ? 7'd127 : held_next[6:0];
    end
  end

  // Gate the beat slots and the word register
  dm_clock_gate u_older_gate (
    .clk     (clk),
    .en      (advance),
    .test_en (test_en),
    .gclk    (older_clk)
  );

  dm_clock_gate u_newer_gate (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (newer_clk)
  );

  dm_clock_gate u_word_gate (
    .clk     (clk),
    .en      (cut),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge older_clk) begin
    older <= newer;
  end

  always_ff @(posedge newer_clk) begin
    newer <= pay_data;
  end

  always_ff @(posedge word_clk) begin
    word_data <= cut_bits & word_mask;
  end

  assign busy = word_valid | have_word;

endmodule
