// Gearbox loopback test

module gearbox_tb;

  localparam int BEATS = 400;
  localparam real HALF_PERIOD = 0.3545;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         flush = 1'b0;
  logic         run = 1'b0;
  logic [6:0]   payload_bits = 7'd112;

  logic         pay_valid = 1'b0;
  logic         pay_ready;
  logic [127:0] pay_data = '0;
  logic         word_valid;
  logic         word_ready;
  logic         word_ready_next;
  logic [111:0] word_data;
  logic [6:0]   tx_residue;
  logic         tx_busy;

  logic         rx_word_valid = 1'b0;
  logic         rx_word_ready;
  logic         rx_word_ready_next;
  logic [111:0] rx_word_data = '0;
  logic         flush_residue = 1'b0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic [6:0]   rx_residue;
  logic         rx_busy;

  dm_tx_gearbox u_tx (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .test_en         (1'b0),
    .run             (run),
    .payload_bits    (payload_bits),
    .pay_valid       (pay_valid),
    .pay_ready       (pay_ready),
    .pay_data        (pay_data),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_ready_next (word_ready_next),
    .word_data       (word_data),
    .residue_bits    (tx_residue),
    .busy            (tx_busy)
  );

  dm_rx_gearbox u_rx (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .test_en         (1'b0),
    .flush_residue   (flush_residue),
    .payload_bits    (payload_bits),
    .word_valid      (rx_word_valid),
    .word_ready      (rx_word_ready),
    .word_ready_next (rx_word_ready_next),
    .word_data       (rx_word_data),
    .pay_valid       (out_valid),
    .pay_ready       (out_ready),
    .pay_data        (out_data),
    .residue_bits    (rx_residue),
    .busy            (rx_busy)
  );

  always #(HALF_PERIOD) clk = ~clk;

  int unsigned cycle = 0;
  int errors = 0;
  int stall_percent = 0;

  // Watchdog
  initial begin
    #(100000.0);
    $display("GEARBOX FAIL: watchdog");
    $finish;
  end

  logic [127:0] beats [BEATS];
  int beat_cycle [BEATS];
  int beats_sent = 0;
  logic [111:0] words [$];
  int word_cycle [$];
  int beats_out = 0;
  int words_in_rx = 0;

  // Stand in for the dispatcher: ready is chosen a cycle ahead
  logic ready_ahead = 1'b0;
  logic ready_now = 1'b0;
  logic rx_ready_promised = 1'b0;

  assign word_ready = ready_now;
  assign word_ready_next = ready_ahead;

  always @(posedge clk) begin
    // Check the promises at this edge
    if (rx_ready_promised && rx_word_valid && !rx_word_ready) begin
      $display("GEARBOX ERROR: RX gearbox promised a word slot and refused it at cycle %0d", cycle);
      errors++;
    end
    if (pay_valid && pay_ready && u_tx.newer_valid && !u_tx.advance) begin
      $display("GEARBOX ERROR: TX gearbox took a beat without room at cycle %0d", cycle);
      errors++;
    end
    rx_ready_promised <= rx_word_ready_next;

    // Collect TX words
    if (word_valid && word_ready) begin
      words.push_back(word_data & ((112'd1 << payload_bits) - 1));
      word_cycle.push_back(int'(cycle));
      if ((word_data >> payload_bits) != 0) begin
        $display("GEARBOX ERROR: TX word has bits above P");
        errors++;
      end
    end

    // Check RX beats against the payload
    if (out_valid && out_ready) begin
      if (beats_out < BEATS && out_data !== beats[beats_out]) begin
        $display("GEARBOX ERROR: beat %0d is %032h, expected %032h", beats_out, out_data, beats[beats_out]);
        errors++;
      end
      beats_out++;
    end

    cycle <= cycle + 1;
    ready_now <= ready_ahead;
    ready_ahead <= ($urandom % 100) >= stall_percent;
    out_ready <= ($urandom % 100) >= stall_percent;
  end

  // Feed the RX gearbox from the collected words
  logic rx_word_ready_seen = 1'b0;

  always @(posedge clk) rx_word_ready_seen <= rx_word_ready;

  always @(posedge clk) begin
    #0.05;
    if (rx_word_valid && rx_word_ready_seen) begin
      rx_word_valid = 1'b0;
    end
    if (!rx_word_valid && words_in_rx < words.size() && ($urandom % 100) >= stall_percent) begin
      rx_word_valid = 1'b1;
      rx_word_data = words[words_in_rx];
      words_in_rx++;
    end
  end

  task automatic send_beats(input int count, input int gap);
    for (int b = 0; b < count; b++) begin
      @(posedge clk);
      #0.01;
      pay_valid = 1'b1;
      pay_data = beats[b];
      #0.01;
      while (!pay_ready) begin
        @(posedge clk);
        #0.02;
      end
      beat_cycle[b] = cycle;
      beats_sent++;
      @(posedge clk);
      #0.01;
      pay_valid = 1'b0;
      repeat (gap) @(posedge clk);
    end
  endtask

  // Run one payload size: stream, then check the words and the beats
  task automatic run_size(input int size, input int stalls, input int gap);
    int words_expected;
    int bits;
    int waited;
    logic [127:0] last_beat;

    $display("GEARBOX: P = %0d, stalls %0d%%, gap %0d", size, stalls, gap);
    payload_bits = 7'(size);
    stall_percent = stalls;
    for (int b = 0; b < BEATS; b++) begin
      beats[b] = {$urandom, $urandom, $urandom, $urandom};
    end
    words.delete();
    word_cycle.delete();
    words_in_rx = 0;
    beats_out = 0;
    beats_sent = 0;

    flush = 1'b1;
    repeat (4) @(posedge clk);
    #0.01;
    flush = 1'b0;
    run = 1'b1;

    send_beats(BEATS, gap);
    run = 1'b0;

    // Wait for the words and the full beats
    words_expected = BEATS * 128 / size;
    waited = 0;
    while ((words.size() < words_expected || beats_out < (words_expected * size) / 128 || rx_word_valid) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (10) @(posedge clk);
    if (words.size() != words_expected) begin
      $display("GEARBOX ERROR: %0d words, expected %0d", words.size(), words_expected);
      errors++;
    end
    bits = BEATS * 128 - words_expected * size;
    if (tx_residue != 7'(bits) || tx_busy) begin
      $display("GEARBOX ERROR: TX residue %0d, busy %0d, expected %0d bits", tx_residue, tx_busy, bits);
      errors++;
    end
    bits = (words_expected * size) % 128;
    if (rx_residue != 7'(bits)) begin
      $display("GEARBOX ERROR: RX residue %0d, expected %0d", rx_residue, bits);
      errors++;
    end

    // Send the RX residue zero-filled
    if (bits != 0) begin
      last_beat = beats[beats_out] & ((128'd1 << bits) - 1);
      beats[beats_out] = last_beat;
      @(posedge clk);
      #0.01;
      flush_residue = 1'b1;
      @(posedge clk);
      #0.01;
      flush_residue = 1'b0;
      repeat (20) @(posedge clk);
      if (beats_out != (words_expected * size + 127) / 128 || rx_residue != 0) begin
        $display("GEARBOX ERROR: flush left %0d beats out and residue %0d", beats_out, rx_residue);
        errors++;
      end
    end

    // Check the latency rule of uncontended words
    if (stalls == 0 && gap > 4) begin
      int rank;
      int previous_beat;
      previous_beat = -1;
      rank = 0;
      for (int n = 0; n < words_expected; n++) begin
        int beat;
        int latency;
        beat = (n * size + size - 1) / 128;
        rank = (beat == previous_beat) ? rank + 1 : 0;
        previous_beat = beat;
        latency = word_cycle[n] - beat_cycle[beat];
        if (latency != 2 + rank) begin
          $display("GEARBOX ERROR: word %0d (rank %0d in beat %0d) cut %0d cycles after its beat", n, rank, beat, latency);
          errors++;
        end
      end
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.01;
    rst = 1'b0;

    run_size(43, 0, 8);
    run_size(63, 0, 8);
    run_size(64, 0, 8);
    run_size(112, 0, 8);
    run_size(43, 0, 0);
    run_size(112, 0, 0);
    run_size(43, 30, 0);
    run_size(63, 30, 1);
    run_size(64, 50, 0);
    run_size(100, 30, 0);
    run_size(112, 50, 0);

    if (errors == 0) begin
      $display("GEARBOX PASS");
    end else begin
      $display("GEARBOX FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
