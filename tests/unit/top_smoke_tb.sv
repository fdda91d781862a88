// Top-level smoke test


module top_smoke_tb;

  localparam int P = 104;
  localparam int SPACED_WORDS = 32;
  localparam int SPACED_BEATS = SPACED_WORDS * P / 128;
  localparam int STREAM_WORDS = 240;
  localparam int STREAM_BEATS = STREAM_WORDS * P / 128;
  localparam int WORDS = 400;
  localparam int BEATS = WORDS * P / 128;
  localparam real HALF_PERIOD = 0.3545;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  logic         tx_pay_valid = 1'b0;
  logic         tx_pay_ready;
  logic [127:0] tx_pay_data = '0;
  logic         tx_amp_valid;
  logic         tx_amp_ready = 1'b1;
  logic [127:0] tx_amp_data;
  logic         rx_amp_valid = 1'b0;
  logic         rx_amp_ready;
  logic [127:0] rx_amp_data = '0;
  logic         rx_pay_valid;
  logic         rx_pay_ready = 1'b1;
  logic [127:0] rx_pay_data;

  logic         axil_aclk;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [15:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [15:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  arete_dm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_rst_n   (axil_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .tx_pay_valid (tx_pay_valid),
    .tx_pay_ready (tx_pay_ready),
    .tx_pay_data  (tx_pay_data),
    .tx_amp_valid (tx_amp_valid),
    .tx_amp_ready (tx_amp_ready),
    .tx_amp_data  (tx_amp_data),
    .rx_amp_valid (rx_amp_valid),
    .rx_amp_ready (rx_amp_ready),
    .rx_amp_data  (rx_amp_data),
    .rx_pay_valid (rx_pay_valid),
    .rx_pay_ready (rx_pay_ready),
    .rx_pay_data  (rx_pay_data),
    .axil_aclk    (axil_aclk),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_awprot  (3'b000),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (4'hf),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_arprot  (3'b000),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp)
  );

  always #(HALF_PERIOD) clk = ~clk;

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  // Watchdog
  initial begin
    #(200000.0);
    $display("SMOKE FAIL: watchdog");
    $finish;
  end

  // Payload, expected amplitude words and stage timestamps
  logic [127:0] payload_beats [BEATS];
  logic [127:0] amp_words [WORDS];
  int tx_beat_cycle [BEATS];
  int rx_beat_cycle [WORDS];
  int gearbox_cycle [WORDS];
  int tx_bus_cycle [WORDS];
  int tx_lane_cycle [WORDS];
  int tx_amp_cycle [WORDS];
  int rx_bus_cycle [WORDS];
  int rx_lane_cycle [WORDS];
  int rx_pay_cycle [BEATS];
  logic [127:0] tx_amp_seen [WORDS];
  logic [127:0] rx_pay_seen [BEATS];
  int tx_beats_sent = 0;
  int rx_beats_sent = 0;
  int gearbox_words = 0;
  int tx_bus_words = 0;
  int tx_lane_words = 0;
  int tx_amp_words = 0;
  int rx_bus_words = 0;
  int rx_lane_words = 0;
  int rx_pay_beats = 0;
  logic check_rx = 1'b1;
  logic abort_send = 1'b0;

  // Build the amplitude word of one payload word with the smoke tables
  function automatic logic [127:0] match_word(input logic [P-1:0] word);
    logic [127:0] amps;
    logic [7:0] top;
    top = word[7:0];
    amps = '0;
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < 4; j++) begin
        logic [5:0] index;
        logic [7:0] entry;
        index = word[8 + 24*g + 6*j +: 6];
        entry = {top[2*g +: 2], index};
        amps[32*g + 8*j +: 8] = entry;
      end
    end
    return amps;
  endfunction

  // AXI writes and reads, sampled after each edge of the AXI clock
  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data);
    @(posedge axil_aclk);
    #0.01;
    axil_awvalid = 1'b1;
    axil_awaddr = addr;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    #0.01;
    while (!(axil_awready && axil_wready)) begin
      @(posedge axil_aclk);
      #0.02;
    end
    @(posedge axil_aclk);
    #0.01;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    while (!axil_bvalid) begin
      @(posedge axil_aclk);
      #0.01;
    end
    if (axil_bresp != 2'b00) begin
      $display("SMOKE ERROR: write 0x%04h got response %0d", addr, axil_bresp);
      errors++;
    end
    @(posedge axil_aclk);
  endtask

  task automatic axil_read(input logic [15:0] addr, output logic [31:0] data);
    @(posedge axil_aclk);
    #0.01;
    axil_arvalid = 1'b1;
    axil_araddr = addr;
    #0.01;
    while (!axil_arready) begin
      @(posedge axil_aclk);
      #0.02;
    end
    @(posedge axil_aclk);
    #0.01;
    axil_arvalid = 1'b0;
    while (!axil_rvalid) begin
      @(posedge axil_aclk);
      #0.01;
    end
    data = axil_rdata;
    if (axil_rresp != 2'b00) begin
      $display("SMOKE ERROR: read 0x%04h got response %0d", addr, axil_rresp);
      errors++;
    end
    @(posedge axil_aclk);
  endtask

  // Load the smoke format: kt = 8, middle classes of width 0, bottom classes of width 6
  task automatic load_tables();
    logic [31:0] word;
    $display("SMOKE: writing format registers");
    axil_write(16'h0020, P);
    axil_write(16'h0024, 32'd8);
    for (int c = 0; c < 4; c++) begin
      axil_write(16'h0030 + 16'(4*c), 32'(c) | (32'd0 << 16) | (32'd24 << 24));
      axil_write(16'h0040 + 16'(4*c), 32'(4 + 64*c) | (32'd6 << 16));
    end
    $display("SMOKE: writing top tables");
    for (int i = 0; i < 256; i++) begin
      axil_write(16'h1000 + 16'(4*i), 32'(i));
      axil_write(16'h1400 + 16'(4*i), 32'(i) | 32'h100);
    end
    $display("SMOKE: writing forward SRAM");
    for (int w = 0; w < 65; w++) begin
      for (int k = 0; k < 4; k++) begin
        int entry;
        entry = 4*w + k;
        if (entry < 4) begin
          word[8*k +: 8] = 8'(entry * 8'h55);
        end else begin
          word[8*k +: 8] = 8'(entry - 4);
        end
      end
      axil_write(16'h2000 + 16'(4*w), word);
    end
    $display("SMOKE: writing inverse SRAM");
    for (int p = 0; p < 256; p++) begin
      logic [31:0] low;
      logic [31:0] high;
      logic middle_valid;
      low = 32'(p[5:0]) | (32'(p[7:6]) << 8) | 32'h400;
      middle_valid = (p == 0) || (p == 8'h55) || (p == 8'haa) || (p == 8'hff);
      high = (32'(p[1:0]) << 8) | (32'(middle_valid) << 10);
      axil_write(16'h4000 + 16'(8*p), low);
      axil_write(16'h4004 + 16'(8*p), high);
    end
    axil_read(16'h2000 + 16'(4*10), word);
    if (word != 32'h27262524) begin
      $display("SMOKE ERROR: forward SRAM word 10 reads 0x%08h", word);
      errors++;
    end
  endtask

  // Drive TX payload beats, with a gap of 'spacing' cycles between beats
  task automatic send_tx(input int first, input int count, input int spacing);
    for (int b = first; b < first + count; b++) begin
      if (!tx_pay_valid) begin
        @(posedge clk);
        #0.01;
      end
      tx_pay_valid = 1'b1;
      tx_pay_data = payload_beats[b];
      #0.01;
      while (!tx_pay_ready && !abort_send) begin
        @(posedge clk);
        #0.02;
      end
      if (abort_send) begin
        tx_pay_valid = 1'b0;
        break;
      end
      tx_beat_cycle[b] = cycle;
      tx_beats_sent++;
      @(posedge clk);
      #0.01;
      if (spacing > 0 || b == first + count - 1) begin
        tx_pay_valid = 1'b0;
        repeat (spacing) @(posedge clk);
      end
    end
  endtask

  task automatic send_rx(input int first, input int count, input int spacing);
    for (int n = first; n < first + count; n++) begin
      if (!rx_amp_valid) begin
        @(posedge clk);
        #0.01;
      end
      rx_amp_valid = 1'b1;
      rx_amp_data = amp_words[n];
      #0.01;
      while (!rx_amp_ready && !abort_send) begin
        @(posedge clk);
        #0.02;
      end
      if (abort_send) begin
        rx_amp_valid = 1'b0;
        break;
      end
      rx_beat_cycle[n] = cycle;
      rx_beats_sent++;
      @(posedge clk);
      #0.01;
      if (spacing > 0 || n == first + count - 1) begin
        rx_amp_valid = 1'b0;
        repeat (spacing) @(posedge clk);
      end
    end
  endtask

  // Record each stage as words pass, sampled after the edge
  logic gearbox_valid_before = 1'b0;
  logic gearbox_taken_before = 1'b0;
  logic tx_amp_valid_before = 1'b0;
  logic tx_amp_taken_before = 1'b0;
  logic rx_pay_valid_before = 1'b0;
  logic rx_pay_taken_before = 1'b0;
  logic monitor_on = 1'b0;
  logic stall_outputs = 1'b0;
  int tx_words_at_idle;
  int rx_beats_at_idle;

  // Lower the output readies at random
  always @(posedge clk) begin
    if (stall_outputs) begin
      #0.01;
      tx_amp_ready = ($urandom % 3) != 0;
      rx_pay_ready = ($urandom % 3) != 0;
    end
  end
  logic [127:0] rx_pay_seen_last;
  logic [127:0] tx_amp_held;
  logic [127:0] rx_pay_held;

  always @(posedge clk) begin
    #0.05;
    // Start once the tables are loaded
    if (monitor_on) begin
      if (dut.u_tx_gearbox.word_valid && (!gearbox_valid_before || gearbox_taken_before)) begin
        if (gearbox_words < WORDS) gearbox_cycle[gearbox_words] = cycle;
        gearbox_words++;
      end
      if (|dut.tx_in_valid) begin
        if (tx_bus_words < WORDS) tx_bus_cycle[tx_bus_words] = cycle;
        tx_bus_words++;
      end
      if (|(dut.tx_out_valid & dut.tx_out_ready)) begin
        if (tx_lane_words < WORDS) tx_lane_cycle[tx_lane_words] = cycle;
        tx_lane_words++;
      end
      if (tx_amp_valid && (!tx_amp_valid_before || tx_amp_taken_before)) begin
        if (tx_amp_words < WORDS) begin
          tx_amp_cycle[tx_amp_words] = cycle;
          tx_amp_seen[tx_amp_words] = tx_amp_data;
        end
        tx_amp_words++;
      end
      if (|dut.rx_in_valid) begin
        if (rx_bus_words < WORDS) rx_bus_cycle[rx_bus_words] = cycle;
        rx_bus_words++;
      end
      if (|(dut.rx_out_valid & dut.rx_out_ready)) begin
        if (rx_lane_words < WORDS) rx_lane_cycle[rx_lane_words] = cycle;
        rx_lane_words++;
      end
      if (rx_pay_valid && (!rx_pay_valid_before || rx_pay_taken_before)) begin
        if (rx_pay_beats < BEATS) begin
          rx_pay_cycle[rx_pay_beats] = cycle;
          rx_pay_seen[rx_pay_beats] = rx_pay_data;
        end
        rx_pay_seen_last = rx_pay_data;
        rx_pay_beats++;
      end
    end
    if (tx_amp_valid_before && !tx_amp_taken_before && (!tx_amp_valid || tx_amp_data !== tx_amp_held)) begin
      $display("SMOKE ERROR: tx_amp beat changed before it was taken at cycle %0d", cycle);
      errors++;
    end
    if (rx_pay_valid_before && !rx_pay_taken_before && (!rx_pay_valid || rx_pay_data !== rx_pay_held)) begin
      $display("SMOKE ERROR: rx_pay beat changed before it was taken at cycle %0d", cycle);
      errors++;
    end
    tx_amp_held = tx_amp_data;
    rx_pay_held = rx_pay_data;
    gearbox_valid_before = dut.u_tx_gearbox.word_valid;
    gearbox_taken_before = dut.u_tx_gearbox.word_valid && dut.u_tx_gearbox.word_ready;
    tx_amp_valid_before = tx_amp_valid;
    tx_amp_taken_before = tx_amp_valid && tx_amp_ready;
    rx_pay_valid_before = rx_pay_valid;
    rx_pay_taken_before = rx_pay_valid && rx_pay_ready;
  end

  // Compare and report the stage cycles of a range of words
  task automatic report_tx(input int first, input int last, input string label);
    int worst;
    int over;
    worst = 0;
    over = 0;
    for (int n = first; n <= last; n++) begin
      int beat;
      int latency;
      beat = (n * P + P - 1) / 128;
      latency = tx_amp_cycle[n] - tx_beat_cycle[beat];
      if (latency > worst) worst = latency;
      if (tx_amp_seen[n] !== amp_words[n]) begin
        $display("SMOKE ERROR: TX word %0d is %032h, expected %032h", n, tx_amp_seen[n], amp_words[n]);
        errors++;
      end
      if (latency > 30) over++;
      if (label == "spaced"
          && (gearbox_cycle[n] - tx_beat_cycle[beat] > 4
              || tx_bus_cycle[n] - gearbox_cycle[n] != 1
              || tx_amp_cycle[n] - tx_lane_cycle[n] != 1)) begin
        $display("SMOKE ERROR: TX word %0d spent more than the planned cycles in the datapath", n);
        errors++;
      end
      if (n < first + 4) begin
        $display("SMOKE: %s TX word %0d: gearbox %0d, dispatch bus %0d, lane %0d, collector %0d, latency %0d",
                 label, n, gearbox_cycle[n] - tx_beat_cycle[beat], tx_bus_cycle[n] - gearbox_cycle[n],
                 tx_lane_cycle[n] - tx_bus_cycle[n], tx_amp_cycle[n] - tx_lane_cycle[n], latency);
      end
    end
    $display("SMOKE: %s TX worst latency %0d cycles, %0d words over 30", label, worst, over);
  endtask

  task automatic report_rx(input int first_beat, input int last_beat, input string label);
    int worst;
    int over;
    worst = 0;
    over = 0;
    for (int b = first_beat; b <= last_beat; b++) begin
      int word;
      int latency;
      word = (128 * b + 127) / P;
      if (word >= WORDS) word = WORDS - 1;
      latency = rx_pay_cycle[b] - rx_beat_cycle[word];
      if (latency > worst) worst = latency;
      if (rx_pay_seen[b] !== payload_beats[b]) begin
        $display("SMOKE ERROR: RX beat %0d is %032h, expected %032h", b, rx_pay_seen[b], payload_beats[b]);
        errors++;
      end
      if (latency > 30) over++;
      if (label == "spaced"
          && (rx_bus_cycle[word] - rx_beat_cycle[word] != 1
              || rx_pay_cycle[b] - rx_lane_cycle[word] != 2)) begin
        $display("SMOKE ERROR: RX beat %0d spent more than the planned cycles in the datapath", b);
        errors++;
      end
      if (b < first_beat + 4) begin
        $display("SMOKE: %s RX beat %0d (last word %0d): dispatch bus %0d, lane %0d, collector and egress %0d, latency %0d",
                 label, b, word, rx_bus_cycle[word] - rx_beat_cycle[word], rx_lane_cycle[word] - rx_bus_cycle[word],
                 rx_pay_cycle[b] - rx_lane_cycle[word], latency);
      end
    end
    $display("SMOKE: %s RX worst latency %0d cycles, %0d beats over 30", label, worst, over);
  endtask

  task automatic wait_until(input int target, ref int counter, input string what);
    int waited;
    waited = 0;
    while (counter < target) begin
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        $display("SMOKE ERROR: timed out waiting for %s (%0d of %0d)", what, counter, target);
        errors++;
        return;
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    int start_cycle;
    int end_cycle;

    if ($test$plusargs("tx_only")) check_rx = 1'b0;

    // Build the payload and the expected amplitudes
    for (int b = 0; b < BEATS; b++) begin
      payload_beats[b] = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int n = 0; n < WORDS; n++) begin
      logic [P-1:0] word;
      for (int k = 0; k < P; k++) begin
        int bit_index;
        bit_index = n * P + k;
        word[k] = payload_beats[bit_index / 128][bit_index % 128];
      end
      amp_words[n] = match_word(word);
    end

    // Reset both domains
    $display("SMOKE: reset");
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (40) @(posedge clk);

    axil_read(16'h0000, value);
    $display("SMOKE: ID 0x%08h", value);
    if (value != 32'h444D0001) errors++;

    load_tables();
    axil_write(16'h0008, 32'd1);
    monitor_on = 1'b1;

    // Spaced words for the uncontended latency
    $display("SMOKE: spaced TX beats");
    send_tx(0, SPACED_BEATS, 40);
    wait_until(SPACED_WORDS, tx_amp_words, "spaced TX words");
    report_tx(0, SPACED_WORDS - 1, "spaced");

    if (check_rx) begin
      $display("SMOKE: spaced RX words");
      send_rx(0, SPACED_WORDS, 40);
      wait_until(SPACED_BEATS, rx_pay_beats, "spaced RX beats");
      report_rx(0, SPACED_BEATS - 1, "spaced");
    end

    // Back-to-back beats for the rate
    $display("SMOKE: streaming TX beats");
    fork
      send_tx(SPACED_BEATS, STREAM_BEATS - SPACED_BEATS, 0);
      if (check_rx) send_rx(SPACED_WORDS, STREAM_WORDS - SPACED_WORDS, 0);
    join_none
    wait_until(STREAM_WORDS, tx_amp_words, "streamed TX words");
    report_tx(SPACED_WORDS, STREAM_WORDS - 1, "streamed");
    start_cycle = tx_amp_cycle[SPACED_WORDS + 8];
    end_cycle = tx_amp_cycle[STREAM_WORDS - 1];
    $display("SMOKE: TX rate %0.3f words per cycle over %0d words",
             real'(STREAM_WORDS - 1 - SPACED_WORDS - 8) / real'(end_cycle - start_cycle),
             STREAM_WORDS - 1 - SPACED_WORDS - 8);
    if (check_rx) begin
      wait_until(STREAM_BEATS, rx_pay_beats, "streamed RX beats");
      report_rx(SPACED_BEATS, STREAM_BEATS - 1, "streamed");
      start_cycle = rx_pay_cycle[SPACED_BEATS + 8];
      end_cycle = rx_pay_cycle[STREAM_BEATS - 1];
      $display("SMOKE: RX rate %0.3f words per cycle over %0d beats",
               real'(STREAM_BEATS - 1 - SPACED_BEATS - 8) * 128.0 / real'(P) / real'(end_cycle - start_cycle),
               STREAM_BEATS - 1 - SPACED_BEATS - 8);
    end

    // Stall both outputs at random and stop in mid-traffic
    $display("SMOKE: stalled outputs with a stop in mid-traffic");
    stall_outputs = 1'b1;
    fork
      send_tx(STREAM_BEATS, BEATS - STREAM_BEATS, 0);
      if (check_rx) send_rx(STREAM_WORDS, WORDS - STREAM_WORDS, 0);
    join_none
    wait_until(STREAM_BEATS + 40, tx_beats_sent, "TX beats before the stop");
    axil_write(16'h0008, 32'd0);
    begin
      int polls;
      polls = 0;
      value = '0;
      while (!value[0] && polls < 200) begin
        axil_read(16'h000c, value);
        polls++;
      end
      $display("SMOKE: idle after %0d polls, TX %0d beats in and %0d words out, RX %0d words in and %0d beats out",
               polls, tx_beats_sent, tx_amp_words, rx_beats_sent, rx_pay_beats);
      if (!value[0]
          || tx_amp_words != tx_beats_sent * 128 / P
          || (check_rx && rx_pay_beats != rx_beats_sent * P / 128)) begin
        $display("SMOKE ERROR: idle with words still inside");
        errors++;
      end
      tx_words_at_idle = tx_amp_words;
      rx_beats_at_idle = rx_pay_beats;
      repeat (200) @(posedge clk);
      if (tx_amp_words != tx_words_at_idle || rx_pay_beats != rx_beats_at_idle) begin
        $display("SMOKE ERROR: output after idle");
        errors++;
      end
    end
    axil_write(16'h0008, 32'd1);
    wait_until(WORDS, tx_amp_words, "stalled TX words");
    report_tx(STREAM_WORDS, WORDS - 1, "stalled");
    if (check_rx) begin
      wait_until(BEATS, rx_pay_beats, "stalled RX beats");
      report_rx(STREAM_BEATS, BEATS - 1, "stalled");
    end
    stall_outputs = 1'b0;
    @(posedge clk);
    #0.01;
    tx_amp_ready = 1'b1;
    rx_pay_ready = 1'b1;

    // Stop and check idle and the counters
    axil_write(16'h0008, 32'd0);
    repeat (60) @(posedge clk);
    axil_read(16'h000c, value);
    $display("SMOKE: STATUS 0x%08h", value);
    if (value[0] != 1'b1) begin
      $display("SMOKE ERROR: idle is not set after the traffic");
      errors++;
    end
    axil_write(16'h0010, 32'd4);
    for (int n = 0; n < 8; n++) begin
      logic [31:0] low;
      logic [31:0] high;
      logic [47:0] expected;
      expected = '0;
      if (n < 4) begin
        for (int w = 0; w < WORDS; w++) begin
          for (int a = 0; a < 64; a++) begin
            expected += 48'(amp_words[w][2*a +: 2] == 2'(n));
          end
        end
      end
      axil_read(16'h0100 + 16'(8*n), low);
      axil_read(16'h0104 + 16'(8*n), high);
      $display("SMOKE: counter %0d is %0d, expected %0d", n, {high[15:0], low}, expected);
      if ({high[15:0], low} != expected && (n < 4 || check_rx)) begin
        $display("SMOKE ERROR: counter %0d", n);
        errors++;
      end
    end

    // Check the clear
    axil_write(16'h0010, 32'd12);
    axil_write(16'h0010, 32'd4);
    axil_read(16'h0100, value);
    if (value != 32'd0) begin
      $display("SMOKE ERROR: counter 0 is %0d after the clear", value);
      errors++;
    end

    // Leave residues in both gearboxes, read them and flush the RX one
    axil_write(16'h0008, 32'd1);
    send_tx(BEATS - 1, 1, 0);
    if (check_rx) send_rx(0, 1, 0);
    repeat (60) @(posedge clk);
    axil_write(16'h0008, 32'd0);
    repeat (60) @(posedge clk);
    axil_read(16'h000c, value);
    $display("SMOKE: STATUS 0x%08h with residues", value);
    if (value[0] != 1'b1 || value[14:8] != 7'(128 - P) || (check_rx && value[22:16] != 7'(P))) begin
      $display("SMOKE ERROR: STATUS 0x%08h, expected idle, TX residue %0d and RX residue %0d", value, 128 - P, P);
      errors++;
    end
    if (check_rx) begin
      axil_write(16'h0010, 32'd2);
      wait_until(BEATS + 1, rx_pay_beats, "flushed RX beat");
      if (rx_pay_seen_last !== {24'd0, payload_beats[0][P-1:0]}) begin
        $display("SMOKE ERROR: flushed beat %032h", rx_pay_seen_last);
        errors++;
      end
    end
    axil_write(16'h0010, 32'd1);
    repeat (20) @(posedge clk);
    axil_read(16'h000c, value);
    $display("SMOKE: STATUS 0x%08h after the soft reset", value);
    if (value[22:8] != '0) begin
      $display("SMOKE ERROR: residues left after the soft reset");
      errors++;
    end

    // Soft reset in mid-traffic, then start both streams again
    $display("SMOKE: soft reset in mid-traffic");
    axil_write(16'h0008, 32'd1);
    fork
      send_tx(0, SPACED_BEATS, 0);
      if (check_rx) send_rx(0, SPACED_WORDS, 0);
    join_none
    repeat (30) @(posedge clk);
    axil_write(16'h0010, 32'd1);
    abort_send = 1'b1;
    repeat (100) @(posedge clk);
    abort_send = 1'b0;
    axil_read(16'h000c, value);
    if (tx_amp_valid || rx_pay_valid || value[22:8] != '0) begin
      $display("SMOKE ERROR: STATUS 0x%08h and output valids %0d %0d after the soft reset",
               value, tx_amp_valid, rx_pay_valid);
      errors++;
    end
    gearbox_words = 0;
    tx_bus_words = 0;
    tx_lane_words = 0;
    tx_amp_words = 0;
    rx_bus_words = 0;
    rx_lane_words = 0;
    rx_pay_beats = 0;
    fork
      send_tx(0, SPACED_BEATS, 0);
      if (check_rx) send_rx(0, SPACED_WORDS, 0);
    join_none
    wait_until(SPACED_WORDS, tx_amp_words, "TX words after the soft reset");
    report_tx(0, SPACED_WORDS - 1, "after soft reset");
    if (check_rx) begin
      wait_until(SPACED_BEATS, rx_pay_beats, "RX beats after the soft reset");
      report_rx(0, SPACED_BEATS - 1, "after soft reset");
    end
    axil_write(16'h0008, 32'd0);

    // Count invalid middle patterns: a new class in one bottom group
    if (check_rx) begin
      axil_write(16'h0008, 32'd1);
      for (int n = 0; n < 3; n++) begin
        amp_words[n][7:6] = amp_words[n][7:6] + 2'd1;
      end
      send_rx(0, 3, 0);
      repeat (80) @(posedge clk);
      axil_write(16'h0008, 32'd0);
      axil_write(16'h0010, 32'd4);
      for (int n = 4; n < 8; n++) begin
        logic [31:0] low;
        axil_read(16'h0100 + 16'(8*n), low);
        $display("SMOKE: error counter %0d is %0d", n, low);
        if (low != ((n == 5) ? 32'd3 : 32'd0)) begin
          $display("SMOKE ERROR: error counter %0d", n);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
