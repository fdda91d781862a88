// Forward engine

module dm_fwd_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         test_en,

  input  logic [3:0]   fmt_top_width,
  input  logic [39:0]  fmt_mid_base,
  input  logic [15:0]  fmt_mid_width,
  input  logic [27:0]  fmt_mid_span,
  input  logic [39:0]  fmt_bot_base,
  input  logic [15:0]  fmt_bot_width,

  input  logic         tx_in_valid,
  input  logic [111:0] tx_in_data,
  output logic         tx_in_ready,

  output logic         tx_out_valid,
  output logic [127:0] tx_out_data,
  input  logic         tx_out_ready,

  output logic         tx_busy,

  output logic         top_fwd_req,
  output logic [7:0]   top_fwd_index,
  input  logic         top_fwd_rsp_valid,
  input  logic [7:0]   top_fwd_rsp_data,

  input  logic         ld_fwd_we,
  input  logic         ld_fwd_re,
  input  logic [7:0]   ld_addr,
  input  logic [31:0]  ld_wdata,
  output logic         ld_fwd_rvalid,
  output logic [31:0]  ld_fwd_rdata
);

  localparam int LAST_SLOT = 19;

  function automatic logic [7:0] width_mask(input logic [3:0] width);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      width_mask[bit_index] = bit_index < width;
    end
  endfunction

  // Split the format bundle
  logic [3:0] top_width;
  logic [7:0] top_mask;
  logic [9:0] mid_base [4];
  logic [3:0] mid_width [4];
  logic [7:0] mid_mask [4];
  logic [6:0] mid_span [4];
  logic [9:0] bot_base [4];
  logic [3:0] bot_width [4];

  assign top_width = fmt_top_width;
  assign top_mask = width_mask(fmt_top_width);

  for (genvar class_index = 0; class_index < 4; class_index++) begin : g_class
    assign mid_base[class_index] = fmt_mid_base[10*class_index +: 10];
    assign mid_width[class_index] = fmt_mid_width[4*class_index +: 4];
    assign mid_mask[class_index] = width_mask(fmt_mid_width[4*class_index +: 4]);
    assign mid_span[class_index] = fmt_mid_span[7*class_index +: 7];
    assign bot_base[class_index] = fmt_bot_base[10*class_index +: 10];
    assign bot_width[class_index] = fmt_bot_width[4*class_index +: 4];
  end

  logic         clear;
  logic         ready_q;

  logic         accept;
  logic         next_valid;
  logic         next_valid_d;
  logic [111:0] next_word;
  logic         req_q;
  logic         rsp_take;
  logic         next_top_valid;
  logic [7:0]   next_top;
  logic [7:0]   top_now;

  logic         active;
  logic [4:0]   slot;
  logic         start;
  logic         hold_last;
  logic         issue;
  logic [111:0] cur_word;
  logic [7:0]   cur_top;
  logic [6:0]   group_pos [1:3];
  logic [6:0]   group_start [4];

  logic [6:0]   field_pos;
  logic [9:0]   field_base;
  logic [3:0]   field_width;
  logic [7:0]   field_value;
  logic [9:0]   sequence_entry;

  logic [7:0]   first_field;
  logic [9:0]   first_candidate [4];
  logic [9:0]   first_entry;
  logic [9:0]   engine_entry;

  logic         param_is_mid;
  logic [1:0]   param_class;
  logic [6:0]   pos_a;
  logic [6:0]   pos_b;
  logic [6:0]   next_pos;
  logic [3:0]   bottom_index;
  logic [1:0]   group_index;
  logic [31:0]  mid_flat;

  logic         ld_access;
  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [31:0]  wdata_q;
  logic [31:0]  rdata;

  logic         tag1_valid;
  logic [4:0]   tag1_slot;
  logic [1:0]   tag1_byte;
  logic         tag2_valid;
  logic [4:0]   tag2_slot;
  logic [1:0]   tag2_byte;
  logic         ld_read1;
  logic         ld_read2;
  logic         ld_rvalid_q;

  logic [7:0]   sram_byte;
  logic [7:0]   mid_entry [4];
  logic [119:0] amp_shift;
  logic         amp_load;
  logic         out_load;
  logic         out_valid;
  logic [127:0] out_word;

  assign clear = rst | flush;

  // Input buffer
  assign accept = tx_in_valid && !clear;
  assign next_valid_d = accept || (next_valid && !start);

  always_ff @(posedge clk) begin
    if (clear) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= next_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !next_valid_d;
    end
  end

  assign tx_in_ready = ready_q;

  logic next_clk;

  dm_clock_gate u_next_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (test_en),
    .gclk    (next_clk)
  );

  // Extract the field at bit kt as the word arrives, to keep the shift off
  // the M0 address path
  always_ff @(posedge next_clk) begin
    next_word <= tx_in_data;
    first_field <= 8'(tx_in_data[15:0] >> top_width);
  end

  // Top request, straight from the input register when the word arrives
  assign top_fwd_req = tx_in_valid || req_q;
  assign top_fwd_index = (tx_in_valid ? tx_in_data[7:0] : next_word[7:0]) & top_mask;

  // Take a response only for the request still pending
  // A request granted up to the flush cycle is answered up to two cycles
  // after it. The flush clears req_q and ready, so the earliest new word
  // sets req_q three cycles after the flush and such a stale response is
  // dropped.
  assign rsp_take = top_fwd_rsp_valid && req_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      req_q <= 1'b0;
    end else begin
      req_q <= accept || (req_q && !rsp_take);
    end
  end

  // Hold a top entry that arrives before the engine is free
  always_ff @(posedge clk) begin
    if (clear) begin
      next_top_valid <= 1'b0;
    end else begin
      next_top_valid <= (next_top_valid || rsp_take) && !start;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_take) begin
      next_top <= top_fwd_rsp_data;
    end
  end

  assign top_now = next_top_valid ? next_top : top_fwd_rsp_data;

  // Read sequence
  // The start cycle computes M0, then slots 1 to 19 compute M1 to M3 and
  // B0 to B15. B15 waits while the output buffer is full, because its data
  // goes straight into the output buffer.
  assign start = !active && next_valid && (next_top_valid || rsp_take);
  assign hold_last = slot == 5'(LAST_SLOT) && out_valid;
  assign issue = active && !hold_last;

  always_ff @(posedge clk) begin
    if (clear) begin
      active <= 1'b0;
      slot <= 5'd0;
    end else if (start) begin
      active <= 1'b1;
      slot <= 5'd1;
    end else if (issue) begin
      active <= slot != 5'(LAST_SLOT);
      slot <= slot + 5'd1;
    end
  end

  logic cur_clk;

  dm_clock_gate u_cur_gate (
    .clk     (clk),
    .en      (start),
    .test_en (test_en),
    .gclk    (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_word <= next_word;
    cur_top <= top_now;
  end

  // M0 address
  // The top entry comes over a long wire, so only the class select follows
  // it. The entry is added up for every class in advance.
  for (genvar class_index = 0; class_index < 4; class_index++) begin : g_first
    assign first_candidate[class_index] = mid_base[class_index] + {2'b00, first_field & mid_mask[class_index]};
  end

  assign first_entry = first_candidate[top_now[1:0]];

  // Later addresses from the registered field position, base and width
  assign field_value = 8'(cur_word >> field_pos) & width_mask(field_width);
  assign sequence_entry = field_base + {2'b00, field_value};
  assign engine_entry = start ? first_entry : sequence_entry;

  // Select the next read's class and field position
  assign group_start[0] = {3'b000, top_width};
  assign group_start[1] = group_pos[1];
  assign group_start[2] = group_pos[2];
  assign group_start[3] = group_pos[3];

  assign mid_flat = {mid_entry[3], mid_entry[2], mid_entry[1], mid_entry[0]};
  assign bottom_index = 4'(slot - 5'd3);
  assign group_index = slot[3:2];

  always_comb begin
    param_is_mid = 1'b0;
    param_class = mid_flat[2*bottom_index +: 2];
    pos_a = field_pos;
    pos_b = {3'b000, field_width};
    if (start) begin
      param_is_mid = 1'b1;
      param_class = top_now[3:2];
      pos_a = {3'b000, top_width};
      pos_b = mid_span[top_now[1:0]];
    end else if (slot == 5'd1) begin
      param_is_mid = 1'b1;
      param_class = cur_top[5:4];
      pos_b = mid_span[cur_top[3:2]];
    end else if (slot == 5'd2) begin
      param_is_mid = 1'b1;
      param_class = cur_top[7:6];
      pos_b = mid_span[cur_top[5:4]];
    end else if (slot[1:0] == 2'd3) begin
      pos_a = group_start[group_index];
      pos_b = {3'b000, mid_width[cur_top[2*group_index +: 2]]};
    end
  end

  assign next_pos = pos_a + pos_b;

  always_ff @(posedge clk) begin
    if (start || issue) begin
      field_pos <= next_pos;
      if (param_is_mid) begin
        field_base <= mid_base[param_class];
        field_width <= mid_width[param_class];
      end else begin
        field_base <= bot_base[param_class];
        field_width <= bot_width[param_class];
      end
    end
  end

  // Keep the middle groups' positions for their bottom reads
  always_ff @(posedge clk) begin
    if (start) begin
      group_pos[1] <= next_pos;
    end
    if (issue && slot == 5'd1) begin
      group_pos[2] <= next_pos;
    end
    if (issue && slot == 5'd2) begin
      group_pos[3] <= next_pos;
    end
  end

  // SRAM inputs, taken by the loader while the engine is empty
  assign ld_access = ld_fwd_we || ld_fwd_re;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ld_access || ((start || issue) && !flush);
      we_q <= ld_fwd_we;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_access) begin
      addr_q <= ld_addr;
    end else begin
      addr_q <= engine_entry[9:2];
    end
  end

  logic wdata_clk;

  dm_clock_gate u_wdata_gate (
    .clk     (clk),
    .en      (ld_fwd_we),
    .test_en (test_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= ld_wdata;
  end

  dm_fwd_ram u_fwd_ram (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata (wdata_q),
    .rdata (rdata)
  );

  // Track each read to its data cycle
  always_ff @(posedge clk) begin
    if (clear) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= start || issue;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_slot <= start ? 5'd0 : slot;
    tag1_byte <= engine_entry[1:0];
    tag2_slot <= tag1_slot;
    tag2_byte <= tag1_byte;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_read1 <= 1'b0;
      ld_read2 <= 1'b0;
      ld_rvalid_q <= 1'b0;
    end else begin
      ld_read1 <= ld_fwd_re;
      ld_read2 <= ld_read1;
      ld_rvalid_q <= ld_read2;
    end
  end

  assign sram_byte = rdata[8*tag2_byte +: 8];

  // Middle entries, also the loader's read data register
  for (genvar group = 0; group < 4; group++) begin : g_mid
    logic       mid_clk;
    logic [7:0] value;

    dm_clock_gate u_mid_gate (
      .clk     (clk),
      .en      ((tag2_valid && tag2_slot == 5'(group)) || ld_read2),
      .test_en (test_en),
      .gclk    (mid_clk)
    );

    always_ff @(posedge mid_clk) begin
      if (ld_read2) begin
        value <= rdata[8*group +: 8];
      end else begin
        value <= sram_byte;
      end
    end

    assign mid_entry[group] = value;
  end

  assign ld_fwd_rdata = mid_flat;
  assign ld_fwd_rvalid = ld_rvalid_q;

  // Shift in amplitude bytes B0 to B14
  assign amp_load = tag2_valid && tag2_slot >= 5'd4 && tag2_slot != 5'(LAST_SLOT);
  assign out_load = tag2_valid && tag2_slot == 5'(LAST_SLOT);

  logic amp_clk;

  dm_clock_gate u_amp_gate (
    .clk     (clk),
    .en      (amp_load),
    .test_en (test_en),
    .gclk    (amp_clk)
  );

  always_ff @(posedge amp_clk) begin
    amp_shift <= {sram_byte, amp_shift[119:8]};
  end

  // Output buffer, loaded with B15 straight from the SRAM
  logic out_clk;

  dm_clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (test_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_word <= {sram_byte, amp_shift};
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (tx_out_ready) begin
      out_valid <= 1'b0;
    end
  end

  assign tx_out_valid = out_valid;
  assign tx_out_data = out_word;
  assign tx_busy = next_valid || active || tag1_valid || tag2_valid || out_valid;

endmodule
