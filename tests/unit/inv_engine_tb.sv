// Inverse engine unit testbench

module inv_engine_tb;

  localparam int LATENCY_LANE = 26;
  localparam int KIND_SAME_CLASS = 0;
  localparam int KIND_BAD_BOTTOM = 1;
  localparam int KIND_BAD_MIDDLE = 2;
  localparam int KIND_SAME_SPAN = 3;
  localparam int KIND_OTHER_SPAN = 4;
  localparam int KIND_TWO_GROUPS = 5;
  localparam int KINDS = 6;

  logic         clk;
  logic         rst;
  logic         flush;
  logic [6:0]   fmt_payload_bits;
  logic [3:0]   fmt_top_width;
  logic [15:0]  fmt_mid_width;
  logic [27:0]  fmt_mid_span;
  logic [15:0]  fmt_bot_width;
  logic         rx_in_valid;
  logic [127:0] rx_in_data;
  logic         rx_in_ready;
  logic         rx_out_valid;
  logic [111:0] rx_out_data;
  logic [4:0]   rx_out_inv_bot;
  logic [2:0]   rx_out_inv_mid;
  logic         rx_out_inv_top;
  logic         rx_out_len_err;
  logic         rx_out_ready;
  logic         rx_busy;
  logic         top_inv_req;
  logic [7:0]   top_inv_pattern;
  logic [1:0]   table_req;
  logic [15:0]  table_req_index;
  logic [1:0]   table_rsp_valid;
  logic [8:0]   table_rsp_data;
  logic         ld_inv_we;
  logic         ld_inv_re;
  logic [7:0]   ld_addr;
  logic [63:0]  ld_wdata;
  logic         ld_inv_rvalid;
  logic [63:0]  ld_inv_rdata;
  logic         top_ld_we;
  logic         top_ld_re;
  logic [7:0]   top_ld_addr;
  logic [8:0]   top_ld_wdata;
  logic         top_ld_rvalid;
  logic [8:0]   top_ld_rdata;
  logic         other_req;
  logic [7:0]   other_index;

  // Tables and format as the testbench knows them
  logic [63:0]  inv_ram [256];
  logic [8:0]   top_inv [256];
  logic [8:0]   top_loaded [256];
  logic [7:0]   bottom_forward [4][256];
  logic [7:0]   middle_forward [4][256];
  logic [7:0]   top_forward [256];
  int           payload_bits;
  int           top_width;
  int           mid_width [4];
  int           mid_span [4];
  int           bot_width [4];
  int           levels;

  // Traffic state
  logic [127:0] send_queue [$];
  logic [111:0] clean_queue [$];
  int           kind_queue [$];
  logic [111:0] expect_data [$];
  logic [10:0]  expect_counts [$];
  int           expect_kind [$];
  logic [111:0] expect_clean [$];
  int           expect_start [$];
  int           cycle;
  int           gap_percent;
  int           spacing;
  int           last_send;
  int           ready_percent;
  int           contention_percent;
  bit           head_seen;
  int           head_first_valid;
  int           errors;
  int           words_checked;
  int           latency_min;
  int           latency_max;
  int           last_out_cycle;
  int           out_interval_sum;
  int           out_interval_count;
  int           kind_count [KINDS];
  int           damage_max [KINDS];
  int           single_count;
  int           collapse_count;
  int           length_count;
  int           other_checked;
  int           pending_cycles;
  int           no_top_cycles;

  dm_inv_engine u_dut (
    .clk               (clk),
    .rst               (rst),
    .flush             (flush),
    .test_en           (1'b0),
    .fmt_payload_bits  (fmt_payload_bits),
    .fmt_top_width     (fmt_top_width),
    .fmt_mid_width     (fmt_mid_width),
    .fmt_mid_span      (fmt_mid_span),
    .fmt_bot_width     (fmt_bot_width),
    .rx_in_valid       (rx_in_valid),
    .rx_in_data        (rx_in_data),
    .rx_in_ready       (rx_in_ready),
    .rx_out_valid      (rx_out_valid),
    .rx_out_data       (rx_out_data),
    .rx_out_inv_bot    (rx_out_inv_bot),
    .rx_out_inv_mid    (rx_out_inv_mid),
    .rx_out_inv_top    (rx_out_inv_top),
    .rx_out_len_err    (rx_out_len_err),
    .rx_out_ready      (rx_out_ready),
    .rx_busy           (rx_busy),
    .top_inv_req       (top_inv_req),
    .top_inv_pattern   (top_inv_pattern),
    .top_inv_rsp_valid (table_rsp_valid[0]),
    .top_inv_rsp_data  (table_rsp_data),
    .ld_inv_we         (ld_inv_we),
    .ld_inv_re         (ld_inv_re),
    .ld_addr           (ld_addr),
    .ld_wdata          (ld_wdata),
    .ld_inv_rvalid     (ld_inv_rvalid),
    .ld_inv_rdata      (ld_inv_rdata)
  );

  // The table is never flushed here, so responses that were in flight at an
  // engine flush still arrive and must be ignored.
  assign table_req = {other_req, top_inv_req};
  assign table_req_index = {other_index, top_inv_pattern};

  dm_top_inv_table #(
    .LANES (2)
  ) u_table (
    .clk       (clk),
    .rst       (rst),
    .flush     (1'b0),
    .test_en   (1'b0),
    .req       (table_req),
    .req_index (table_req_index),
    .rsp_valid (table_rsp_valid),
    .rsp_data  (table_rsp_data),
    .ld_we     (top_ld_we),
    .ld_re     (top_ld_re),
    .ld_addr   (top_ld_addr),
    .ld_wdata  (top_ld_wdata),
    .ld_rvalid (top_ld_rvalid),
    .ld_rdata  (top_ld_rdata)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reference dematcher
  function automatic void dematch(
    input  logic [127:0] amplitudes,
    output logic [111:0] payload,
    output logic [10:0]  counts,
    output int           flagged_groups,
    output bit           collapsed
  );
    int bottom_class [16];
    int bottom_index [16];
    int bottom_ok [16];
    int middle_class [4];
    int middle_index [4];
    int middle_ok [4];
    int flagged [4];
    int span [4];
    int invalid_bottom;
    int invalid_middle;
    int position;
    int other;
    int flagged_group;
    int total;
    int length;
    bit content [40];
    logic [63:0] word;
    logic [7:0] pattern;
    logic [8:0] top_entry;

    invalid_bottom = 0;
    invalid_middle = 0;
    for (int b = 0; b < 16; b++) begin
      word = inv_ram[amplitudes[8*b +: 8]];
      bottom_index[b] = word[7:0];
      bottom_class[b] = word[9:8];
      bottom_ok[b] = word[10];
      invalid_bottom += !word[10];
    end

    flagged_groups = 0;
    flagged_group = 0;
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < 4; j++) begin
        pattern[2*j +: 2] = 2'(bottom_class[4*g + j]);
      end
      word = inv_ram[pattern];
      middle_index[g] = word[39:32];
      middle_class[g] = word[41:40];
      middle_ok[g] = word[42];
      invalid_middle += !word[42];
      flagged[g] = !word[42];
      for (int j = 0; j < 4; j++) begin
        if (!bottom_ok[4*g + j]) begin
          flagged[g] = 1;
        end
      end
      if (flagged[g] != 0) begin
        flagged_groups++;
        flagged_group = g;
      end
      span[g] = mid_span[middle_class[g]];
    end

    for (int g = 0; g < 4; g++) begin
      pattern[2*g +: 2] = 2'(middle_class[g]);
    end
    top_entry = top_inv[pattern];

    collapsed = 0;
    if (flagged_groups == 1) begin
      other = 0;
      for (int g = 0; g < 4; g++) begin
        if (g != flagged_group) begin
          other += span[g];
        end
      end
      span[flagged_group] = payload_bits - top_width - other;
      if (span[flagged_group] < 0) begin
        span[flagged_group] = 0;
        collapsed = 1;
      end
    end

    payload = '0;
    for (int k = 0; k < top_width; k++) begin
      payload[k] = top_entry[k];
    end

    position = top_width;
    total = top_width;
    for (int g = 0; g < 4; g++) begin
      length = 0;
      for (int k = 0; k < mid_width[middle_class[g]]; k++) begin
        content[length] = middle_index[g][k];
        length++;
      end
      for (int j = 0; j < 4; j++) begin
        for (int k = 0; k < bot_width[bottom_class[4*g + j]]; k++) begin
          content[length] = bottom_index[4*g + j][k];
          length++;
        end
      end
      for (int k = 0; k < span[g]; k++) begin
        if (position + k < payload_bits) begin
          payload[position + k] = k < length ? content[k] : 1'b0;
        end
      end
      position += span[g];
      total += span[g];
    end

    counts = {5'(invalid_bottom), 3'(invalid_middle), !top_entry[8], total != payload_bits, 1'b0};
  endfunction

  // Forward matcher, used to make valid words and their payload
  function automatic void encode(output logic [127:0] amplitudes, output logic [111:0] payload);
    int position;
    int top_index;
    int middle_index;
    int bottom_index;
    int middle_class;
    int bottom_class;
    logic [7:0] classes;

    amplitudes = '0;
    payload = '0;
    top_index = $urandom_range((1 << top_width) - 1, 0);
    for (int k = 0; k < top_width; k++) begin
      payload[k] = top_index[k];
    end
    position = top_width;
    for (int g = 0; g < 4; g++) begin
      middle_class = top_forward[top_index][2*g +: 2];
      middle_index = $urandom_range((1 << mid_width[middle_class]) - 1, 0);
      for (int k = 0; k < mid_width[middle_class]; k++) begin
        payload[position] = middle_index[k];
        position++;
      end
      classes = middle_forward[middle_class][middle_index];
      for (int j = 0; j < 4; j++) begin
        bottom_class = classes[2*j +: 2];
        bottom_index = $urandom_range((1 << bot_width[bottom_class]) - 1, 0);
        for (int k = 0; k < bot_width[bottom_class]; k++) begin
          payload[position] = bottom_index[k];
          position++;
        end
        amplitudes[8*(4*g + j) +: 8] = bottom_forward[bottom_class][bottom_index];
      end
    end
    if (position != payload_bits) begin
      $display("ERROR: encode: word of %0d bits, format says %0d", position, payload_bits);
      errors++;
    end
  endfunction

  // Kind of a single amplitude error, from the tables
  function automatic int error_kind(input logic [127:0] clean, input logic [127:0] damaged);
    int b;
    int g;
    logic [63:0] old_entry;
    logic [63:0] new_entry;
    logic [7:0] old_pattern;
    logic [7:0] new_pattern;
    logic [63:0] old_middle;
    logic [63:0] new_middle;

    b = 0;
    for (int index = 0; index < 16; index++) begin
      if (clean[8*index +: 8] != damaged[8*index +: 8]) begin
        b = index;
      end
    end
    g = b / 4;
    old_entry = inv_ram[clean[8*b +: 8]];
    new_entry = inv_ram[damaged[8*b +: 8]];
    if (!new_entry[10]) begin
      return KIND_BAD_BOTTOM;
    end
    if (new_entry[9:8] == old_entry[9:8]) begin
      return KIND_SAME_CLASS;
    end
    for (int j = 0; j < 4; j++) begin
      old_pattern[2*j +: 2] = inv_ram[clean[8*(4*g + j) +: 8]][9:8];
      new_pattern[2*j +: 2] = inv_ram[damaged[8*(4*g + j) +: 8]][9:8];
    end
    old_middle = inv_ram[old_pattern];
    new_middle = inv_ram[new_pattern];
    if (!new_middle[42]) begin
      return KIND_BAD_MIDDLE;
    end
    if (mid_span[new_middle[41:40]] == mid_span[old_middle[41:40]]) begin
      return KIND_SAME_SPAN;
    end
    return KIND_OTHER_SPAN;
  endfunction

  // Bound on damaged bits for each kind
  function automatic int kind_bound(input int kind);
    case (kind)
      KIND_SAME_CLASS: return 8;
      KIND_BAD_BOTTOM: return 48;
      KIND_BAD_MIDDLE: return 48;
      KIND_SAME_SPAN: return 48;
      default: return payload_bits;
    endcase
  endfunction

  // Change one amplitude to another level
  function automatic logic [127:0] damage_one(input logic [127:0] clean, input int group);
    logic [127:0] damaged;
    int amplitude;
    logic [1:0] level;

    damaged = clean;
    amplitude = group < 0 ? $urandom_range(63, 0) : 16*group + $urandom_range(15, 0);
    level = damaged[2*amplitude +: 2];
    while (level == damaged[2*amplitude +: 2]) begin
      level = 2'($urandom_range(levels - 1, 0));
    end
    damaged[2*amplitude +: 2] = level;
    return damaged;
  endfunction

  // Drive the format ports
  task automatic apply_format();
    fmt_payload_bits = 7'(payload_bits);
    fmt_top_width = 4'(top_width);
    for (int c = 0; c < 4; c++) begin
      fmt_mid_width[4*c +: 4] = 4'(mid_width[c]);
      fmt_mid_span[7*c +: 7] = 7'(mid_span[c]);
      fmt_bot_width[4*c +: 4] = 4'(bot_width[c]);
    end
  endtask

  // Build matcher tables: bottom widths, middle bottom sums and widths
  task automatic build_tables(
    input int level_count,
    input int bottom_widths [4],
    input int bottom_sums [4],
    input int middle_widths [4],
    input int top_bits,
    input int payload
  );
    int patterns [$];
    int taken [256];
    int count;
    int pick;
    int sum;
    int swap;
    logic [10:0] bottom_entry [256];
    logic [10:0] middle_entry [256];
    logic [7:0] classes;

    levels = level_count;
    top_width = top_bits;
    payload_bits = payload;
    for (int c = 0; c < 4; c++) begin
      bot_width[c] = bottom_widths[c];
      mid_width[c] = middle_widths[c];
      mid_span[c] = middle_widths[c] + bottom_sums[c];
    end
    for (int p = 0; p < 256; p++) begin
      bottom_entry[p] = {1'b0, 2'($urandom_range(3, 0)), 8'($urandom_range(255, 0))};
      middle_entry[p] = {1'b0, 2'($urandom_range(3, 0)), 8'($urandom_range(255, 0))};
      top_inv[p] = {1'b0, 8'($urandom_range(255, 0))};
      taken[p] = 0;
    end

    // Bottom classes take shuffled amplitude patterns of the allowed levels
    patterns.delete();
    for (int p = 0; p < 256; p++) begin
      bit allowed;
      allowed = 1;
      for (int k = 0; k < 4; k++) begin
        if (((p >> (2*k)) & 3) >= level_count) begin
          allowed = 0;
        end
      end
      if (allowed) begin
        patterns.push_back(p);
      end
    end
    for (int index = patterns.size() - 1; index > 0; index--) begin
      pick = $urandom_range(index, 0);
      swap = patterns[index];
      patterns[index] = patterns[pick];
      patterns[pick] = swap;
    end
    count = 0;
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < (1 << bottom_widths[c]); i++) begin
        bottom_forward[c][i] = 8'(patterns[count]);
        bottom_entry[patterns[count]] = {1'b1, 2'(c), 8'(i)};
        count++;
      end
    end

    // Middle classes take class patterns with their bottom sum
    for (int m = 0; m < 4; m++) begin
      patterns.delete();
      for (int p = 0; p < 256; p++) begin
        sum = 0;
        for (int j = 0; j < 4; j++) begin
          sum += bottom_widths[(p >> (2*j)) & 3];
        end
        if (sum == bottom_sums[m] && taken[p] == 0) begin
          patterns.push_back(p);
        end
      end
      if (patterns.size() < (1 << middle_widths[m])) begin
        $fatal(1, "build_tables: middle class %0d has %0d patterns", m, patterns.size());
      end
      patterns.shuffle();
      for (int i = 0; i < (1 << middle_widths[m]); i++) begin
        middle_forward[m][i] = 8'(patterns[i]);
        middle_entry[patterns[i]] = {1'b1, 2'(m), 8'(i)};
        taken[patterns[i]] = 1;
      end
    end

    // Top entries take middle class patterns whose spans fill the word
    patterns.delete();
    for (int p = 0; p < 256; p++) begin
      sum = top_bits;
      for (int g = 0; g < 4; g++) begin
        sum += mid_span[(p >> (2*g)) & 3];
      end
      if (sum == payload) begin
        patterns.push_back(p);
      end
    end
    if (patterns.size() < (1 << top_bits)) begin
      $fatal(1, "build_tables: %0d top patterns", patterns.size());
    end
    patterns.shuffle();
    for (int i = 0; i < (1 << top_bits); i++) begin
      top_forward[i] = 8'(patterns[i]);
      top_inv[patterns[i]] = {1'b1, 8'(i)};
    end

    for (int p = 0; p < 256; p++) begin
      inv_ram[p] = {21'($urandom()), middle_entry[p], 21'($urandom()), bottom_entry[p]};
    end
  endtask

  // Random tables and format, without any matcher behind them
  task automatic build_random(input int invalid_percent);
    levels = 4;
    payload_bits = $urandom_range(112, 43);
    top_width = $urandom_range(8, 0);
    for (int c = 0; c < 4; c++) begin
      bot_width[c] = $urandom_range(8, 0);
      mid_width[c] = $urandom_range(8, 0);
      mid_span[c] = $urandom_range(3) == 0 ? $urandom_range(112, 0) : $urandom_range(40, 0);
    end
    for (int p = 0; p < 256; p++) begin
      inv_ram[p] = {$urandom(), $urandom()};
      inv_ram[p][10] = $urandom_range(99, 0) >= invalid_percent;
      inv_ram[p][42] = $urandom_range(99, 0) >= invalid_percent;
      top_inv[p] = {$urandom_range(99, 0) >= invalid_percent, 8'($urandom_range(255, 0))};
    end
  endtask

  // Write the tables through the loader ports and read some back
  task automatic load_tables();
    int address;

    contention_percent = 0;
    while (other_req) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
    for (int p = 0; p < 256; p++) begin
      ld_inv_we <= 1'b1;
      ld_addr <= 8'(p);
      ld_wdata <= inv_ram[p];
      top_ld_we <= 1'b1;
      top_ld_addr <= 8'(p);
      top_ld_wdata <= top_inv[p];
      top_loaded[p] = top_inv[p];
      @(negedge clk);
    end
    ld_inv_we <= 1'b0;
    top_ld_we <= 1'b0;
    @(negedge clk);

    for (int read = 0; read < 24; read++) begin
      address = $urandom_range(255, 0);
      ld_inv_re <= 1'b1;
      ld_addr <= 8'(address);
      top_ld_re <= 1'b1;
      top_ld_addr <= 8'(address);
      @(negedge clk);
      ld_inv_re <= 1'b0;
      top_ld_re <= 1'b0;
      @(negedge clk);
      if (!top_ld_rvalid || top_ld_rdata !== top_inv[address]) begin
        $display("ERROR: top table read %0d: valid %0b data %h, expected %h", address, top_ld_rvalid, top_ld_rdata, top_inv[address]);
        errors++;
      end
      @(negedge clk);
      if (!ld_inv_rvalid || ld_inv_rdata !== inv_ram[address]) begin
        $display("ERROR: SRAM read %0d: valid %0b data %h, expected %h", address, ld_inv_rvalid, ld_inv_rdata, inv_ram[address]);
        errors++;
      end
      @(negedge clk);
      if (ld_inv_rvalid) begin
        $display("ERROR: SRAM read %0d: valid longer than one cycle", address);
        errors++;
      end
    end
  endtask

  // Queue a word with its kind (-1 for a clean word)
  task automatic queue_word(input logic [127:0] amplitudes, input logic [111:0] clean, input int kind);
    send_queue.push_back(amplitudes);
    clean_queue.push_back(clean);
    kind_queue.push_back(kind);
  endtask

  task automatic queue_clean(input int count);
    logic [127:0] amplitudes;
    logic [111:0] payload;

    for (int n = 0; n < count; n++) begin
      encode(amplitudes, payload);
      queue_word(amplitudes, payload, -1);
    end
  endtask

  task automatic queue_single_errors(input int count);
    logic [127:0] amplitudes;
    logic [127:0] damaged;
    logic [111:0] payload;

    for (int n = 0; n < count; n++) begin
      encode(amplitudes, payload);
      damaged = damage_one(amplitudes, -1);
      queue_word(damaged, payload, error_kind(amplitudes, damaged));
    end
  endtask

  // Two errors that flag two different groups
  task automatic queue_double_errors(input int count);
    logic [127:0] amplitudes;
    logic [127:0] damaged;
    logic [111:0] payload;
    logic [111:0] result;
    logic [10:0] counts;
    int first;
    int second;
    int flagged;
    bit collapsed;

    for (int n = 0; n < count; n++) begin
      encode(amplitudes, payload);
      flagged = 0;
      while (flagged != 2) begin
        first = $urandom_range(3, 0);
        second = (first + $urandom_range(3, 1)) % 4;
        damaged = damage_one(damage_one(amplitudes, first), second);
        dematch(damaged, result, counts, flagged, collapsed);
      end
      queue_word(damaged, payload, KIND_TWO_GROUPS);
    end
  endtask

  task automatic queue_random(input int count);
    logic [127:0] amplitudes;

    for (int n = 0; n < count; n++) begin
      amplitudes = {$urandom(), $urandom(), $urandom(), $urandom()};
      queue_word(amplitudes, '0, -2);
    end
  endtask

  // Send queued words as a registered dispatcher would
  always @(posedge clk) begin
    logic [111:0] result;
    logic [10:0] counts;
    int flagged;
    bit collapsed;
    bit send;

    if (rst || flush) begin
      rx_in_valid <= 1'b0;
    end else begin
      send = send_queue.size() > 0
             && rx_in_ready
             && !rx_in_valid
             && cycle - last_send >= spacing
             && $urandom_range(99, 0) >= gap_percent;
      rx_in_valid <= send;
      if (send) begin
        last_send <= cycle;
        rx_in_data <= send_queue[0];
        dematch(send_queue[0], result, counts, flagged, collapsed);
        expect_data.push_back(result);
        expect_counts.push_back(counts);
        expect_kind.push_back(kind_queue[0]);
        expect_clean.push_back(clean_queue[0]);
        expect_start.push_back(cycle + 2);
        single_count += flagged == 1;
        collapse_count += collapsed;
        length_count += counts[1];
        void'(send_queue.pop_front());
        void'(clean_queue.pop_front());
        void'(kind_queue.pop_front());
      end
    end
  end

  // Check every payload word against the reference
  always @(posedge clk) begin
    logic [10:0] counts;
    int kind;
    int damage;
    int latency;

    if (rst || flush) begin
      head_seen <= 1'b0;
    end else if (rx_out_valid) begin
      if (!head_seen) begin
        head_seen <= 1'b1;
        head_first_valid <= cycle;
      end
      if (rx_out_ready) begin
        head_seen <= 1'b0;
        if (expect_data.size() == 0) begin
          $display("ERROR: cycle %0d: payload word without a queued word", cycle);
          errors++;
        end else begin
          counts = {rx_out_inv_bot, rx_out_inv_mid, rx_out_inv_top, rx_out_len_err, 1'b0};
          if (rx_out_data !== expect_data[0] || counts !== expect_counts[0]) begin
            $display("ERROR: cycle %0d word %0d: got %h counts %h, expected %h counts %h",
                   cycle, words_checked, rx_out_data, counts, expect_data[0], expect_counts[0]);
            errors++;
          end
          kind = expect_kind[0];
          if (kind >= 0) begin
            damage = $countones(rx_out_data ^ expect_clean[0]);
            if (kind < KINDS) begin
              kind_count[kind]++;
              if (damage > damage_max[kind]) begin
                damage_max[kind] = damage;
              end
              if (kind != KIND_TWO_GROUPS && damage > kind_bound(kind)) begin
                $display("ERROR: word %0d: kind %0d damaged %0d bits, bound %0d", words_checked, kind, damage, kind_bound(kind));
                errors++;
              end
            end
          end else if (kind == -1 && rx_out_data !== expect_clean[0]) begin
            $display("ERROR: word %0d: clean word decoded wrongly", words_checked);
            errors++;
          end
          latency = (head_seen ? head_first_valid : cycle) - expect_start[0];
          if (latency < latency_min) begin
            latency_min = latency;
          end
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (last_out_cycle >= 0) begin
            out_interval_sum += cycle - last_out_cycle;
            out_interval_count++;
          end
          last_out_cycle <= cycle;
          words_checked++;
          void'(expect_data.pop_front());
          void'(expect_counts.pop_front());
          void'(expect_kind.pop_front());
          void'(expect_clean.pop_front());
          void'(expect_start.pop_front());
        end
      end
    end
    rx_out_ready <= $urandom_range(99, 0) < ready_percent;
  end

  // Load the top table from a second lane
  always @(posedge clk) begin
    if (rst) begin
      other_req <= 1'b0;
    end else if (other_req && table_rsp_valid[1]) begin
      other_req <= 1'b0;
      other_checked++;
      if (table_rsp_data !== top_loaded[other_index]) begin
        $display("ERROR: second lane got %h for pattern %h", table_rsp_data, other_index);
        errors++;
      end
    end else if (!other_req && $urandom_range(99, 0) < contention_percent) begin
      other_req <= 1'b1;
      other_index <= 8'($urandom_range(255, 0));
    end
  end

  // Count cycles on the engine's waiting paths
  always @(posedge clk) begin
    if (!rst) begin
      pending_cycles += u_dut.place_pending;
      no_top_cycles += u_dut.body_state == 3'd4;
    end
  end

  // Wait until every queued word has come out
  task automatic drain(input int limit);
    int waited;

    waited = 0;
    while ((send_queue.size() > 0 || expect_data.size() > 0 || rx_busy) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR: drain: %0d words queued, %0d expected, busy %0b after %0d cycles",
             send_queue.size(), expect_data.size(), rx_busy, limit);
      errors++;
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic clear_traffic();
    send_queue.delete();
    clean_queue.delete();
    kind_queue.delete();
    expect_data.delete();
    expect_counts.delete();
    expect_kind.delete();
    expect_clean.delete();
    expect_start.delete();
  endtask

  task automatic clear_figures();
    latency_min = 1000;
    latency_max = 0;
    last_out_cycle <= -1;
    out_interval_sum = 0;
    out_interval_count = 0;
  endtask

  task automatic set_traffic(input int gap, input int ready, input int contention);
    gap_percent = gap;
    spacing = 1;
    ready_percent = ready;
    contention_percent = contention;
  endtask

  // Check that control outputs are known
  task automatic check_known(input string where);
    if ($isunknown({rx_in_ready, rx_out_valid, rx_busy, top_inv_req, ld_inv_rvalid, table_rsp_valid, top_ld_rvalid})) begin
      $display("ERROR: %s: control output unknown", where);
      errors++;
    end
  endtask

  task automatic reset_block(input int length);
    rst <= 1'b1;
    repeat (length) @(negedge clk);
    check_known("in reset");
    if (rx_in_ready || rx_out_valid || rx_busy || top_inv_req) begin
      $display("ERROR: reset: ready %0b valid %0b busy %0b req %0b", rx_in_ready, rx_out_valid, rx_busy, top_inv_req);
      errors++;
    end
    rst <= 1'b0;
    clear_traffic();
  endtask

  task automatic report_phase(input string name);
    $display("%s: words %0d, latency %0d..%0d, errors %0d", name, words_checked, latency_min, latency_max, errors);
  endtask

  initial begin
    int seed;
    int widths_a [4];
    int sums_a [4];
    int middles_a [4];
    int words_before;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("inv_engine_tb: seed %0d", seed);

    rst = 1'b1;
    flush = 1'b0;
    cycle = 0;
    last_send = -100;
    errors = 0;
    words_checked = 0;
    other_checked = 0;
    pending_cycles = 0;
    no_top_cycles = 0;
    single_count = 0;
    collapse_count = 0;
    length_count = 0;
    rx_in_valid = 1'b0;
    rx_in_data = '0;
    rx_out_ready = 1'b0;
    ld_inv_we = 1'b0;
    ld_inv_re = 1'b0;
    ld_addr = '0;
    ld_wdata = '0;
    top_ld_we = 1'b0;
    top_ld_re = 1'b0;
    top_ld_addr = '0;
    top_ld_wdata = '0;
    for (int kind = 0; kind < KINDS; kind++) begin
      kind_count[kind] = 0;
      damage_max[kind] = 0;
    end
    set_traffic(0, 100, 0);
    clear_figures();

    // Reset
    repeat (8) @(negedge clk);
    check_known("in reset");
    reset_block(2);
    @(negedge clk);
    check_known("after reset");

    // PS-64QAM, P = 104, spans 25, 25, 24, 24
    widths_a = '{6, 5, 4, 3};
    sums_a = '{22, 21, 20, 19};
    middles_a = '{3, 4, 4, 5};
    build_tables(4, widths_a, sums_a, middles_a, 6, 104);
    apply_format();
    load_tables();
    report_phase("load and read back");

    // Latency of a lone word in an idle lane
    for (int n = 0; n < 4; n++) begin
      clear_figures();
      queue_clean(1);
      drain(200);
      if (latency_min != LATENCY_LANE || latency_max != LATENCY_LANE) begin
        $display("ERROR: lone word latency %0d, expected %0d", latency_max, LATENCY_LANE);
        errors++;
      end
    end
    report_phase("lone words");
    $display("FIGURE inv_lane_latency_cycles %0d", latency_max);

    // One word every 20 cycles, as the dispatcher sends at full rate
    clear_figures();
    spacing = 20;
    queue_clean(100);
    drain(4000);
    if (latency_min != LATENCY_LANE || latency_max != LATENCY_LANE) begin
      $display("ERROR: latency %0d..%0d at full rate, expected %0d", latency_min, latency_max, LATENCY_LANE);
      errors++;
    end
    report_phase("full rate clean words");

    // Words as fast as the input buffer takes them
    clear_figures();
    spacing = 1;
    queue_clean(200);
    drain(6000);
    $display("FIGURE inv_cycles_per_word %0d.%02d", out_interval_sum / out_interval_count,
             (100 * out_interval_sum / out_interval_count) % 100);
    if (out_interval_sum > 20 * out_interval_count + 20) begin
      $display("ERROR: sustained rate below one word per 20 cycles");
      errors++;
    end
    report_phase("back-to-back clean words");

    // Errors under back-pressure, gaps and contention
    set_traffic(30, 60, 40);
    clear_figures();
    queue_clean(100);
    queue_single_errors(600);
    queue_double_errors(60);
    drain(60000);
    report_phase("errors, back-pressure");

    // Long stalls of the output, so that words wait for the packer
    set_traffic(0, 4, 70);
    queue_single_errors(150);
    drain(60000);
    report_phase("long back-pressure");

    // Flush in mid-traffic, then continue
    for (int n = 0; n < 3; n++) begin
      set_traffic(0, 80, 50);
      queue_single_errors(20);
      repeat ($urandom_range(150, 5)) @(negedge clk);
      flush <= 1'b1;
      repeat (2) @(negedge clk);
      flush <= 1'b0;
      clear_traffic();
      @(negedge clk);
      if (rx_out_valid || top_inv_req) begin
        $display("ERROR: flush left valid %0b or a request %0b", rx_out_valid, top_inv_req);
        errors++;
      end
      repeat (6) @(negedge clk);
      if (rx_busy) begin
        $display("ERROR: busy after flush");
        errors++;
      end
      words_before = words_checked;
      queue_single_errors(30);
      drain(4000);
      if (words_checked != words_before + 30) begin
        $display("ERROR: after flush %0d words out of 30", words_checked - words_before);
        errors++;
      end
    end
    report_phase("flush in traffic");

    // Reset in mid-traffic, then a word in the first cycle after it
    set_traffic(0, 90, 30);
    queue_clean(20);
    repeat (97) @(negedge clk);
    reset_block(8);
    check_known("after mid-traffic reset");
    queue_clean(20);
    drain(4000);
    report_phase("reset in traffic");

    // PS-64QAM, P = 112, every span 26, so middle class errors keep the length
    widths_a = '{7, 5, 4, 2};
    sums_a = '{23, 23, 24, 25};
    middles_a = '{3, 3, 2, 1};
    build_tables(4, widths_a, sums_a, middles_a, 8, 112);
    apply_format();
    load_tables();
    set_traffic(10, 85, 30);
    queue_clean(100);
    queue_single_errors(400);
    queue_double_errors(40);
    drain(40000);
    report_phase("P = 112 tables");

    // PS-16QAM, P = 53
    widths_a = '{2, 2, 1, 1};
    sums_a = '{8, 7, 6, 5};
    middles_a = '{4, 5, 6, 6};
    build_tables(2, widths_a, sums_a, middles_a, 6, 53);
    apply_format();
    load_tables();
    queue_clean(100);
    queue_single_errors(400);
    queue_double_errors(40);
    drain(40000);
    report_phase("PS-16QAM tables");

    // Random tables and formats
    for (int n = 0; n < 24; n++) begin
      build_random(n % 3 == 0 ? 2 : 6);
      apply_format();
      load_tables();
      set_traffic($urandom_range(30, 0), $urandom_range(100, 40), $urandom_range(60, 0));
      queue_random(120);
      drain(20000);
    end
    report_phase("random tables");

    $display("kinds: same class %0d (max %0d bits), bad bottom %0d (%0d), bad middle %0d (%0d), same span %0d (%0d), other span %0d (%0d), two groups %0d (%0d)",
             kind_count[0], damage_max[0], kind_count[1], damage_max[1], kind_count[2], damage_max[2],
             kind_count[3], damage_max[3], kind_count[4], damage_max[4], kind_count[5], damage_max[5]);
    $display("single flagged %0d, cut to 0 %0d, length errors %0d, second lane responses %0d",
             single_count, collapse_count, length_count, other_checked);
    $display("cycles with a word waiting for the packer %0d, a body waiting for its top index %0d",
             pending_cycles, no_top_cycles);
    if (pending_cycles == 0 || no_top_cycles == 0) begin
      $display("ERROR: a waiting path of the engine was not reached");
      errors++;
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind_count[kind] == 0) begin
        $display("ERROR: no word of error kind %0d", kind);
        errors++;
      end
    end
    if (collapse_count == 0) begin
      $display("ERROR: no word with s(f) cut to 0");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS inv_engine_tb: %0d words", words_checked);
    end else begin
      $display("FAIL inv_engine_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
