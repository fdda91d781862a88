// Forward engine and top forward table unit testbench

module fwd_engine_tb;

  localparam int LANES = 12;
  localparam int READS_PER_WORD = 20;
  localparam int IDLE_LATENCY = 24;
  localparam int SRAM_READ_LATENCY = 3;
  localparam int TOP_READ_LATENCY = 2;

  logic clk = 1'b0;
  logic rst;
  logic flush_table;
  logic [LANES-1:0] flush_lane;
  logic test_en;

  always #5 clk = ~clk;

  // Stimulus changes 1 after the rising edge and checks sample at the
  // falling edge, so that no check depends on the order of processes at
  // the clock edge
  int cycle;

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Format and reference tables
  int kt;
  int mid_base_value [4];
  int mid_width_value [4];
  int mid_span_value [4];
  int bot_base_value [4];
  int bot_width_value [4];
  int payload_bits;
  bit [7:0] fwd_mem [1024];
  bit [7:0] top_mem [256];

  logic [3:0]  fmt_top_width;
  logic [39:0] fmt_mid_base;
  logic [15:0] fmt_mid_width;
  logic [27:0] fmt_mid_span;
  logic [39:0] fmt_bot_base;
  logic [15:0] fmt_bot_width;

  always_comb begin
    fmt_top_width = 4'(kt);
    for (int class_index = 0; class_index < 4; class_index++) begin
      fmt_mid_base[10*class_index +: 10] = 10'(mid_base_value[class_index]);
      fmt_mid_width[4*class_index +: 4] = 4'(mid_width_value[class_index]);
      fmt_mid_span[7*class_index +: 7] = 7'(mid_span_value[class_index]);
      fmt_bot_base[10*class_index +: 10] = 10'(bot_base_value[class_index]);
      fmt_bot_width[4*class_index +: 4] = 4'(bot_width_value[class_index]);
    end
  end

  // Lanes and the shared table
  logic [LANES-1:0]   tx_in_valid;
  logic [111:0]       tx_in_data [LANES];
  logic [LANES-1:0]   tx_in_ready;
  logic [LANES-1:0]   tx_out_valid;
  logic [127:0]       tx_out_data [LANES];
  logic [LANES-1:0]   tx_out_ready;
  logic [LANES-1:0]   tx_busy;
  logic [LANES-1:0]   top_req;
  logic [8*LANES-1:0] top_index;
  logic [LANES-1:0]   top_rsp_valid;
  logic [7:0]         top_rsp_data;
  logic [LANES-1:0]   lane_req_q;
  logic [LANES-1:0]   lane_hold;
  logic [LANES-1:0]   lane_early_top;
  logic [LANES-1:0]   lane_late_top;

  logic               ld_fwd_we;
  logic               ld_fwd_re;
  logic [7:0]         ld_addr;
  logic [31:0]        ld_wdata;
  logic [LANES-1:0]   ld_fwd_rvalid;
  logic [31:0]        ld_fwd_rdata [LANES];
  logic               ld_top_we;
  logic               ld_top_re;
  logic [7:0]         ld_top_wdata;
  logic               ld_top_rvalid;
  logic [7:0]         ld_top_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dm_fwd_engine u_engine (
      .clk               (clk),
      .rst               (rst),
      .flush             (flush_table || flush_lane[lane]),
      .test_en           (test_en),
      .fmt_top_width     (fmt_top_width),
      .fmt_mid_base      (fmt_mid_base),
      .fmt_mid_width     (fmt_mid_width),
      .fmt_mid_span      (fmt_mid_span),
      .fmt_bot_base      (fmt_bot_base),
      .fmt_bot_width     (fmt_bot_width),
      .tx_in_valid       (tx_in_valid[lane]),
      .tx_in_data        (tx_in_data[lane]),
      .tx_in_ready       (tx_in_ready[lane]),
      .tx_out_valid      (tx_out_valid[lane]),
      .tx_out_data       (tx_out_data[lane]),
      .tx_out_ready      (tx_out_ready[lane]),
      .tx_busy           (tx_busy[lane]),
      .top_fwd_req       (top_req[lane]),
      .top_fwd_index     (top_index[8*lane +: 8]),
      .top_fwd_rsp_valid (top_rsp_valid[lane]),
      .top_fwd_rsp_data  (top_rsp_data),
      .ld_fwd_we         (ld_fwd_we),
      .ld_fwd_re         (ld_fwd_re),
      .ld_addr           (ld_addr),
      .ld_wdata          (ld_wdata),
      .ld_fwd_rvalid     (ld_fwd_rvalid[lane]),
      .ld_fwd_rdata      (ld_fwd_rdata[lane])
    );

    assign lane_req_q[lane] = u_engine.req_q;
    assign lane_hold[lane] = u_engine.hold_last;
    assign lane_early_top[lane] = u_engine.start && u_engine.next_top_valid;
    assign lane_late_top[lane] = !u_engine.active && u_engine.next_valid && !u_engine.start;
  end

  dm_top_fwd_table #(
    .LANES (LANES)
  ) u_table (
    .clk       (clk),
    .rst       (rst),
    .flush     (flush_table),
    .test_en   (test_en),
    .req       (top_req),
    .req_index (top_index),
    .rsp_valid (top_rsp_valid),
    .rsp_data  (top_rsp_data),
    .ld_we     (ld_top_we),
    .ld_re     (ld_top_re),
    .ld_addr   (ld_addr),
    .ld_wdata  (ld_top_wdata),
    .ld_rvalid (ld_top_rvalid),
    .ld_rdata  (ld_top_rdata)
  );

  int errors;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Reference forward mapping
  function automatic int get_field(bit [255:0] word, int position, int width);
    int value;
    value = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      value = value | (int'(word[position + bit_index]) << bit_index);
    end
    return value;
  endfunction

  function automatic bit [127:0] reference_amp(bit [111:0] payload);
    bit [255:0] word;
    bit [127:0] amp;
    int position;
    int field_pos;
    int top_entry;
    int mid_class;
    int mid_entry;
    int bot_class;
    int bot_entry;
    int index;
    word = 256'(payload);
    top_entry = top_mem[get_field(word, 0, kt)];
    position = kt;
    for (int group = 0; group < 4; group++) begin
      mid_class = (top_entry >> (2 * group)) & 3;
      field_pos = position;
      index = get_field(word, field_pos, mid_width_value[mid_class]);
      field_pos += mid_width_value[mid_class];
      mid_entry = fwd_mem[(mid_base_value[mid_class] + index) % 1024];
      for (int bottom = 0; bottom < 4; bottom++) begin
        bot_class = (mid_entry >> (2 * bottom)) & 3;
        index = get_field(word, field_pos, bot_width_value[bot_class]);
        field_pos += bot_width_value[bot_class];
        bot_entry = fwd_mem[(bot_base_value[bot_class] + index) % 1024];
        amp[8 * (4 * group + bottom) +: 8] = 8'(bot_entry);
      end
      position += mid_span_value[mid_class];
    end
    return amp;
  endfunction

  function automatic int pattern_sum(int pattern, int widths [4]);
    int sum;
    sum = 0;
    for (int slot = 0; slot < 4; slot++) begin
      sum += widths[(pattern >> (2 * slot)) & 3];
    end
    return sum;
  endfunction

  // Random consistent format and tables
  // Widths up to max_width; when want_p is not 0 the format is redrawn
  // until P equals it.
  function automatic void make_format(int max_width, int want_p, int min_kt);
    int mid_pattern [4][256];
    int top_pattern [256];
    int bot_sum [4];
    int first;
    int pattern;
    int tries;
    int total;
    int order [8];
    int sizes [8];
    int cursor;
    int spare;
    int gap;
    int swap_with;
    int temp;
    bit found;
    found = 1'b0;
    for (int attempt = 0; attempt < 20000 && !found; attempt++) begin
      kt = $urandom_range(8, min_kt);
      for (int class_index = 0; class_index < 4; class_index++) begin
        mid_width_value[class_index] = $urandom_range(max_width, 0);
        bot_width_value[class_index] = $urandom_range(max_width, 0);
      end
      total = 0;
      for (int class_index = 0; class_index < 4; class_index++) begin
        total += 1 << mid_width_value[class_index];
        total += 1 << bot_width_value[class_index];
      end
      if (total > 1024) begin
        continue;
      end
      for (int class_index = 0; class_index < 4; class_index++) begin
        first = $urandom_range(255, 0);
        bot_sum[class_index] = pattern_sum(first, bot_width_value);
        for (int index = 0; index < (1 << mid_width_value[class_index]); index++) begin
          pattern = first;
          tries = 0;
          do begin
            pattern = $urandom_range(255, 0);
            tries++;
          end while (pattern_sum(pattern, bot_width_value) != bot_sum[class_index] && tries < 64);
          if (pattern_sum(pattern, bot_width_value) != bot_sum[class_index]) begin
            pattern = first;
          end
          mid_pattern[class_index][index] = pattern;
        end
        mid_span_value[class_index] = mid_width_value[class_index] + bot_sum[class_index];
      end
      first = $urandom_range(255, 0);
      payload_bits = kt + pattern_sum(first, mid_span_value);
      if (payload_bits > 112 || (want_p != 0 && payload_bits != want_p)) begin
        continue;
      end
      for (int index = 0; index < 256; index++) begin
        top_pattern[index] = 0;
      end
      for (int index = 0; index < (1 << kt); index++) begin
        tries = 0;
        do begin
          pattern = $urandom_range(255, 0);
          tries++;
        end while (kt + pattern_sum(pattern, mid_span_value) != payload_bits && tries < 64);
        if (kt + pattern_sum(pattern, mid_span_value) != payload_bits) begin
          pattern = first;
        end
        top_pattern[index] = pattern;
      end
      found = 1'b1;
    end
    if (!found) begin
      $fatal(1, "no format found for max width %0d and P %0d", max_width, want_p);
    end

    // Place the eight class tables in a random order from a random start,
    // so that some of them wrap around entry 1023
    for (int table_index = 0; table_index < 8; table_index++) begin
      order[table_index] = table_index;
      sizes[table_index] = table_index < 4 ? 1 << mid_width_value[table_index]
                                           : 1 << bot_width_value[table_index - 4];
    end
    for (int table_index = 7; table_index > 0; table_index--) begin
      swap_with = $urandom_range(table_index, 0);
      temp = order[table_index];
      order[table_index] = order[swap_with];
      order[swap_with] = temp;
    end
    spare = 1024 - total;
    cursor = $urandom_range(1023, 0);
    for (int index = 0; index < 1024; index++) begin
      fwd_mem[index] = 8'($urandom);
    end
    for (int table_index = 0; table_index < 8; table_index++) begin
      gap = spare > 0 ? $urandom_range(spare, 0) / 4 : 0;
      spare -= gap;
      cursor = (cursor + gap) % 1024;
      if (order[table_index] < 4) begin
        mid_base_value[order[table_index]] = cursor;
        for (int index = 0; index < sizes[order[table_index]]; index++) begin
          fwd_mem[(cursor + index) % 1024] = 8'(mid_pattern[order[table_index]][index]);
        end
      end else begin
        bot_base_value[order[table_index] - 4] = cursor;
      end
      cursor = (cursor + sizes[order[table_index]]) % 1024;
    end
    for (int index = 0; index < 256; index++) begin
      top_mem[index] = 8'(top_pattern[index]);
    end
    $display("format: P %0d kt %0d mid widths %0d %0d %0d %0d spans %0d %0d %0d %0d bottom widths %0d %0d %0d %0d, %0d entries",
             payload_bits, kt,
             mid_width_value[0], mid_width_value[1], mid_width_value[2], mid_width_value[3],
             mid_span_value[0], mid_span_value[1], mid_span_value[2], mid_span_value[3],
             bot_width_value[0], bot_width_value[1], bot_width_value[2], bot_width_value[3], total);
  endfunction

  function automatic bit [111:0] random_word();
    bit [127:0] wide;
    bit [111:0] word;
    for (int part = 0; part < 4; part++) begin
      wide[32*part +: 32] = $urandom;
    end
    word = wide[111:0];
    for (int bit_index = 0; bit_index < 112; bit_index++) begin
      if (bit_index >= payload_bits) begin
        word[bit_index] = 1'b0;
      end
    end
    return word;
  endfunction

  // Traffic
  // Per-lane queues as ring buffers
  localparam int DEPTH = 512;

  bit [111:0] send_data [LANES][DEPTH];
  int send_head [LANES];
  int send_count [LANES];
  bit [127:0] expect_data [LANES][DEPTH];
  int expect_cycle [LANES][DEPTH];
  int expect_head [LANES];
  int expect_count [LANES];
  int first_valid [LANES][DEPTH];
  int first_valid_count [LANES];

  function automatic void send_push(int lane, bit [111:0] word);
    if (send_count[lane] == DEPTH) begin
      $fatal(1, "send queue of lane %0d full", lane);
    end
    send_data[lane][(send_head[lane] + send_count[lane]) % DEPTH] = word;
    send_count[lane]++;
  endfunction

  function automatic bit [111:0] send_pop(int lane);
    bit [111:0] word;
    word = send_data[lane][send_head[lane]];
    send_head[lane] = (send_head[lane] + 1) % DEPTH;
    send_count[lane]--;
    return word;
  endfunction

  function automatic void expect_push(int lane, bit [127:0] amp, int arrival);
    if (expect_count[lane] == DEPTH) begin
      $fatal(1, "expect queue of lane %0d full", lane);
    end
    expect_data[lane][(expect_head[lane] + expect_count[lane]) % DEPTH] = amp;
    expect_cycle[lane][(expect_head[lane] + expect_count[lane]) % DEPTH] = arrival;
    expect_count[lane]++;
  endfunction

  function automatic void expect_pop(int lane);
    expect_head[lane] = (expect_head[lane] + 1) % DEPTH;
    expect_count[lane]--;
  endfunction
  bit round_robin;
  int rr_pointer;
  int flush_plan [LANES];
  int flush_countdown [LANES];
  bit [LANES-1:0] flush_now;
  int send_percent;
  int ready_percent;
  int words_checked;
  int latency_min;
  int latency_max;

  // Send words like the dispatcher: a ready seen in one cycle allows a word
  // in the next, never two in a row to one lane
  bit [LANES-1:0] ready_seen;

  always @(posedge clk) begin
    bit [111:0] next_word;
    bit [LANES-1:0] sent_before;
    #1;
    sent_before = tx_in_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_in_valid[lane] = 1'b0;
    end
    if (round_robin) begin
      if (send_count[rr_pointer] > 0 && ready_seen[rr_pointer] && !sent_before[rr_pointer]) begin
        tx_in_valid[rr_pointer] = 1'b1;
        next_word = send_pop(rr_pointer);
        tx_in_data[rr_pointer] = next_word;
        rr_pointer = (rr_pointer + 1) % LANES;
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (send_count[lane] > 0 && ready_seen[lane] && !sent_before[lane]
            && $urandom_range(99, 0) < send_percent) begin
          tx_in_valid[lane] = 1'b1;
          next_word = send_pop(lane);
          tx_in_data[lane] = next_word;
          flush_countdown[lane] = flush_plan[lane];
          flush_plan[lane] = -1;
        end
      end
    end
    // Flush a lane on request or a planned number of cycles after a send
    for (int lane = 0; lane < LANES; lane++) begin
      flush_lane[lane] = flush_now[lane] || flush_countdown[lane] == 0;
      flush_now[lane] = 1'b0;
      if (flush_countdown[lane] >= 0) begin
        flush_countdown[lane]--;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      tx_out_ready[lane] = $urandom_range(99, 0) < ready_percent;
    end
  end

  // Check every word that leaves against the reference
  bit [LANES-1:0] out_waiting;
  bit [127:0] out_last [LANES];
  bit [LANES-1:0] ready_before;

  always @(negedge clk) begin
    int latency;
    for (int lane = 0; lane < LANES; lane++) begin
      if (tx_in_valid[lane] && !rst && !flush_table && !flush_lane[lane]) begin
        if (!ready_before[lane]) begin
          fail($sformatf("lane %0d: word sent without ready", lane));
        end
        expect_push(lane, reference_amp(tx_in_data[lane]), cycle);
      end
      if (tx_out_valid[lane] && !out_waiting[lane]) begin
        if (expect_count[lane] == 0) begin
          fail($sformatf("lane %0d: output without input", lane));
        end else begin
          if (first_valid_count[lane] < DEPTH) begin
            first_valid[lane][first_valid_count[lane]] = cycle;
            first_valid_count[lane]++;
          end
          latency = cycle - expect_cycle[lane][expect_head[lane]];
          if (latency < latency_min) begin
            latency_min = latency;
          end
          if (latency > latency_max) begin
            latency_max = latency;
          end
        end
      end
      if (out_waiting[lane] && !rst && !flush_table && !flush_lane[lane]) begin
        if (!tx_out_valid[lane] || tx_out_data[lane] !== out_last[lane]) begin
          fail($sformatf("lane %0d: output changed before it was taken", lane));
        end
      end
      if (tx_out_valid[lane] && tx_out_ready[lane]) begin
        if (expect_count[lane] == 0) begin
          fail($sformatf("lane %0d: unexpected output %h", lane, tx_out_data[lane]));
        end else begin
          if (tx_out_data[lane] !== expect_data[lane][expect_head[lane]]) begin
            fail($sformatf("lane %0d: output %h, expected %h", lane, tx_out_data[lane],
                           expect_data[lane][expect_head[lane]]));
          end
          expect_pop(lane);
          words_checked++;
        end
      end
      out_waiting[lane] = tx_out_valid[lane] && !tx_out_ready[lane];
      out_last[lane] = tx_out_data[lane];
      ready_before[lane] = tx_in_ready[lane];
      ready_seen[lane] = tx_in_ready[lane];
      if (rst || flush_table || flush_lane[lane]) begin
        expect_count[lane] = 0;
        out_waiting[lane] = 1'b0;
      end
    end
  end

  // Watch the request protocol and four-state control outputs
  int flush_age [LANES];
  int started;
  int stale_ignored;
  int hold_cycles;
  int early_starts;
  int late_top_cycles;

  always @(negedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst || flush_table || flush_lane[lane]) begin
        flush_age[lane] = 0;
      end else if (flush_age[lane] < 1000) begin
        flush_age[lane]++;
      end
      if (top_rsp_valid[lane] && !lane_req_q[lane] && flush_age[lane] > 2) begin
        fail($sformatf("lane %0d: response without a request", lane));
      end
      if (top_rsp_valid[lane] && flush_age[lane] <= 2 && !rst && !flush_table && !flush_lane[lane]) begin
        stale_ignored++;
      end
      hold_cycles += int'(lane_hold[lane]);
      early_starts += int'(lane_early_top[lane]);
      late_top_cycles += int'(lane_late_top[lane]);
    end
    if (started > 0 && !rst) begin
      if ($isunknown({tx_in_ready, tx_out_valid, tx_busy, top_req, top_rsp_valid, ld_fwd_rvalid, ld_top_rvalid})) begin
        fail("unknown control output");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (tx_out_valid[lane] && $isunknown(tx_out_data[lane])) begin
          fail($sformatf("lane %0d: unknown output data", lane));
        end
      end
    end
  end

  // Loader access
  task automatic load_tables();
    for (int word = 0; word < 256; word++) begin
      step();
      ld_fwd_we = 1'b1;
      ld_top_we = 1'b1;
      ld_addr = 8'(word);
      ld_wdata = {fwd_mem[4*word + 3], fwd_mem[4*word + 2], fwd_mem[4*word + 1], fwd_mem[4*word]};
      ld_top_wdata = top_mem[word];
    end
    step();
    ld_fwd_we = 1'b0;
    ld_top_we = 1'b0;
  endtask

  // Check one loader read issued in the current cycle
  task automatic expect_read(int word);
    bit [31:0] expected;
    expected = {fwd_mem[4*word + 3], fwd_mem[4*word + 2], fwd_mem[4*word + 1], fwd_mem[4*word]};
    for (int delay = 0; delay <= SRAM_READ_LATENCY + 1; delay++) begin
      if (delay == 1) begin
        step();
        ld_fwd_re = 1'b0;
        ld_top_re = 1'b0;
      end
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (ld_fwd_rvalid[lane] !== (delay == SRAM_READ_LATENCY)) begin
          fail($sformatf("lane %0d: SRAM read valid %b after %0d cycles", lane, ld_fwd_rvalid[lane], delay));
        end
        if (delay == SRAM_READ_LATENCY && ld_fwd_rdata[lane] !== expected) begin
          fail($sformatf("lane %0d: SRAM word %0d read %h, expected %h", lane, word, ld_fwd_rdata[lane], expected));
        end
      end
      if (ld_top_rvalid !== (delay == TOP_READ_LATENCY)) begin
        fail($sformatf("top read valid %b after %0d cycles", ld_top_rvalid, delay));
      end
      if (delay == TOP_READ_LATENCY && ld_top_rdata !== top_mem[word]) begin
        fail($sformatf("top entry %0d read %h, expected %h", word, ld_top_rdata, top_mem[word]));
      end
    end
  endtask

  task automatic check_readback(int count);
    int word;
    for (int index = 0; index < count; index++) begin
      word = $urandom_range(255, 0);
      step();
      ld_fwd_re = 1'b1;
      ld_top_re = 1'b1;
      ld_addr = 8'(word);
      expect_read(word);
    end
  endtask

  // Reset, then read both tables in the first cycle after the reset
  task automatic reset_then_read();
    int word;
    word = $urandom_range(255, 0);
    step();
    rst = 1'b1;
    repeat (3) step();
    rst = 1'b0;
    ld_fwd_re = 1'b1;
    ld_top_re = 1'b1;
    ld_addr = 8'(word);
    expect_read(word);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    do begin
      step();
      waited++;
    end while ((tx_busy != '0 || tx_in_valid != '0 || !queues_empty()) && waited < limit);
    if (waited >= limit) begin
      fail("lanes did not drain");
    end
    repeat (3) step();
  endtask

  function automatic bit queues_empty();
    for (int lane = 0; lane < LANES; lane++) begin
      if (send_count[lane] != 0 || expect_count[lane] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic clear_first_valid();
    for (int lane = 0; lane < LANES; lane++) begin
      first_valid_count[lane] = 0;
    end
  endtask

  // Load a format while every lane is idle, then read part of it back
  task automatic new_format(int max_width, int want_p, int min_kt);
    wait_idle(100000);
    make_format(max_width, want_p, min_kt);
    load_tables();
    check_readback(8);
  endtask

  task automatic random_traffic(int words_per_lane, int send_value, int ready_value);
    send_percent = send_value;
    ready_percent = ready_value;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < words_per_lane; index++) begin
        send_push(lane, random_word());
      end
    end
  endtask

  // Flush one lane alone a few cycles after a word reaches it, while the
  // table keeps answering, then check the next word of that lane
  task automatic stale_response_case(int lane, int delay);
    bit [111:0] first_word;
    bit [111:0] second_word;
    int tries;
    wait_idle(100000);
    first_word = random_word();
    tries = 0;
    do begin
      second_word = random_word();
      tries++;
    end while (top_mem[get_field(256'(second_word), 0, kt)] == top_mem[get_field(256'(first_word), 0, kt)]
               && tries < 100);
    send_percent = 100;
    ready_percent = 100;
    flush_plan[lane] = delay;
    send_push(lane, first_word);
    while (!flush_lane[lane]) begin
      step();
    end
    send_push(lane, second_word);
    wait_idle(1000);
  endtask

  int before_checked;
  int interval;
  int ce_count;
  int window;

  initial begin
    bit [111:0] word;
    started = 0;
    errors = 0;
    stale_ignored = 0;
    hold_cycles = 0;
    early_starts = 0;
    late_top_cycles = 0;
    words_checked = 0;
    latency_min = 1000000;
    latency_max = 0;
    round_robin = 1'b0;
    rr_pointer = 0;
    send_percent = 100;
    ready_percent = 100;
    rst = 1'b1;
    flush_table = 1'b0;
    flush_lane = '0;
    flush_now = '0;
    test_en = 1'b0;
    ld_fwd_we = 1'b0;
    ld_fwd_re = 1'b0;
    ld_top_we = 1'b0;
    ld_top_re = 1'b0;
    ld_addr = '0;
    ld_wdata = '0;
    ld_top_wdata = '0;
    cycle = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_in_data[lane] = '0;
      flush_age[lane] = 0;
      flush_plan[lane] = -1;
      flush_countdown[lane] = -1;
      send_head[lane] = 0;
      send_count[lane] = 0;
      expect_head[lane] = 0;
      expect_count[lane] = 0;
      first_valid_count[lane] = 0;
    end
    make_format(8, 0, 0);
    repeat (4) step();
    rst = 1'b0;
    started = 1;

    $display("step: load tables and read them back");
    load_tables();
    check_readback(16);

    $display("step: latency of one word into an idle lane");
    latency_min = 1000000;
    latency_max = 0;
    send_push(0, random_word());
    wait_idle(1000);
    $display("FIGURE tx_lane_latency_cycles %0d", latency_min);
    if (latency_min != IDLE_LATENCY || latency_max != IDLE_LATENCY) begin
      fail($sformatf("idle latency %0d to %0d, expected %0d", latency_min, latency_max, IDLE_LATENCY));
    end

    $display("step: sustained rate of one lane");
    clear_first_valid();
    ce_count = 0;
    random_traffic(0, 100, 100);
    for (int index = 0; index < 60; index++) begin
      send_push(0, random_word());
    end
    while (first_valid_count[0] < 10) begin
      step();
    end
    window = 0;
    while (first_valid_count[0] < 58) begin
      step();
      window++;
      ce_count += int'(g_lane[0].u_engine.ce_q);
    end
    wait_idle(10000);
    interval = 0;
    for (int index = 10; index < 58; index++) begin
      if (first_valid[0][index] - first_valid[0][index - 1] != READS_PER_WORD) begin
        fail($sformatf("word %0d followed the one before after %0d cycles", index,
                       first_valid[0][index] - first_valid[0][index - 1]));
      end
      interval += first_valid[0][index] - first_valid[0][index - 1];
    end
    $display("FIGURE tx_lane_cycles_per_word %0.2f", real'(interval) / 48.0);
    $display("FIGURE tx_lane_sram_busy_percent %0.1f", 100.0 * real'(ce_count) / real'(window));
    if (ce_count != window) begin
      fail($sformatf("SRAM idle for %0d of %0d cycles at full rate", window - ce_count, window));
    end

    $display("step: sustained rate of %0d lanes behind a round-robin dispatcher", LANES);
    clear_first_valid();
    round_robin = 1'b1;
    rr_pointer = 0;
    before_checked = words_checked;
    random_traffic(40, 100, 100);
    while (first_valid_count[LANES - 1] < 5) begin
      step();
    end
    window = cycle;
    while (first_valid_count[LANES - 1] < 35) begin
      step();
    end
    window = cycle - window;
    $display("FIGURE tx_block_words_per_cycle %0.3f", real'(30 * LANES) / real'(window));
    if (window > 30 * READS_PER_WORD + 2) begin
      fail($sformatf("%0d lanes took %0d cycles for 30 words each", LANES, window));
    end
    wait_idle(100000);
    round_robin = 1'b0;

    $display("step: random traffic over random formats");
    for (int format_index = 0; format_index < 6; format_index++) begin
      case (format_index)
        0: new_format(8, 112, 0);
        1: new_format(0, 0, 0);
        2: new_format(8, 0, 8);
        3: new_format(3, 0, 0);
        default: new_format(8, 0, 0);
      endcase
      random_traffic(30, 30 + 10 * format_index, 20 + 15 * format_index);
      wait_idle(200000);
    end

    $display("step: flushes and resets in mid traffic");
    new_format(8, 0, 2);
    for (int round = 0; round < 20; round++) begin
      random_traffic(8, 80, 70);
      repeat ($urandom_range(300, 20)) step();
      case (round % 3)
        0: begin
          flush_table = 1'b1;
          step();
          flush_table = 1'b0;
        end
        1: begin
          flush_now[$urandom_range(LANES - 1, 0)] = 1'b1;
          step();
          step();
        end
        default: begin
          reset_then_read();
        end
      endcase
      for (int lane = 0; lane < LANES; lane++) begin
        send_count[lane] = 0;
      end
    end
    wait_idle(100000);

    $display("step: flush of one lane with its top request in flight");
    for (int delay = 0; delay < 4; delay++) begin
      for (int lane = 0; lane < LANES; lane += 5) begin
        stale_response_case(lane, delay);
      end
    end

    $display("step: rewrite every table and run again");
    new_format(8, 0, 0);
    random_traffic(20, 60, 60);
    wait_idle(200000);

    $display("words checked: %0d", words_checked);
    $display("cases: %0d stale responses ignored, %0d cycles with B15 held, %0d starts from a held top entry, %0d cycles waiting for a top entry",
             stale_ignored, hold_cycles, early_starts, late_top_cycles);
    if (stale_ignored == 0 || hold_cycles == 0 || early_starts == 0 || late_top_cycles == 0) begin
      fail("a case was never reached");
    end
    if (words_checked < 2000) begin
      fail($sformatf("only %0d words checked", words_checked));
    end
    if (errors == 0) begin
      $display("PASS fwd_engine_tb");
    end else begin
      $display("FAIL fwd_engine_tb: %0d errors", errors);
      $error("fwd_engine_tb failed");
    end
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL fwd_engine_tb: time-out");
    $fatal(1, "time-out");
  end

endmodule
