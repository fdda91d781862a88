// Inverse engine

module dm_inv_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         test_en,

  input  logic [6:0]   fmt_payload_bits,
  input  logic [3:0]   fmt_top_width,
  input  logic [15:0]  fmt_mid_width,
  input  logic [27:0]  fmt_mid_span,
  input  logic [15:0]  fmt_bot_width,

  input  logic         rx_in_valid,
  input  logic [127:0] rx_in_data,
  output logic         rx_in_ready,

  output logic         rx_out_valid,
  output logic [111:0] rx_out_data,
  output logic [4:0]   rx_out_inv_bot,
  output logic [2:0]   rx_out_inv_mid,
  output logic         rx_out_inv_top,
  output logic         rx_out_len_err,
  input  logic         rx_out_ready,

  output logic         rx_busy,

  output logic         top_inv_req,
  output logic [7:0]   top_inv_pattern,
  input  logic         top_inv_rsp_valid,
  input  logic [8:0]   top_inv_rsp_data,

  input  logic         ld_inv_we,
  input  logic         ld_inv_re,
  input  logic [7:0]   ld_addr,
  input  logic [63:0]  ld_wdata,
  output logic         ld_inv_rvalid,
  output logic [63:0]  ld_inv_rdata
);

  localparam logic [2:0] BODY_EMPTY = 3'd0;
  localparam logic [2:0] BODY_PLACE1 = 3'd1;
  localparam logic [2:0] BODY_PLACE2 = 3'd2;
  localparam logic [2:0] BODY_PLACE3 = 3'd3;
  localparam logic [2:0] BODY_NO_TOP = 3'd4;
  localparam logic [2:0] BODY_FULL = 3'd5;

  logic         clear;

  logic [1:0]   buffer_valid;
  logic [1:0]   buffer_valid_next;
  logic [1:0]   buffer_write;
  logic         write_pointer;
  logic         read_pointer;
  logic [127:0] buffer_word [2];
  logic [127:0] read_word;
  logic         buffer_release;

  logic         read_active;
  logic [4:0]   read_slot;
  logic         read_middle;
  logic [3:0]   read_index;
  logic         last_slot;
  logic         awaiting_place;
  logic         loader_access;
  logic         start_word;
  logic         next_active;
  logic [4:0]   next_slot;
  logic         next_middle;
  logic [3:0]   next_index;
  logic [7:0]   bottom_pattern;
  logic [7:0]   live_pattern;
  logic [7:0]   held_pattern;
  logic [7:0]   next_address;

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_address;
  logic [63:0]  ram_wdata;
  logic [63:0]  ram_rdata;
  logic         wdata_clk;

  logic         live_valid;
  logic         live_middle;
  logic [3:0]   live_index;
  logic         live_final;
  logic         live_capture;
  logic         loader_read;
  logic         loader_live;

  logic         data_valid;
  logic         data_middle;
  logic [3:0]   data_index;
  logic [10:0]  data_bottom_fields;
  logic [10:0]  data_middle_fields;
  logic [20:0]  data_low_other;
  logic [20:0]  data_high_other;
  logic [63:0]  data_word;
  logic         fields_clk;
  logic         other_clk;

  logic [1:0]   data_group;
  logic         data_first;
  logic         bottom_event;
  logic         middle_event;
  logic         final_event;

  logic [7:0]   bottom_index;
  logic [1:0]   bottom_class;
  logic         bottom_valid;
  logic [3:0]   bottom_width;
  logic [7:0]   bottom_masked;
  logic [7:0]   middle_index;
  logic [1:0]   middle_class_new;
  logic         middle_valid;
  logic [3:0]   middle_width;
  logic [7:0]   middle_masked;
  logic [6:0]   middle_span;

  logic [4:0]   fill [2];
  logic [4:0]   fill_base;
  logic [31:0]  append_bits;
  logic [39:0]  content [4];
  logic [31:0]  selected_content;
  logic [31:0]  bottom_content;
  logic [39:0]  middle_content;
  logic [39:0]  content_bus;

  logic [1:0]   previous_class;
  logic [1:0]   earlier_class;
  logic [3:0]   flag;
  logic [1:0]   middle_class [4];
  logic [4:0]   bottom_invalid_count;
  logic [2:0]   middle_invalid_count;
  logic [8:0]   front1;
  logic [8:0]   front2;

  logic [6:0]   span0;
  logic [6:0]   span1;
  logic [6:0]   span2;
  logic [6:0]   span3;
  logic [8:0]   front3;
  logic [3:0]   flags_now;
  logic [3:0]   single_now;
  logic signed [9:0] payload_signed;
  logic signed [9:0] difference;
  logic signed [9:0] spare0;
  logic signed [9:0] spare1;
  logic signed [9:0] spare2;
  logic signed [9:0] spare3;
  logic [8:0]   back1;
  logic [8:0]   back2;
  logic [8:0]   back3;
  logic [8:0]   without0;
  logic [8:0]   without1;
  logic [8:0]   without0_3;
  logic [8:0]   without1_3;
  logic [8:0]   position1_new;
  logic [8:0]   position2_new;
  logic [8:0]   position3_new;
  logic [6:0]   last_span_new;
  logic         length_error_new;
  logic         word_clk;
  logic [6:0]   position1;
  logic [6:0]   position2;
  logic [6:0]   position3;
  logic [6:0]   last_span;
  logic         length_error;
  logic [4:0]   word_invalid_bottom;
  logic [2:0]   word_invalid_middle;

  logic [2:0]   body_state;
  logic         place_pending;
  logic         place_start;
  logic         top_merge;
  logic [39:0]  place_content;
  logic [39:0]  last_mask;
  logic [6:0]   position;
  logic [111:0] placed;
  logic [111:0] keep_mask;
  logic [111:0] payload_mask;
  logic [7:0]   top_bits;
  logic [111:0] body_next;
  logic         body_load;
  logic         body_clk;
  logic [111:0] body;

  logic         top_taken;
  logic         top_clk;
  logic [7:0]   live_top_pattern;
  logic         top_hold_valid;
  logic [8:0]   top_hold;

  assign clear = rst | flush;

  // Input buffer
  assign buffer_write[0] = rx_in_valid && !write_pointer;
  assign buffer_write[1] = rx_in_valid && write_pointer;

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    logic         entry_clk;
    logic [127:0] word;

    dm_clock_gate u_gate (
      .clk     (clk),
      .en      (buffer_write[entry]),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= rx_in_data;
    end

    assign buffer_word[entry] = word;
  end

  always_comb begin
    buffer_valid_next = buffer_valid;
    if (buffer_release) begin
      buffer_valid_next[read_pointer] = 1'b0;
    end
    if (rx_in_valid) begin
      buffer_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      buffer_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      rx_in_ready <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      if (rx_in_valid) begin
        write_pointer <= !write_pointer;
      end
      if (buffer_release) begin
        read_pointer <= !read_pointer;
      end
      rx_in_ready <= !(buffer_valid_next[0] && buffer_valid_next[1]);
    end
  end

  // Sequence the reads
  // Start a word only when the word before it is sure to start packing
  // within two cycles, because the new word overwrites the group 0 content
  // in its third cycle.
  assign loader_access = ld_inv_we || ld_inv_re;
  assign last_slot = read_active && read_slot == 5'd19;
  assign awaiting_place = read_active || live_valid || data_valid || place_pending;
  assign start_word = buffer_valid[read_pointer]
                      && (!read_active || last_slot)
                      && (!awaiting_place || body_state == BODY_EMPTY)
                      && !loader_access;
  assign next_active = (read_active && !last_slot) || start_word;
  assign next_slot = start_word ? 5'd0 : read_slot + 5'd1;
  assign buffer_release = read_active && read_slot == 5'd16;

  // Decode the slot: B0..B4, M0, B5..B8, M1, B9..B15, M2, M3
  always_comb begin
    next_middle = 1'b0;
    next_index = 4'd0;
    case (next_slot)
      5'd0, 5'd1, 5'd2, 5'd3, 5'd4: begin
        next_index = next_slot[3:0];
      end
      5'd5: begin
        next_middle = 1'b1;
        next_index = 4'd0;
      end
      5'd6, 5'd7, 5'd8, 5'd9: begin
        next_index = next_slot[3:0] - 4'd1;
      end
      5'd10: begin
        next_middle = 1'b1;
        next_index = 4'd1;
      end
      5'd18: begin
        next_middle = 1'b1;
        next_index = 4'd2;
      end
      5'd19: begin
        next_middle = 1'b1;
        next_index = 4'd3;
      end
      default: begin
        next_index = next_slot[3:0] - 4'd2;
      end
    endcase
  end

  // Select the next address
  // A middle address is the class pattern of its four bottom entries. The
  // last of them is still on the SRAM output, so only the final mux level
  // sits between the macro and the address flops.
  assign read_word = read_pointer ? buffer_word[1] : buffer_word[0];
  assign bottom_pattern = read_word[8*next_index +: 8];
  assign live_pattern = {ram_rdata[9:8], data_word[9:8], previous_class, earlier_class};

  always_comb begin
    if (loader_access) begin
      next_address = ld_addr;
    end else if (!next_middle) begin
      next_address = bottom_pattern;
    end else if (next_index[1:0] == 2'd2) begin
      next_address = held_pattern;
    end else begin
      next_address = live_pattern;
    end
  end

  // SRAM input flops
  always_ff @(posedge clk) begin
    if (clear) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      read_active <= 1'b0;
    end else begin
      ram_ce <= loader_access || next_active;
      ram_we <= ld_inv_we;
      read_active <= next_active;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= next_address;
    read_slot <= next_slot;
    read_middle <= next_middle;
    read_index <= next_index;
  end

  dm_clock_gate u_gate_wdata (
    .clk     (clk),
    .en      (ld_inv_we),
    .test_en (test_en),
    .gclk    (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    ram_wdata <= ld_wdata;
  end

  dm_inv_ram u_inv_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_address),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Track reads through the macro
  always_ff @(posedge clk) begin
    if (clear) begin
      live_valid <= 1'b0;
      data_valid <= 1'b0;
      loader_read <= 1'b0;
      loader_live <= 1'b0;
      ld_inv_rvalid <= 1'b0;
    end else begin
      live_valid <= read_active;
      data_valid <= live_valid;
      loader_read <= ld_inv_re;
      loader_live <= loader_read;
      ld_inv_rvalid <= loader_live;
    end
  end

  always_ff @(posedge clk) begin
    live_middle <= read_middle;
    live_index <= read_index;
    data_middle <= live_middle;
    data_index <= live_index;
  end

  assign live_final = live_valid && live_middle && live_index[1:0] == 2'd3;
  assign live_capture = live_valid && !live_middle && live_index == 4'd11;

  // Capture read data
  // Only the entry fields load on engine reads, the rest only for the loader.
  dm_clock_gate u_gate_fields (
    .clk     (clk),
    .en      (live_valid || loader_live),
    .test_en (test_en),
    .gclk    (fields_clk)
  );

  dm_clock_gate u_gate_other (
    .clk     (clk),
    .en      (loader_live),
    .test_en (test_en),
    .gclk    (other_clk)
  );

  always_ff @(posedge fields_clk) begin
    data_bottom_fields <= ram_rdata[10:0];
    data_middle_fields <= ram_rdata[42:32];
  end

  always_ff @(posedge other_clk) begin
    data_low_other <= ram_rdata[31:11];
    data_high_other <= ram_rdata[63:43];
  end

  assign data_word = {data_high_other, data_middle_fields, data_low_other, data_bottom_fields};
  assign ld_inv_rdata = data_word;

  // Decode the entry in the data register
  assign data_group = data_middle ? data_index[1:0] : data_index[3:2];
  assign data_first = !data_middle && data_index[1:0] == 2'd0;
  assign bottom_event = data_valid && !data_middle;
  assign middle_event = data_valid && data_middle;
  assign final_event = middle_event && data_index[1:0] == 2'd3;

  assign bottom_index = data_word[7:0];
  assign bottom_class = data_word[9:8];
  assign bottom_valid = data_word[10];
  assign middle_index = data_word[39:32];
  assign middle_class_new = data_word[41:40];
  assign middle_valid = data_word[42];

  assign bottom_width = fmt_bot_width[4*bottom_class +: 4];
  assign middle_width = fmt_mid_width[4*middle_class_new +: 4];
  assign middle_span = fmt_mid_span[7*middle_class_new +: 7];

  // Mask the indices to their widths
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      bottom_masked[bit_index] = bottom_index[bit_index] && bit_index < bottom_width;
      middle_masked[bit_index] = middle_index[bit_index] && bit_index < middle_width;
    end
  end

  // Append a bottom index to its group
  // Groups 2g and 2g+1 overlap in time, so each parity keeps its own fill.
  assign fill_base = data_first ? 5'd0 : fill[data_group[0]];
  assign append_bits = {24'd0, bottom_masked} << fill_base;
  assign selected_content = content[data_group][31:0];
  assign bottom_content = (data_first ? 32'd0 : selected_content) | append_bits;

  // Put the middle index below the bottom indices
  always_comb begin
    if (middle_width > 4'd8) begin
      middle_content = {selected_content, middle_masked};
    end else begin
      middle_content = ({8'd0, selected_content} << middle_width) | {32'd0, middle_masked};
    end
  end

  assign content_bus = data_middle ? middle_content : {8'd0, bottom_content};

  for (genvar group = 0; group < 4; group++) begin : g_content
    logic        content_clk;
    logic [39:0] value;

    dm_clock_gate u_gate (
      .clk     (clk),
      .en      (data_valid && data_group == group),
      .test_en (test_en),
      .gclk    (content_clk)
    );

    always_ff @(posedge content_clk) begin
      value <= content_bus;
    end

    assign content[group] = value;
  end

  // Collect classes, flags and counts
  always_ff @(posedge clk) begin
    if (bottom_event) begin
      if (bottom_width > 4'd8) begin
        fill[data_group[0]] <= fill_base + 5'd8;
      end else begin
        fill[data_group[0]] <= fill_base + {1'b0, bottom_width};
      end
      flag[data_group] <= (flag[data_group] && !data_first) || !bottom_valid;
      if (data_index == 4'd0) begin
        bottom_invalid_count <= {4'd0, !bottom_valid};
      end else begin
        bottom_invalid_count <= bottom_invalid_count + {4'd0, !bottom_valid};
      end
      previous_class <= bottom_class;
      earlier_class <= previous_class;
    end
    if (middle_event) begin
      flag[data_group] <= flag[data_group] || !middle_valid;
      middle_class[data_group] <= middle_class_new;
      if (data_group == 2'd0) begin
        middle_invalid_count <= {2'd0, !middle_valid};
      end else begin
        middle_invalid_count <= middle_invalid_count + {2'd0, !middle_valid};
      end
    end
  end

  // Hold the M2 address
  // B11 is read long before M2, and B12..B15 pass through the class history
  // in between.
  always_ff @(posedge clk) begin
    if (live_capture) begin
      held_pattern <= live_pattern;
    end
  end

  // Sum the spans of the groups in front
  always_ff @(posedge clk) begin
    if (middle_event && data_group == 2'd0) begin
      front1 <= {5'd0, fmt_top_width} + {2'd0, middle_span};
    end
    if (middle_event && data_group == 2'd1) begin
      front2 <= front1 + {2'd0, middle_span};
    end
    if (middle_event && data_group == 2'd2) begin
      front3 <= front2 + {2'd0, middle_span};
    end
  end

  // Resolve the flagged group at M3
  // With exactly one flagged group f, s(f) = P - kt - (other spans), at
  // least 0. A later group g then starts at P minus the spans from g to the
  // end or, when s(f) is cut to 0, at its front position less span(f). The
  // four candidates for s(f) are summed side by side, so that the flags only
  // select results.
  assign span0 = fmt_mid_span[7*middle_class[0] +: 7];
  assign span1 = fmt_mid_span[7*middle_class[1] +: 7];
  assign span2 = fmt_mid_span[7*middle_class[2] +: 7];
  assign span3 = middle_span;
  assign flags_now = {flag[3] || !middle_valid, flag[2], flag[1], flag[0]};

  always_comb begin
    case (flags_now)
      4'b0001: single_now = 4'b0001;
      4'b0010: single_now = 4'b0010;
      4'b0100: single_now = 4'b0100;
      4'b1000: single_now = 4'b1000;
      default: single_now = 4'b0000;
    endcase
  end

  assign payload_signed = $signed({3'd0, fmt_payload_bits});
  assign difference = payload_signed - $signed({1'b0, front3}) - $signed({3'd0, span3});
  assign spare0 = payload_signed - $signed({1'b0, front3}) - $signed({3'd0, span3}) + $signed({3'd0, span0});
  assign spare1 = payload_signed - $signed({1'b0, front3}) - $signed({3'd0, span3}) + $signed({3'd0, span1});
  assign spare2 = payload_signed - $signed({1'b0, front3}) - $signed({3'd0, span3}) + $signed({3'd0, span2});
  assign spare3 = payload_signed - $signed({1'b0, front3});
  assign back1 = {2'd0, fmt_payload_bits} - {2'd0, span1} - {2'd0, span2} - {2'd0, span3};
  assign back2 = {2'd0, fmt_payload_bits} - {2'd0, span2} - {2'd0, span3};
  assign back3 = {2'd0, fmt_payload_bits} - {2'd0, span3};
  assign without0 = {5'd0, fmt_top_width} + {2'd0, span1};
  assign without1 = {5'd0, fmt_top_width} + {2'd0, span0};
  assign without0_3 = {5'd0, fmt_top_width} + {2'd0, span1} + {2'd0, span2};
  assign without1_3 = {5'd0, fmt_top_width} + {2'd0, span0} + {2'd0, span2};

  always_comb begin
    if (single_now[0]) begin
      position1_new = spare0 < 0 ? {5'd0, fmt_top_width} : back1;
      position2_new = spare0 < 0 ? without0 : back2;
      position3_new = spare0 < 0 ? without0_3 : back3;
    end else if (single_now[1]) begin
      position1_new = front1;
      position2_new = spare1 < 0 ? without1 : back2;
      position3_new = spare1 < 0 ? without1_3 : back3;
    end else if (single_now[2]) begin
      position1_new = front1;
      position2_new = front2;
      position3_new = spare2 < 0 ? front2 : back3;
    end else begin
      position1_new = front1;
      position2_new = front2;
      position3_new = front3;
    end

    if (!single_now[3]) begin
      last_span_new = span3;
    end else if (spare3 < 0) begin
      last_span_new = 7'd0;
    end else begin
      last_span_new = spare3[6:0];
    end

    case (single_now)
      4'b0001: length_error_new = spare0 < 0;
      4'b0010: length_error_new = spare1 < 0;
      4'b0100: length_error_new = spare2 < 0;
      4'b1000: length_error_new = spare3 < 0;
      default: length_error_new = difference != 10'sd0;
    endcase
  end

  dm_clock_gate u_gate_word (
    .clk     (clk),
    .en      (final_event),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  // Positions from 112 up are dropped whole.
  always_ff @(posedge word_clk) begin
    position1 <= position1_new > 9'd112 ? 7'd112 : position1_new[6:0];
    position2 <= position2_new > 9'd112 ? 7'd112 : position2_new[6:0];
    position3 <= position3_new > 9'd112 ? 7'd112 : position3_new[6:0];
    last_span <= last_span_new;
    length_error <= length_error_new;
    word_invalid_bottom <= bottom_invalid_count;
    word_invalid_middle <= middle_invalid_count + {2'd0, !middle_valid};
  end

  // Start the packer
  assign place_start = (final_event || place_pending) && body_state == BODY_EMPTY;
  assign top_merge = top_hold_valid && (body_state == BODY_PLACE3 || body_state == BODY_NO_TOP);

  always_ff @(posedge clk) begin
    if (clear) begin
      place_pending <= 1'b0;
    end else begin
      place_pending <= (final_event || place_pending) && !place_start;
    end
  end

  // Place one group a cycle
  // Each group goes in uncut at pos(g) and clears everything from there up,
  // which cuts the group before it to its span. Group 0 needs nothing from
  // M3, so it goes in while the flagged group is resolved.
  always_comb begin
    place_content = '0;
    position = {3'd0, fmt_top_width};
    case (body_state)
      BODY_PLACE1: begin
        place_content = content[1];
        position = position1;
      end
      BODY_PLACE2: begin
        place_content = content[2];
        position = position2;
      end
      BODY_PLACE3: begin
        place_content = content[3] & last_mask;
        position = position3;
      end
      default: begin
        if (place_start) begin
          place_content = content[0];
        end
      end
    endcase
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      last_mask[bit_index] = bit_index < last_span;
    end
    for (int bit_index = 0; bit_index < 112; bit_index++) begin
      payload_mask[bit_index] = bit_index < fmt_payload_bits;
      keep_mask[bit_index] = bit_index < position && !place_start;
    end
  end

  assign placed = {72'd0, place_content} << position;

  // Merge the top index from its hold register
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      top_bits[bit_index] = top_merge && top_hold[bit_index] && bit_index < fmt_top_width;
    end
  end

  always_comb begin
    if (body_state == BODY_NO_TOP) begin
      body_next = body | {104'd0, top_bits};
    end else begin
      body_next = ((body & keep_mask) | placed | {104'd0, top_bits}) & payload_mask;
    end
  end

  assign body_load = place_start
                     || body_state == BODY_PLACE1
                     || body_state == BODY_PLACE2
                     || body_state == BODY_PLACE3
                     || (body_state == BODY_NO_TOP && top_merge);

  dm_clock_gate u_gate_body (
    .clk     (clk),
    .en      (body_load),
    .test_en (test_en),
    .gclk    (body_clk)
  );

  always_ff @(posedge body_clk) begin
    body <= body_next;
    if (body_state == BODY_PLACE3) begin
      rx_out_inv_bot <= word_invalid_bottom;
      rx_out_inv_mid <= word_invalid_middle;
      rx_out_len_err <= length_error;
    end
    if (top_merge) begin
      rx_out_inv_top <= !top_hold[8];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      body_state <= BODY_EMPTY;
    end else begin
      case (body_state)
        BODY_EMPTY: begin
          if (place_start) begin
            body_state <= BODY_PLACE1;
          end
        end
        BODY_PLACE1: begin
          body_state <= BODY_PLACE2;
        end
        BODY_PLACE2: begin
          body_state <= BODY_PLACE3;
        end
        BODY_PLACE3: begin
          body_state <= top_merge ? BODY_FULL : BODY_NO_TOP;
        end
        BODY_NO_TOP: begin
          if (top_merge) begin
            body_state <= BODY_FULL;
          end
        end
        default: begin
          if (rx_out_ready) begin
            body_state <= BODY_EMPTY;
          end
        end
      endcase
    end
  end

  assign rx_out_valid = body_state == BODY_FULL;
  assign rx_out_data = body;

  // Request the top entry
  // The response comes from the centre of the die, so it goes straight into
  // the hold register. The request of the word before has always been
  // answered and merged by the time the next M3 returns, because the arbiter
  // answers within LANES + 2 cycles and a word takes 20.
  assign live_top_pattern = {ram_rdata[41:40], data_word[41:40], middle_class[1], middle_class[0]};
  assign top_taken = top_inv_req && top_inv_rsp_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      top_inv_req <= 1'b0;
      top_hold_valid <= 1'b0;
    end else begin
      if (live_final) begin
        top_inv_req <= 1'b1;
      end else if (top_inv_rsp_valid) begin
        top_inv_req <= 1'b0;
      end
      if (top_taken) begin
        top_hold_valid <= 1'b1;
      end else if (top_merge) begin
        top_hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (live_final) begin
      top_inv_pattern <= live_top_pattern;
    end
  end

  dm_clock_gate u_gate_top (
    .clk     (clk),
    .en      (top_taken),
    .test_en (test_en),
    .gclk    (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_hold <= top_inv_rsp_data;
  end

  // Report activity
  always_ff @(posedge clk) begin
    if (clear) begin
      rx_busy <= 1'b0;
    end else begin
      rx_busy <= rx_in_valid
                 || buffer_valid != 2'd0
                 || read_active
                 || live_valid
                 || data_valid
                 || place_pending
                 || body_state != BODY_EMPTY
                 || top_inv_req
                 || top_hold_valid;
    end
  end

  // Check the hand-offs that the sequencing rules guarantee
  always_ff @(posedge clk) begin
    if (!clear) begin
      assert (!(rx_in_valid && buffer_valid[write_pointer]))
        else $error("dm_inv_engine: word written into a full input buffer");
      assert (!(loader_access && (read_active || live_valid || data_valid)))
        else $error("dm_inv_engine: loader access while the engine reads");
      assert (!(live_final && (top_inv_req || top_hold_valid)))
        else $error("dm_inv_engine: top pattern while the last response is open");
      assert (!(final_event && place_pending))
        else $error("dm_inv_engine: word finished while another waits for the packer");
    end
  end

endmodule
