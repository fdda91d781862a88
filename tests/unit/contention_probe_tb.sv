// Top table contention probe

module contention_probe_tb;

  localparam int P = 104;
  localparam int LANES = dm_pkg::LANES;
  localparam int WORDS = 64;
  localparam int BEATS = WORDS * P / 128;
  localparam real HALF_PERIOD = 0.3545;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic [31:0]  scan_out;

  logic         tx_pay_valid = 1'b0;
  logic         tx_pay_ready;
  logic [127:0] tx_pay_data = '0;
  logic         tx_amp_valid;
  logic         tx_amp_ready = 1'b0;
  logic [127:0] tx_amp_data;
  logic         rx_amp_valid = 1'b0;
  logic         rx_amp_ready;
  logic [127:0] rx_amp_data = '0;
  logic         rx_pay_valid;
  logic         rx_pay_ready = 1'b0;
  logic [127:0] rx_pay_data;

  logic         axil_aclk;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [15:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [15:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  arete_dm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_rst_n   (axil_rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (32'd0),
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
    .axil_bready  (1'b1),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_arprot  (3'b000),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp)
  );

  always #(HALF_PERIOD) clk = ~clk;

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  initial begin
    #(5000000.0);
    $display("PROBE FAIL: watchdog");
    $finish;
  end

  // Payload and expected amplitude words
  logic [127:0] payload_beats [BEATS];
  logic [127:0] amp_words [WORDS];

  function automatic logic [127:0] match_word(input logic [P-1:0] word);
    logic [127:0] amps;
    logic [7:0] top;
    top = word[7:0];
    amps = '0;
    for (int g = 0; g < 4; g++) begin
      for (int j = 0; j < 4; j++) begin
        amps[32*g + 8*j +: 8] = {top[2*g +: 2], word[8 + 24*g + 6*j +: 6]};
      end
    end
    return amps;
  endfunction

  // AXI writes and reads on the AXI clock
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
      $display("PROBE ERROR: write 0x%04h got response %0d", addr, axil_bresp);
      errors++;
    end
    @(posedge axil_aclk);
  endtask

  // Load the smoke format: kt = 8, middle width 0, bottom width 6
  task automatic load_tables();
    logic [31:0] word;
    $display("PROBE: loading the tables");
    axil_write(16'h0020, P);
    axil_write(16'h0024, 32'd8);
    for (int c = 0; c < 4; c++) begin
      axil_write(16'h0030 + 16'(4*c), 32'(c) | (32'd24 << 24));
      axil_write(16'h0040 + 16'(4*c), 32'(4 + 64*c) | (32'd6 << 16));
    end
    for (int i = 0; i < 256; i++) begin
      axil_write(16'h1000 + 16'(4*i), 32'(i));
      axil_write(16'h1400 + 16'(4*i), 32'(i) | 32'h100);
    end
    for (int w = 0; w < 65; w++) begin
      for (int k = 0; k < 4; k++) begin
        int entry;
        entry = 4*w + k;
        word[8*k +: 8] = entry < 4 ? 8'(entry * 8'h55) : 8'(entry - 4);
      end
      axil_write(16'h2000 + 16'(4*w), word);
    end
    for (int p = 0; p < 256; p++) begin
      logic middle_valid;
      middle_valid = (p == 0) || (p == 8'h55) || (p == 8'haa) || (p == 8'hff);
      axil_write(16'h4000 + 16'(8*p), 32'(p[5:0]) | (32'(p[7:6]) << 8) | 32'h400);
      axil_write(16'h4004 + 16'(8*p), (32'(p[1:0]) << 8) | (32'(middle_valid) << 10));
    end
  endtask

  // Random pacing: each stream is switched on and off in runs of up to
  // pace_max cycles
  bit pacing = 1'b0;
  int pace_max = 40;
  int pace_left [4] = '{0, 0, 0, 0};
  bit pace_on [4] = '{1'b1, 1'b1, 1'b1, 1'b1};

  always @(negedge clk) begin
    if (pacing) begin
      for (int s = 0; s < 4; s++) begin
        if (pace_left[s] == 0) begin
          pace_on[s] = $urandom_range(1);
          pace_left[s] = $urandom_range(pace_max);
        end else begin
          pace_left[s]--;
        end
      end
    end
  end

  // Sources and sinks, driven on the falling edge
  int tx_next = 0;
  int tx_end = 0;
  bit tx_source_on = 1'b0;
  bit tx_sink_on = 1'b0;
  int tx_out_next = 0;
  int rx_next = 0;
  int rx_end = 0;
  bit rx_source_on = 1'b0;
  bit rx_sink_on = 1'b0;
  int rx_out_next = 0;

  always @(negedge clk) begin
    #0.01;
    tx_pay_valid = tx_source_on && tx_next < tx_end && (!pacing || pace_on[0]);
    tx_pay_data = payload_beats[tx_next % BEATS];
    rx_amp_valid = rx_source_on && rx_next < rx_end && (!pacing || pace_on[1]);
    rx_amp_data = amp_words[rx_next % WORDS];
    tx_amp_ready = tx_sink_on && (!pacing || pace_on[2]);
    rx_pay_ready = rx_sink_on && (!pacing || pace_on[3]);
  end

  // Check every output beat in order
  always @(posedge clk) begin
    if (tx_pay_valid && tx_pay_ready) tx_next <= tx_next + 1;
    if (rx_amp_valid && rx_amp_ready) rx_next <= rx_next + 1;
    if (tx_amp_valid && tx_amp_ready) begin
      if (tx_amp_data !== amp_words[tx_out_next % WORDS]) begin
        $display("PROBE ERROR: TX word %0d is %032h, expected %032h", tx_out_next, tx_amp_data,
                 amp_words[tx_out_next % WORDS]);
        errors++;
      end
      tx_out_next <= tx_out_next + 1;
    end
    if (rx_pay_valid && rx_pay_ready) begin
      if (rx_pay_data !== payload_beats[rx_out_next % BEATS]) begin
        $display("PROBE ERROR: RX beat %0d is %032h, expected %032h", rx_out_next, rx_pay_data,
                 payload_beats[rx_out_next % BEATS]);
        errors++;
      end
      rx_out_next <= rx_out_next + 1;
    end
  end

  // Count requests at both arbiters and late responses in the packers
  logic [LANES-1:0] no_top;
  for (genvar l = 0; l < LANES; l++) begin : g_probe
    assign no_top[l] = dut.g_lane[l].u_lane.u_inv.body_state == 3'd4;
  end

  logic [LANES-1:0] fwd_req_before = '0;
  logic [LANES-1:0] inv_req_before = '0;
  logic [LANES-1:0] no_top_before = '0;
  int fwd_multi = 0;
  int fwd_new_multi = 0;
  int fwd_contention = 0;
  int inv_multi = 0;
  int inv_new_multi = 0;
  int inv_contention = 0;
  int late_visits = 0;

  always @(posedge clk) begin
    logic [LANES-1:0] fwd_req;
    logic [LANES-1:0] inv_req;
    fwd_req = dut.u_top_fwd.u_arbiter.req;
    inv_req = dut.u_top_inv.u_arbiter.req;
    if ($countones(fwd_req) > 1) fwd_multi++;
    if ($countones(fwd_req & ~fwd_req_before) > 1) fwd_new_multi++;
    if ($countones(dut.u_top_fwd.u_arbiter.eligible) > 1) fwd_contention++;
    if ($countones(inv_req) > 1) inv_multi++;
    if ($countones(inv_req & ~inv_req_before) > 1) inv_new_multi++;
    if ($countones(dut.u_top_inv.u_arbiter.eligible) > 1) inv_contention++;
    late_visits += $countones(no_top & ~no_top_before);
    fwd_req_before <= fwd_req;
    inv_req_before <= inv_req;
    no_top_before <= no_top;
  end

  task automatic wait_for(ref int counter, input int target, input string what, output bit stuck);
    int waited;
    waited = 0;
    stuck = 1'b0;
    while (counter < target) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) begin
        stuck = 1'b1;
        return;
      end
    end
  endtask

  task automatic wait_output(ref int counter, input int target, input string what);
    bit stuck;
    wait_for(counter, target, what, stuck);
    if (stuck) begin
      $display("PROBE ERROR: %s stuck at %0d of %0d", what, counter, target);
      errors++;
    end
  endtask

  // Empty the datapath and restart every stream from its first beat
  task automatic restart();
    @(negedge clk);
    tx_source_on = 1'b0;
    rx_source_on = 1'b0;
    tx_sink_on = 1'b0;
    rx_sink_on = 1'b0;
    axil_write(16'h0010, 32'd1);
    repeat (10) @(posedge clk);
    tx_next = 0;
    rx_next = 0;
    tx_out_next = 0;
    rx_out_next = 0;
  endtask

  // Fill the lanes with the output held, then free the output and the input
  // offset cycles apart (input first when negative)
  task automatic probe_point(input bit rx, input int fill, input int offset, input int words, output bit full);
    int release_input;
    int release_output;
    int contention_before;
    int late_before;
    restart();
    contention_before = rx ? inv_contention : fwd_contention;
    late_before = late_visits;
    if (rx) begin
      rx_end = fill;
      rx_source_on = 1'b1;
      wait_for(rx_next, fill, "RX fill", full);
    end else begin
      tx_end = fill * P / 128;
      tx_source_on = 1'b1;
      wait_for(tx_next, fill * P / 128, "TX fill", full);
    end
    @(negedge clk);
    rx_source_on = 1'b0;
    tx_source_on = 1'b0;
    if (full) return;
    repeat (60) @(negedge clk);
    rx_end = words;
    tx_end = words * P / 128;
    release_output = offset < 0 ? -offset : 0;
    release_input = offset < 0 ? 0 : offset;
    for (int step = 0; step <= (offset < 0 ? -offset : offset); step++) begin
      if (step == release_output) begin
        if (rx) rx_sink_on = 1'b1;
        else tx_sink_on = 1'b1;
      end
      if (step == release_input) begin
        if (rx) rx_source_on = 1'b1;
        else tx_source_on = 1'b1;
      end
      @(negedge clk);
    end
    if (rx) wait_output(rx_out_next, words * P / 128, "RX output");
    else wait_output(tx_out_next, words, "TX output");
    if ((rx ? inv_contention : fwd_contention) != contention_before || late_visits != late_before) begin
      $display("PROBE: %s fill %0d offset %0d: %0d contention cycles, %0d late responses", rx ? "RX" : "TX",
               fill, offset, (rx ? inv_contention : fwd_contention) - contention_before,
               late_visits - late_before);
    end
  endtask

  initial begin
    int fill_min;
    int fill_max;
    int offset_max;
    int rounds;
    string side;

    fill_min = 13;
    fill_max = 30;
    offset_max = 40;
    side = "both";
    rounds = 0;
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("fill_min=%d", fill_min));
    void'($value$plusargs("fill_max=%d", fill_max));
    void'($value$plusargs("offset_max=%d", offset_max));
    void'($value$plusargs("side=%s", side));

    // Build the payload and the expected amplitudes
    for (int b = 0; b < BEATS; b++) begin
      payload_beats[b] = {$urandom, $urandom, $urandom, $urandom};
    end
    for (int n = 0; n < WORDS; n++) begin
      logic [P-1:0] word;
      for (int k = 0; k < P; k++) begin
        word[k] = payload_beats[(n * P + k) / 128][(n * P + k) % 128];
      end
      amp_words[n] = match_word(word);
    end

    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    load_tables();
    axil_write(16'h0008, 32'd1);

    // Sweep the release offset on each side
    for (int rx = 0; rx < 2; rx++) begin
      if ((rx == 0 && side == "rx") || (rx == 1 && side == "tx") || side == "none") continue;
      for (int fill = fill_min; fill <= fill_max; fill++) begin
        int contention_start;
        int multi_start;
        int new_start;
        int late_start;
        bit full;
        contention_start = rx ? inv_contention : fwd_contention;
        multi_start = rx ? inv_multi : fwd_multi;
        new_start = rx ? inv_new_multi : fwd_new_multi;
        late_start = late_visits;
        for (int offset = -offset_max; offset <= offset_max; offset++) begin
          probe_point(rx == 1, fill, offset, WORDS, full);
          if (full) break;
        end
        if (full) begin
          $display("PROBE: %s fill %0d does not fit in the block, sweep ends", rx ? "RX" : "TX", fill);
          break;
        end
        $display("PROBE: %s fill %0d, offsets %0d to %0d: %0d cycles with more than one request, %0d with more than one new, %0d contention cycles, %0d late responses",
                 rx ? "RX" : "TX", fill, -offset_max, offset_max, (rx ? inv_multi : fwd_multi) - multi_start,
                 (rx ? inv_new_multi : fwd_new_multi) - new_start, (rx ? inv_contention : fwd_contention) - contention_start,
                 late_visits - late_start);
      end
    end

    // Random on and off runs on all four streams at once
    for (int round = 0; round < rounds; round++) begin
      int contention_start;
      int late_start;
      contention_start = fwd_contention + inv_contention;
      late_start = late_visits;
      restart();
      pace_max = 10 + 10 * (round % 6);
      pacing = 1'b1;
      tx_end = 10 * WORDS * P / 128;
      rx_end = 10 * WORDS;
      @(negedge clk);
      tx_source_on = 1'b1;
      rx_source_on = 1'b1;
      tx_sink_on = 1'b1;
      rx_sink_on = 1'b1;
      wait_output(tx_out_next, 10 * WORDS, "TX output");
      wait_output(rx_out_next, 10 * WORDS * P / 128, "RX output");
      pacing = 1'b0;
      $display("PROBE: random round %0d, runs up to %0d cycles: %0d contention cycles, %0d late responses",
               round, pace_max, fwd_contention + inv_contention - contention_start, late_visits - late_start);
    end

    $display("PROBE: forward arbiter: %0d cycles with more than one request, %0d with more than one new request, %0d contention cycles",
             fwd_multi, fwd_new_multi, fwd_contention);
    $display("PROBE: inverse arbiter: %0d cycles with more than one request, %0d with more than one new request, %0d contention cycles",
             inv_multi, inv_new_multi, inv_contention);
    $display("PROBE: late-response state entered %0d times", late_visits);
    if (errors == 0) begin
      $display("PROBE PASS");
    end else begin
      $display("PROBE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
