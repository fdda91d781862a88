// Arete-DM top-level testbench

module arete_dm_tb;

  localparam int DEPTH = 512;
  localparam int TX_IN = 0;
  localparam int TX_OUT = 1;
  localparam int RX_IN = 2;
  localparam int RX_OUT = 3;
  localparam int AXI_TIMEOUT = 4000;
  localparam int LATENCY_LIMIT = 30;
  localparam int MAX_ERRORS = 12;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] PARAMS = 16'h0004;
  localparam logic [15:0] CTRL = 16'h0008;
  localparam logic [15:0] STATUS = 16'h000C;
  localparam logic [15:0] CMD = 16'h0010;
  localparam logic [15:0] LANE_SEL = 16'h0014;
  localparam logic [15:0] PAYLOAD_BITS = 16'h0020;
  localparam logic [15:0] TOP_WIDTH = 16'h0024;
  localparam logic [15:0] MID_CLASS = 16'h0030;
  localparam logic [15:0] BOT_CLASS = 16'h0040;
  localparam logic [15:0] COUNT = 16'h0100;
  localparam logic [15:0] TOP_FWD = 16'h1000;
  localparam logic [15:0] TOP_INV = 16'h1400;
  localparam logic [15:0] FWD_RAM = 16'h2000;
  localparam logic [15:0] INV_RAM = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h444D0001;
  localparam logic [31:0] SOFT_RESET = 32'h1;
  localparam logic [31:0] FLUSH = 32'h2;
  localparam logic [31:0] SNAPSHOT = 32'h4;
  localparam logic [31:0] CLEAR = 32'h8;

  // Ports
  logic clk;
  logic rst_n;
  logic axil_rst_n;
  logic test_mode;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic tx_pay_valid;
  logic tx_pay_ready;
  logic [127:0] tx_pay_data;
  logic tx_amp_valid;
  logic tx_amp_ready;
  logic [127:0] tx_amp_data;
  logic rx_amp_valid;
  logic rx_amp_ready;
  logic [127:0] rx_amp_data;
  logic rx_pay_valid;
  logic rx_pay_ready;
  logic [127:0] rx_pay_data;
  logic axil_aclk;
  logic axil_awvalid;
  logic axil_awready;
  logic [15:0] axil_awaddr;
  logic [2:0] axil_awprot;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [15:0] axil_araddr;
  logic [2:0] axil_arprot;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  arete_dm dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tx_pay_valid(tx_pay_valid),
    .tx_pay_ready(tx_pay_ready),
    .tx_pay_data(tx_pay_data),
    .tx_amp_valid(tx_amp_valid),
    .tx_amp_ready(tx_amp_ready),
    .tx_amp_data(tx_amp_data),
    .rx_amp_valid(rx_amp_valid),
    .rx_amp_ready(rx_amp_ready),
    .rx_amp_data(rx_amp_data),
    .rx_pay_valid(rx_pay_valid),
    .rx_pay_ready(rx_pay_ready),
    .rx_pay_data(rx_pay_data),
    .axil_aclk(axil_aclk),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_awprot(axil_awprot),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_arprot(axil_arprot),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp)
  );

  // Bench state
  string test_name;
  string test_list;
  string test_part;
  int comma;
  bit first_test;
  string case_override;
  bit full_readback;
  int seed;
  int errors;
  int cycle;
  int watchdog_limit;
  int lanes;
  int table_lane;
  int aclk_rises;
  bit checking;
  bit core_reset_window;
  bit axil_reset_window;

  // Case contents
  string case_name;
  logic [31:0] meta [8];
  logic [31:0] format_values [10];
  logic [7:0] top_fwd [256];
  logic [8:0] top_inv [256];
  logic [31:0] fwd_ram [256];
  logic [63:0] inv_ram [256];
  logic [127:0] tx_pay [DEPTH];
  logic [127:0] tx_amp [DEPTH];
  logic [127:0] rx_amp [DEPTH];
  logic [127:0] rx_pay [DEPTH];
  logic [47:0] counts [8];
  logic [7:0] damage [DEPTH];
  logic [7:0] bound [DEPTH];
  int words;
  int tx_beats;
  int rx_beats;
  int payload_bits;

  // Stream items to send or expect, and what was seen
  logic [127:0] stream_data [4][DEPTH];
  logic [127:0] received [4][DEPTH];
  int handshake_cycle [4][DEPTH];
  int first_valid_cycle [4][DEPTH];
  int stream_next [4];
  int stream_end [4];
  bit stream_on [4];
  int gap_percent [4];
  int stall_percent [4];
  int stall_max [4];
  int burst_length [4];
  int burst_gap [4];
  int burst_count [4];
  int hold_cycles [4];
  int handshakes [4];
  bit pending [4];
  logic [127:0] pending_data [4];
  logic source_valid [4];
  logic [127:0] source_data [4];
  bit source_fired [4];
  logic sink_ready [4];

  // AXI response tracking
  bit b_pending;
  logic [1:0] b_pending_resp;
  bit r_pending;
  logic [1:0] r_pending_resp;
  logic [31:0] r_pending_data;

  assign tx_pay_valid = source_valid[TX_IN];
  assign tx_pay_data = source_data[TX_IN];
  assign rx_amp_valid = source_valid[RX_IN];
  assign rx_amp_data = source_data[RX_IN];
  assign tx_amp_ready = sink_ready[TX_OUT];
  assign rx_pay_ready = sink_ready[RX_OUT];

  // Reporting

  function automatic string stream_name(int s);
    case (s)
      TX_IN: return "tx_pay";
      TX_OUT: return "tx_amp";
      RX_IN: return "rx_amp";
      default: return "rx_pay";
    endcase
  endfunction

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("[%0d] test %s done", cycle, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%0d] test %s: %0d errors", cycle, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("[%0d] too many errors, stopping", cycle);
      finish_bench();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Clock, cycle count and watchdog

  // Inputs are driven on the falling edge. Outputs are sampled on the
  // rising edge of the bench's own clk, before any register of the block
  // updates, because every clock inside the block is derived from it.
  initial begin
    real period_ns;
    int period_ps;
    int high_ps;
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    clk = 1'b0;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_bench();
    end
  end

  always @(posedge axil_aclk) begin
    aclk_rises <= aclk_rises + 1;
  end

  // Stream monitors and scoreboards

  function automatic bit is_sink(int s);
    return s == TX_OUT || s == RX_OUT;
  endfunction

  function automatic void observe(int s, logic valid, logic ready, logic [127:0] data);
    int index;
    index = stream_next[s];

    // check output protocol
    if (is_sink(s)) begin
      if (core_reset_window) begin
        pending[s] = 1'b0;
      end else begin
        if (pending[s] && valid !== 1'b1) begin
          fail($sformatf("%s_valid dropped without ready", stream_name(s)));
        end
        if (pending[s] && valid === 1'b1 && data !== pending_data[s]) begin
          fail($sformatf("%s_data changed while valid and not ready", stream_name(s)));
        end
      end
      if (valid === 1'b1 && !pending[s] && index < DEPTH) begin
        first_valid_cycle[s][index] = cycle;
      end
      pending[s] = valid === 1'b1 && ready !== 1'b1;
      pending_data[s] = data;
    end

    if (valid !== 1'b1 || ready !== 1'b1) begin
      return;
    end

    // record the transfer
    handshakes[s]++;
    if (index >= stream_end[s]) begin
      fail($sformatf("%s: unexpected beat %0d (expected %0d)", stream_name(s), index, stream_end[s]));
      return;
    end
    handshake_cycle[s][index] = cycle;
    received[s][index] = data;
    stream_next[s] = index + 1;
    if (is_sink(s) && data !== stream_data[s][index]) begin
      fail($sformatf("%s beat %0d: got %032h expected %032h", stream_name(s), index, data, stream_data[s][index]));
    end

    // pace the source
    if (!is_sink(s)) begin
      source_fired[s] = 1'b1;
      if (burst_length[s] > 0) begin
        burst_count[s]++;
        if (burst_count[s] == burst_length[s]) begin
          burst_count[s] = 0;
          hold_cycles[s] = burst_gap[s];
        end
      end
    end
  endfunction

  function automatic void check_control_outputs();
    if ($isunknown({tx_pay_ready, tx_amp_valid, rx_amp_ready, rx_pay_valid, axil_aclk})) begin
      fail("unknown value on a stream control output");
    end
    if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid})) begin
      fail("unknown value on an AXI control output");
    end
  endfunction

  function automatic void check_axi_outputs();
    if (axil_reset_window) begin
      b_pending = 1'b0;
      r_pending = 1'b0;
      return;
    end

    // hold responses until taken
    if (b_pending && (axil_bvalid !== 1'b1 || axil_bresp !== b_pending_resp)) begin
      fail("write response dropped or changed before bready");
    end
    if (r_pending && (axil_rvalid !== 1'b1 || axil_rresp !== r_pending_resp || axil_rdata !== r_pending_data)) begin
      fail("read response dropped or changed before rready");
    end
    b_pending = axil_bvalid === 1'b1 && axil_bready !== 1'b1;
    b_pending_resp = axil_bresp;
    r_pending = axil_rvalid === 1'b1 && axil_rready !== 1'b1;
    r_pending_resp = axil_rresp;
    r_pending_data = axil_rdata;

    // accept address and data together
    if ((axil_awvalid && axil_awready) != (axil_wvalid && axil_wready)) begin
      fail("write address and write data accepted in different cycles");
    end
    if (axil_bvalid === 1'b1 && $isunknown(axil_bresp)) begin
      fail("unknown bresp");
    end
    if (axil_rvalid === 1'b1 && $isunknown({axil_rresp, axil_rdata})) begin
      fail("unknown rresp or rdata");
    end
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      check_control_outputs();
      observe(TX_IN, tx_pay_valid, tx_pay_ready, tx_pay_data);
      observe(TX_OUT, tx_amp_valid, tx_amp_ready, tx_amp_data);
      observe(RX_IN, rx_amp_valid, rx_amp_ready, rx_amp_data);
      observe(RX_OUT, rx_pay_valid, rx_pay_ready, rx_pay_data);
      if (axil_aclk === 1'b0) begin
        check_axi_outputs();
      end
    end
  end

  // Stream drivers

  function automatic bit take_gap(int s);
    if (hold_cycles[s] > 0) begin
      hold_cycles[s]--;
      return 1'b1;
    end
    if (stall_percent[s] > 0 && $urandom_range(99) < stall_percent[s]) begin
      hold_cycles[s] = $urandom_range(stall_max[s]);
      return 1'b1;
    end
    return gap_percent[s] > 0 && $urandom_range(99) < gap_percent[s];
  endfunction

  function automatic void drive_source(int s);
    if (!stream_on[s]) begin
      source_valid[s] = 1'b0;
      source_fired[s] = 1'b0;
      return;
    end
    if (source_valid[s] && !source_fired[s]) begin
      return;
    end
    source_fired[s] = 1'b0;
    if (!take_gap(s) && stream_next[s] < stream_end[s]) begin
      source_valid[s] = 1'b1;
      source_data[s] = stream_data[s][stream_next[s]];
    end else begin
      source_valid[s] = 1'b0;
      source_data[s] = {$urandom, $urandom, $urandom, $urandom};
    end
  endfunction

  function automatic void drive_sink(int s);
    sink_ready[s] = stream_on[s] && !take_gap(s);
  endfunction

  always @(negedge clk) begin
    drive_source(TX_IN);
    drive_source(RX_IN);
    drive_sink(TX_OUT);
    drive_sink(RX_OUT);
  end

  // Stream control

  task automatic set_pacing(int s, int gap, int stall, int stall_length);
    gap_percent[s] = gap;
    stall_percent[s] = stall;
    stall_max[s] = stall_length;
    burst_length[s] = 0;
    burst_gap[s] = 0;
    burst_count[s] = 0;
    hold_cycles[s] = 0;
  endtask

  task automatic steady_pacing();
    for (int s = 0; s < 4; s++) begin
      set_pacing(s, 0, 0, 0);
    end
  endtask

  // Load the case into the streams and restart their counts, as the
  // block does after a reset or soft reset.
  task automatic arm_streams();
    for (int s = 0; s < 4; s++) begin
      stream_on[s] = 1'b0;
      stream_next[s] = 0;
      handshakes[s] = 0;
      pending[s] = 1'b0;
    end
    for (int i = 0; i < DEPTH; i++) begin
      stream_data[TX_IN][i] = tx_pay[i];
      stream_data[TX_OUT][i] = tx_amp[i];
      stream_data[RX_IN][i] = rx_amp[i];
      stream_data[RX_OUT][i] = rx_pay[i];
      for (int s = 0; s < 4; s++) begin
        handshake_cycle[s][i] = -1;
        first_valid_cycle[s][i] = -1;
      end
    end
    stream_end[TX_IN] = tx_beats;
    stream_end[TX_OUT] = words;
    stream_end[RX_IN] = words;
    stream_end[RX_OUT] = rx_beats;
  endtask

  task automatic start_streams();
    for (int s = 0; s < 4; s++) begin
      stream_on[s] = 1'b1;
    end
  endtask

  function automatic bit streams_done();
    for (int s = 0; s < 4; s++) begin
      if (stream_next[s] < stream_end[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_streams_done(int limit);
    int start;
    start = cycle;
    while (!streams_done()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("streams stuck: tx_pay %0d/%0d tx_amp %0d/%0d rx_amp %0d/%0d rx_pay %0d/%0d",
                       stream_next[TX_IN], stream_end[TX_IN], stream_next[TX_OUT], stream_end[TX_OUT],
                       stream_next[RX_IN], stream_end[RX_IN], stream_next[RX_OUT], stream_end[RX_OUT]));
        finish_bench();
      end
    end
  endtask

  task automatic wait_count(int s, int count, int limit);
    int start;
    start = cycle;
    while (stream_next[s] < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s stuck at %0d, waiting for %0d", stream_name(s), stream_next[s], count));
        finish_bench();
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // AXI4-Lite master

  // Inputs change on a falling clk edge while axil_aclk is high, and
  // outputs are sampled on the next clk edge at which axil_aclk rises.
  task automatic axi_drive_point();
    do @(negedge clk); while (axil_aclk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do @(posedge clk); while (axil_aclk !== 1'b0);
  endtask

  task automatic axi_wait(inout int waited, input string what);
    waited++;
    if (waited > AXI_TIMEOUT) begin
      fail($sformatf("AXI timeout waiting for %s", what));
      finish_bench();
    end
  endtask

  task automatic axi_write_response(output logic [1:0] response);
    int waited;
    waited = 0;
    forever begin
      axi_sample_point();
      if (axil_bvalid === 1'b1 && axil_bready) break;
      axi_wait(waited, "bvalid");
    end
    response = axil_bresp;
  endtask

  task automatic axi_read_response(output logic [31:0] data, output logic [1:0] response);
    int waited;
    waited = 0;
    forever begin
      axi_sample_point();
      if (axil_rvalid === 1'b1 && axil_rready) break;
      axi_wait(waited, "rvalid");
    end
    data = axil_rdata;
    response = axil_rresp;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int waited;
    axi_drive_point();
    axil_awaddr = address;
    axil_awvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = 1'b1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (axil_awready === 1'b1 && axil_wready === 1'b1) break;
      axi_wait(waited, $sformatf("write of %04h accepted", address));
    end
    axi_drive_point();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axi_write_response(response);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    axi_drive_point();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (axil_arready === 1'b1) break;
      axi_wait(waited, $sformatf("read of %04h accepted", address));
    end
    axi_drive_point();
    axil_arvalid = 1'b0;
    axi_read_response(data, response);
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [1:0] expected,
                              logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected) begin
      fail($sformatf("write %04h = %08h strobe %h: response %0d, expected %0d", address, data, strobe, response, expected));
    end
  endtask

  task automatic write_reg(logic [15:0] address, logic [31:0] data);
    write_expect(address, data, OKAY);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read %04h: response %0d", address, response));
    end
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected) begin
      fail($sformatf("read %04h = %08h, expected %08h", address, data, expected));
    end
  endtask

  task automatic read_error(logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== SLVERR) begin
      fail($sformatf("read %04h: response %0d, expected SLVERR", address, response));
    end
  endtask

  // Case files and table loading

  task automatic read_case(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (meta[i]) meta[i] = '1;
    for (int i = 0; i < DEPTH; i++) begin
      tx_pay[i] = '0;
      tx_amp[i] = '0;
      rx_amp[i] = '0;
      rx_pay[i] = '0;
      damage[i] = '0;
      bound[i] = '0;
    end
    $readmemh({folder, "meta.hex"}, meta);
    $readmemh({folder, "format.hex"}, format_values);
    $readmemh({folder, "top_fwd.hex"}, top_fwd);
    $readmemh({folder, "top_inv.hex"}, top_inv);
    $readmemh({folder, "fwd_ram.hex"}, fwd_ram);
    $readmemh({folder, "inv_ram.hex"}, inv_ram);
    $readmemh({folder, "tx_pay.hex"}, tx_pay);
    $readmemh({folder, "tx_amp.hex"}, tx_amp);
    $readmemh({folder, "rx_amp.hex"}, rx_amp);
    $readmemh({folder, "rx_pay.hex"}, rx_pay);
    $readmemh({folder, "counts.hex"}, counts);
    $readmemh({folder, "damage.hex"}, damage);
    $readmemh({folder, "bound.hex"}, bound);
    words = meta[0];
    tx_beats = meta[1];
    rx_beats = meta[2];
    payload_bits = meta[3];

    // refuse a case that does not fit the bench
    if (words < 1 || words > DEPTH || payload_bits < 43 || payload_bits > 112
        || tx_beats * 128 != words * payload_bits || rx_beats != tx_beats) begin
      fail($sformatf("case %s: bad meta.hex (N %0d, beats %0d and %0d, P %0d)", name, words, tx_beats, rx_beats,
                     payload_bits));
      finish_bench();
    end
    if (format_values[0] != payload_bits) begin
      fail($sformatf("case %s: format.hex gives P %0d, meta.hex %0d", name, format_values[0], payload_bits));
      finish_bench();
    end
    note($sformatf("case %s: %0d words, P %0d, %0d payload beats", name, words, payload_bits, tx_beats));
  endtask

  task automatic write_format();
    write_reg(PAYLOAD_BITS, format_values[0]);
    write_reg(TOP_WIDTH, format_values[1]);
    for (int c = 0; c < 4; c++) begin
      write_reg(MID_CLASS + 16'(4 * c), format_values[2 + c]);
      write_reg(BOT_CLASS + 16'(4 * c), format_values[6 + c]);
    end
  endtask

  task automatic write_tables();
    for (int i = 0; i < 256; i++) begin
      write_reg(TOP_FWD + 16'(4 * i), 32'(top_fwd[i]));
    end
    for (int i = 0; i < 256; i++) begin
      write_reg(TOP_INV + 16'(4 * i), 32'(top_inv[i]));
    end
    for (int w = 0; w < 256; w++) begin
      write_reg(FWD_RAM + 16'(4 * w), fwd_ram[w]);
    end
    for (int w = 0; w < 256; w++) begin
      write_reg(INV_RAM + 16'(8 * w), inv_ram[w][31:0]);
      write_reg(INV_RAM + 16'(8 * w + 4), inv_ram[w][63:32]);
    end
  endtask

  task automatic check_format();
    read_expect(PAYLOAD_BITS, format_values[0]);
    read_expect(TOP_WIDTH, format_values[1]);
    for (int c = 0; c < 4; c++) begin
      read_expect(MID_CLASS + 16'(4 * c), format_values[2 + c]);
      read_expect(BOT_CLASS + 16'(4 * c), format_values[6 + c]);
    end
  endtask

  // Read every stride-th SRAM word of one lane, from word first, and
  // compare it with the case.
  task automatic check_lane_tables(int lane, int stride, int first);
    write_reg(LANE_SEL, lane);
    for (int w = first; w < 256; w += stride) begin
      read_expect(FWD_RAM + 16'(4 * w), fwd_ram[w]);
      read_expect(INV_RAM + 16'(8 * w), inv_ram[w][31:0]);
      read_expect(INV_RAM + 16'(8 * w + 4), inv_ram[w][63:32]);
    end
  endtask

  // Read lanes 0 and L-1 in full and every eighth word of the others, with
  // the offset turning with the lane. A full read of every lane takes about
  // 19,000 transfers for the two table sets, which the run time does not
  // allow; +full_readback asks for it.
  task automatic check_all_lanes();
    int stride;
    for (int lane = 0; lane < lanes; lane++) begin
      stride = (lane == 0 || lane == lanes - 1 || full_readback) ? 1 : 8;
      note($sformatf("reading back the SRAMs of lane %0d, every %0d word", lane, stride));
      check_lane_tables(lane, stride, lane % stride);
    end
  endtask

  task automatic check_top_tables();
    for (int i = 0; i < 256; i++) begin
      read_expect(TOP_FWD + 16'(4 * i), 32'(top_fwd[i]));
    end
    for (int i = 0; i < 256; i++) begin
      read_expect(TOP_INV + 16'(4 * i), 32'(top_inv[i]));
    end
  endtask

  // Control sequences

  task automatic set_run(bit run);
    write_reg(CTRL, 32'(run));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_reg(STATUS, status);
      if (status[0] === 1'b1) break;
      polls++;
      if (polls > 400) begin
        fail($sformatf("STATUS.idle never rose (STATUS %08h)", status));
        finish_bench();
      end
    end
  endtask

  task automatic soft_reset();
    write_reg(CMD, SOFT_RESET);
    wait_idle();
  endtask

  // Program a case from power-on or after a soft reset.
  task automatic load_case(string name);
    read_case(name);
    note($sformatf("loading format and tables of %s", name));
    write_format();
    write_tables();
  endtask

  // Format change sequence of the interface specification.
  task automatic change_case(string name);
    note($sformatf("format change to %s", name));
    set_run(1'b0);
    wait_idle();
    soft_reset();
    load_case(name);
  endtask

  task automatic read_counter(input int n, output logic [47:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_reg(COUNT + 16'(8 * n), low);
    read_reg(COUNT + 16'(8 * n + 4), high);
    if (high[31:16] !== 16'h0) begin
      fail($sformatf("COUNT_HI[%0d] = %08h has bits above 15", n, high));
    end
    value = {high[15:0], low};
  endtask

  task automatic check_counters(string what, bit expect_case);
    logic [47:0] value;
    for (int n = 0; n < 8; n++) begin
      read_counter(n, value);
      if (value !== (expect_case ? counts[n] : 48'h0)) begin
        fail($sformatf("%s: counter %0d = %0d, expected %0d", what, n, value, expect_case ? counts[n] : 48'h0));
      end
    end
  endtask

  // Resets

  task automatic check_core_in_reset(int sample);
    if (tx_pay_ready !== 1'b0 || rx_amp_ready !== 1'b0) begin
      fail($sformatf("input ready high %0d cycles into core reset", sample));
    end
    if (tx_amp_valid !== 1'b0 || rx_pay_valid !== 1'b0) begin
      fail($sformatf("output valid high %0d cycles into core reset", sample));
    end
    if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0) begin
      fail($sformatf("AXI ready high %0d cycles into core reset", sample));
    end
  endtask

  task automatic check_axil_in_reset(int sample);
    if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0
        || axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0) begin
      fail($sformatf("AXI outputs not idle %0d cycles into AXI reset", sample));
    end
  endtask

  // Keep rst_n low for the given cycles after it was asserted, then
  // release it at an AXI drive point. The synchronizer delay is not given,
  // so the outputs are judged from the sixth cycle on. The sources restart
  // at the first beat of the case from inside the reset, so that the beat
  // waits at the port.
  task automatic hold_core_reset(int low_cycles, bit restart);
    core_reset_window = 1'b1;
    for (int s = 0; s < 4; s++) begin
      stream_on[s] = 1'b0;
    end
    for (int i = 1; i <= low_cycles; i++) begin
      @(posedge clk);
      if (i >= 6) begin
        check_core_in_reset(i);
      end
      if (i == 6 && restart) begin
        arm_streams();
        start_streams();
      end
    end
    axi_drive_point();
    rst_n = 1'b1;
    core_reset_window = 1'b0;
  endtask

  task automatic core_reset(int low_cycles, bit restart);
    @(negedge clk);
    rst_n = 1'b0;
    note("rst_n asserted");
    hold_core_reset(low_cycles, restart);
    note("rst_n released");
  endtask

  // Release both resets together and read ID in the first cycle after.
  // axil_aclk is stopped, so the release is on any falling clk edge.
  task automatic release_power_on();
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    axil_reset_window = 1'b0;
    core_reset_window = 1'b0;
    checking = 1'b1;
    read_first_after_reset(ID, ID_VALUE, 5);
  endtask

  task automatic power_on();
    note("power-on reset");
    release_power_on();
    read_reg(PARAMS, lanes);
    if (lanes < 8 || lanes > 13) begin
      fail($sformatf("PARAMS gives %0d lanes", lanes));
      finish_bench();
    end
    note($sformatf("ID read, %0d lanes", lanes));
  endtask

  // Measurements

  // Latency of every output beat from the handshake of the last input
  // beat that holds its data, as the interface specification defines it.
  task automatic measure_latency(output int tx_max, output int rx_max);
    int last;
    int latency;
    int worst_beat;
    int worst_input;
    tx_max = 0;
    rx_max = 0;
    worst_beat = 0;
    worst_input = 0;
    for (int n = 0; n < stream_end[TX_OUT]; n++) begin
      last = (n * payload_bits + payload_bits - 1) / 128;
      latency = first_valid_cycle[TX_OUT][n] - handshake_cycle[TX_IN][last];
      if (latency > tx_max) begin
        tx_max = latency;
        worst_beat = n;
        worst_input = last;
      end
    end
    note($sformatf("TX worst: amplitude word %0d valid in cycle %0d, payload beat %0d taken in cycle %0d", worst_beat,
                   first_valid_cycle[TX_OUT][worst_beat], worst_input, handshake_cycle[TX_IN][worst_input]));
    for (int m = 0; m < stream_end[RX_OUT]; m++) begin
      last = (m * 128 + 127) / payload_bits;
      latency = first_valid_cycle[RX_OUT][m] - handshake_cycle[RX_IN][last];
      if (latency > rx_max) begin
        rx_max = latency;
        worst_beat = m;
        worst_input = last;
      end
    end
    note($sformatf("RX worst: payload beat %0d valid in cycle %0d, amplitude word %0d taken in cycle %0d", worst_beat,
                   first_valid_cycle[RX_OUT][worst_beat], worst_input, handshake_cycle[RX_IN][worst_input]));
  endtask

  // Amplitudes per cycle over whole 20-cycle rounds, from the handshake
  // of item first to that of item last of a stream.
  function automatic real amplitude_rate(int s, int first, int last);
    int start;
    int rounds;
    int taken;
    start = handshake_cycle[s][first];
    rounds = (handshake_cycle[s][last] - start) / 20;
    taken = 0;
    for (int i = 0; i < stream_end[s]; i++) begin
      if (handshake_cycle[s][i] >= start && handshake_cycle[s][i] < start + 20 * rounds) begin
        taken++;
      end
    end
    return 64.0 * taken / (20.0 * rounds);
  endfunction

  function automatic logic stream_bit(int s, bit use_received, int position);
    if (use_received) begin
      return received[s][position / 128][position % 128];
    end
    return stream_data[s][position / 128][position % 128];
  endfunction

  // Payload bits that differ between RX output word n and TX input word n.
  function automatic int damaged_bits(int n);
    int count;
    int position;
    count = 0;
    for (int k = 0; k < payload_bits; k++) begin
      position = n * payload_bits + k;
      if (stream_bit(RX_OUT, 1'b1, position) !== stream_bit(TX_IN, 1'b0, position)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Run the armed case through both directions and check it.
  task automatic run_streams(string what, int limit);
    note($sformatf("%s: streaming %0d payload beats and %0d amplitude words", what, stream_end[TX_IN],
                   stream_end[RX_IN]));
    start_streams();
    wait_streams_done(limit);
    note($sformatf("%s: %0d amplitude words and %0d payload beats checked", what, stream_next[TX_OUT],
                   stream_next[RX_OUT]));
  endtask

  // Helpers for the runs

  // Cut the armed streams to the first count words of the case.
  task automatic limit_words(int count);
    if ((count * payload_bits) % 128 != 0 || count > words) begin
      fail($sformatf("limit_words: %0d words of %0d bits do not fill whole beats", count, payload_bits));
      finish_bench();
    end
    stream_end[TX_IN] = count * payload_bits / 128;
    stream_end[TX_OUT] = count;
    stream_end[RX_IN] = count;
    stream_end[RX_OUT] = count * payload_bits / 128;
  endtask

  task automatic check_damage();
    int damaged;
    int hit;
    int worst;
    hit = 0;
    worst = 0;
    for (int n = 0; n < words; n++) begin
      damaged = damaged_bits(n);
      if (damaged !== int'(damage[n])) begin
        fail($sformatf("word %0d: %0d payload bits damaged, damage.hex gives %0d", n, damaged, damage[n]));
      end
      if (damaged > int'(bound[n])) begin
        fail($sformatf("word %0d: %0d payload bits damaged, over the bound of %0d", n, damaged, bound[n]));
      end
      if (damaged > 0) hit++;
      if (damaged > worst) worst = damaged;
    end
    note($sformatf("%s: %0d damaged words, at most %0d bits in one word", case_name, hit, worst));
  endtask

  function automatic logic [31:0] status_value(bit idle, bit run, int tx_residue, int rx_residue);
    return {9'h0, 7'(rx_residue), 1'b0, 7'(tx_residue), 6'h0, run, idle};
  endfunction

  // Residues expected once the block is idle with run = 0.
  task automatic check_residues();
    int tx_residue;
    int rx_residue;
    tx_residue = stream_next[TX_IN] * 128 - stream_next[TX_OUT] * payload_bits;
    rx_residue = stream_next[RX_IN] * payload_bits - stream_next[RX_OUT] * 128;
    if (tx_residue < 0 || tx_residue >= payload_bits || rx_residue < 0 || rx_residue >= 128) begin
      fail($sformatf("residues out of range: TX %0d RX %0d bits", tx_residue, rx_residue));
    end
    read_expect(STATUS, status_value(1'b1, 1'b0, tx_residue, rx_residue));
    note($sformatf("idle with residues of %0d TX and %0d RX bits", tx_residue, rx_residue));
  endtask

  // The input readys must stay low while run = 0, with the sources waiting.
  task automatic check_inputs_held(int count);
    int tx_before;
    int rx_before;
    tx_before = handshakes[TX_IN];
    rx_before = handshakes[RX_IN];
    wait_cycles(count);
    if (handshakes[TX_IN] != tx_before || handshakes[RX_IN] != rx_before) begin
      fail("an input beat was taken while run = 0");
    end
  endtask

  task automatic write_read_together(input logic [15:0] write_address, input logic [31:0] write_data,
                                     input logic [15:0] read_address, output logic [31:0] read_data,
                                     output bit read_first);
    int step;
    int write_step;
    int read_step;
    bit write_done;
    bit read_done;
    step = 0;
    write_step = -1;
    read_step = -1;
    write_done = 1'b0;
    read_done = 1'b0;
    axi_drive_point();
    axil_awaddr = write_address;
    axil_wdata = write_data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    axil_araddr = read_address;
    axil_arvalid = 1'b1;
    while (!(write_done && read_done)) begin
      axi_sample_point();
      step++;
      if (axil_awvalid && axil_awready === 1'b1 && axil_wready === 1'b1) write_step = step;
      if (axil_arvalid && axil_arready === 1'b1) read_step = step;
      if (axil_bvalid === 1'b1) begin
        write_done = 1'b1;
        if (axil_bresp !== OKAY) fail("write of a write-and-read pair not OKAY");
      end
      if (axil_rvalid === 1'b1) begin
        read_done = 1'b1;
        read_data = axil_rdata;
        if (axil_rresp !== OKAY) fail("read of a write-and-read pair not OKAY");
      end
      if (step > AXI_TIMEOUT) begin
        fail("write-and-read pair never completed");
        finish_bench();
      end
      axi_drive_point();
      if (write_step == step) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
      end
      if (read_step == step) axil_arvalid = 1'b0;
    end
    read_first = read_step < write_step;
  endtask

  // Assert axil_rst_n alone and check that the slave goes idle. This
  // returns at the release, which is an AXI drive point.
  task automatic axil_reset_pulse();
    axi_drive_point();
    axil_rst_n = 1'b0;
    axil_reset_window = 1'b1;
    note("axil_rst_n asserted");
    for (int i = 1; i <= 12; i++) begin
      @(posedge clk);
      if (i >= 6) check_axil_in_reset(i);
    end
    axi_drive_point();
    axil_rst_n = 1'b1;
    axil_reset_window = 1'b0;
    note("axil_rst_n released");
  endtask

  // Present a read at once, just after a reset ends, and check that it is
  // taken no earlier than the given axil_aclk edge.
  task automatic read_first_after_reset(logic [15:0] address, logic [31:0] expected, int earliest);
    logic [31:0] data;
    logic [1:0] response;
    int rises;
    int waited;
    axil_rready = 1'b1;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    rises = aclk_rises;
    waited = 0;
    forever begin
      axi_sample_point();
      if (axil_arready === 1'b1) break;
      axi_wait(waited, "first read after a reset");
    end
    if (aclk_rises - rises + 1 < earliest) begin
      fail($sformatf("read accepted at the edge %0d after the reset", aclk_rises - rises + 1));
    end
    axi_drive_point();
    axil_arvalid = 1'b0;
    axi_read_response(data, response);
    if (response !== OKAY || data !== expected) begin
      fail($sformatf("first read of %04h after a reset: %08h response %0d, expected %08h", address, data, response,
                     expected));
    end
  endtask

  task automatic axil_reset_then_read(logic [15:0] address, logic [31:0] expected);
    axil_reset_pulse();
    read_first_after_reset(address, expected, 5);
  endtask

  // Write with the address and the data presented the given number of
  // AXI cycles apart. Neither may be taken alone.
  task automatic write_apart(logic [15:0] address, logic [31:0] data, bit address_first, int delay);
    logic [1:0] response;
    int waited;
    axi_drive_point();
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    if (address_first) begin
      axil_awvalid = 1'b1;
    end else begin
      axil_wvalid = 1'b1;
    end
    for (int i = 0; i < delay; i++) begin
      axi_sample_point();
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0) begin
        fail($sformatf("write %s taken before its %s arrived", address_first ? "address" : "data",
                       address_first ? "data" : "address"));
      end
      axi_drive_point();
    end
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (axil_awready === 1'b1 && axil_wready === 1'b1) break;
      axi_wait(waited, "write accepted");
    end
    axi_drive_point();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axi_write_response(response);
    if (response !== OKAY) begin
      fail($sformatf("write with address and data apart: response %0d", response));
    end
  endtask

  // Leave a read accepted and unanswered, or answered and not taken.
  task automatic start_read(logic [15:0] address);
    int waited;
    axi_drive_point();
    axil_rready = 1'b0;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      axi_sample_point();
      if (axil_arready === 1'b1) break;
      axi_wait(waited, "read accepted");
    end
    axi_drive_point();
    axil_arvalid = 1'b0;
  endtask

  // Assert rst_n in the cycle in which the slave accepts a read, so that
  // the read is outstanding when the core reset acts.
  task automatic read_across_core_reset(logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    int waited;
    axi_drive_point();
    axil_araddr = address;
    axil_arvalid = 1'b1;
    fork
      begin
        wait (rst_n === 1'b0);
        hold_core_reset(12, 1'b0);
      end
      begin
        waited = 0;
        forever begin
          axi_sample_point();
          if (axil_arready === 1'b1) break;
          axi_wait(waited, "table read accepted");
        end
        rst_n <= 1'b0;
        note($sformatf("rst_n asserted as the read of %04h is accepted", address));
        axi_drive_point();
        axil_arvalid = 1'b0;
        axi_read_response(data, response);
        if (response !== SLVERR) begin
          fail($sformatf("table read outstanding at a core reset: response %0d, expected SLVERR", response));
        end
      end
    join
    note("rst_n released");
  endtask

  task automatic write_across_core_reset(logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    int waited;
    axi_drive_point();
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    fork
      begin
        wait (rst_n === 1'b0);
        hold_core_reset(12, 1'b0);
      end
      begin
        waited = 0;
        forever begin
          axi_sample_point();
          if (axil_awready === 1'b1 && axil_wready === 1'b1) break;
          axi_wait(waited, "table write accepted");
        end
        rst_n <= 1'b0;
        note($sformatf("rst_n asserted as the write of %04h is accepted", address));
        axi_drive_point();
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axi_write_response(response);
        if (response !== SLVERR) begin
          fail($sformatf("table write outstanding at a core reset: response %0d, expected SLVERR", response));
        end
      end
    join
    note("rst_n released");
  endtask

  // Sustained PS-64QAM traffic at P = 112

  task automatic test_workload();
    real tx_rate;
    real rx_rate;
    real floor_rate;
    load_case("ps64_p112");
    arm_streams();
    set_run(1'b1);
    run_streams("workload", 20000);

    // Steady state is taken from the 60th to the 420th word, cut to whole
    // 20-cycle rounds. TX counts words leaving on tx_amp. RX counts words
    // taken on rx_amp, because a payload beat holds a fraction of a word.
    tx_rate = amplitude_rate(TX_OUT, 59, 419);
    rx_rate = amplitude_rate(RX_IN, 59, 419);
    $display("FIGURE tx_amplitudes_per_cycle %0.2f", tx_rate);
    $display("FIGURE rx_amplitudes_per_cycle %0.2f", rx_rate);

    // one word per lane every 20 cycles
    floor_rate = 64.0 * lanes / 20.0;
    if (tx_rate < floor_rate - 0.001 || rx_rate < floor_rate - 0.001) begin
      fail($sformatf("throughput under %0.2f amplitudes per cycle for %0d lanes", floor_rate, lanes));
    end
  endtask

  // Latency with words ending together in one beat

  task automatic test_latency();
    string names [4];
    int tx_latency;
    int rx_latency;
    int tx_worst;
    int rx_worst;
    int ends;
    int pairs;
    int triples;
    names = '{"ps16_p43", "ps16_p63", "ps64_p64", "ps64_p112"};
    tx_worst = 0;
    rx_worst = 0;
    for (int i = 0; i < 4; i++) begin
      if (i == 0) begin
        load_case(names[i]);
      end else begin
        change_case(names[i]);
      end
      arm_streams();
      if (names[i] == "ps64_p112") begin
        limit_words(64);
      end

      // count the beats that end two and three words
      pairs = 0;
      triples = 0;
      for (int b = 0; b < stream_end[TX_IN]; b++) begin
        ends = ((b + 1) * 128) / payload_bits - (b * 128) / payload_bits;
        if (ends == 2) pairs++;
        if (ends == 3) triples++;
      end

      // Send one payload beat, or three amplitude words, every 31 cycles,
      // so that no two lanes ask a top table in the same cycle.
      steady_pacing();
      burst_length[TX_IN] = 1;
      burst_gap[TX_IN] = 30;
      burst_length[RX_IN] = 3;
      burst_gap[RX_IN] = 30;
      set_run(1'b1);
      run_streams(names[i], 40000);
      measure_latency(tx_latency, rx_latency);
      note($sformatf("%s: TX latency at most %0d, RX latency at most %0d cycles (%0d beats end two words, %0d three)",
                     names[i], tx_latency, rx_latency, pairs, triples));
      if (tx_latency > tx_worst) tx_worst = tx_latency;
      if (rx_latency > rx_worst) rx_worst = rx_latency;
    end
    $display("FIGURE tx_latency_cycles %0d", tx_worst);
    $display("FIGURE rx_latency_cycles %0d", rx_worst);
    if (tx_worst > LATENCY_LIMIT || rx_worst > LATENCY_LIMIT) begin
      fail($sformatf("latency over %0d cycles", LATENCY_LIMIT));
    end

    // refuse P outside 43 to 112
    set_run(1'b0);
    wait_idle();
    write_expect(PAYLOAD_BITS, 42, SLVERR);
    write_expect(PAYLOAD_BITS, 113, SLVERR);
    read_expect(PAYLOAD_BITS, payload_bits);
  endtask

  // PS-16QAM with random backpressure and gaps

  task automatic test_ps16();
    string name;
    name = case_override != "" ? case_override : "ps16_p63";
    load_case(name);
    arm_streams();
    set_pacing(TX_IN, 30, 0, 0);
    set_pacing(RX_IN, 30, 0, 0);
    set_pacing(TX_OUT, 40, 0, 0);
    set_pacing(RX_OUT, 40, 0, 0);
    set_run(1'b1);
    run_streams(name, 40000);
  endtask

  // Random gaps and long stalls on every stream

  task automatic test_stalls();
    string name;
    name = case_override != "" ? case_override : "ps64_p64";
    load_case(name);
    arm_streams();
    for (int s = 0; s < 4; s++) begin
      set_pacing(s, 25, 2, 60);
    end
    set_run(1'b1);
    run_streams(name, 80000);
  endtask

  // Table readback, rewrite and traffic

  task automatic test_tables();
    read_case("ps64_p112");

    // Fill the unused inverse bits with random values, which must be stored.
    for (int w = 0; w < 256; w++) begin
      inv_ram[w][31:11] = 21'($urandom);
      inv_ram[w][63:43] = 21'($urandom);
    end
    note("loading ps64_p112 tables with random unused inverse bits");
    write_format();
    write_tables();
    note("reading back the top tables");
    check_top_tables();
    check_all_lanes();

    // rewrite every entry with other contents
    load_case("ps64_p112_alt");
    note("reading back the rewritten top tables");
    check_top_tables();
    check_all_lanes();
    arm_streams();
    set_run(1'b1);
    run_streams("ps64_p112_alt", 20000);
  endtask

  // Amplitude errors, damage bounds and counters

  task automatic test_errors();
    load_case("ps64_p112_err");
    write_reg(CMD, CLEAR);
    write_reg(CMD, SNAPSHOT);
    check_counters("cleared", 1'b0);
    arm_streams();

    // stall the payload output, so that counted words wait in the lanes
    set_pacing(RX_OUT, 30, 3, 40);
    set_run(1'b1);
    run_streams("ps64_p112_err", 40000);
    steady_pacing();
    check_damage();
    write_reg(CMD, SNAPSHOT);
    check_counters("ps64_p112_err", 1'b1);

    // soft reset keeps the counters, CLEAR zeroes them
    set_run(1'b0);
    wait_idle();
    soft_reset();
    write_reg(CMD, SNAPSHOT);
    check_counters("after soft reset", 1'b1);
    write_reg(CMD, CLEAR);
    write_reg(CMD, SNAPSHOT);
    check_counters("CLEAR then SNAPSHOT", 1'b0);

    load_case("ps16_p63_err");
    arm_streams();
    set_run(1'b1);
    run_streams("ps16_p63_err", 40000);
    check_damage();
    write_reg(CMD, SNAPSHOT);
    check_counters("ps16_p63_err", 1'b1);

    // a snapshot taken with CLEAR holds the values from before it
    write_reg(CMD, SNAPSHOT | CLEAR);
    check_counters("SNAPSHOT with CLEAR", 1'b1);
    write_reg(CMD, SNAPSHOT);
    check_counters("SNAPSHOT after CLEAR", 1'b0);
  endtask

  // Each reset alone in mid-traffic, and both together

  task automatic test_resets();
    int moved;
    int entry;
    int other;
    int rises;

    load_case("ps64_p112");
    arm_streams();
    set_run(1'b1);
    start_streams();
    wait_count(TX_OUT, 120, 5000);

    // Assert rst_n alone, with the streams restarting from the first beat
    core_reset(12, 1'b1);
    read_first_after_reset(CTRL, 32'h0, 1);
    read_expect(STATUS, status_value(1'b1, 1'b0, 0, 0));
    check_format();
    read_expect(LANE_SEL, 32'h0);
    for (int n = 0; n < 8; n++) begin
      read_expect(COUNT + 16'(8 * n), 32'h0);
      read_expect(COUNT + 16'(8 * n + 4), 32'h0);
    end
    for (int i = 0; i < 4; i++) begin
      read_expect(TOP_FWD + 16'(4 * i), 32'(top_fwd[i]));
      read_expect(TOP_INV + 16'(4 * i), 32'(top_inv[i]));
      read_expect(FWD_RAM + 16'(4 * i), fwd_ram[i]);
      read_expect(INV_RAM + 16'(8 * i + 4), inv_ram[i][63:32]);
    end
    if (handshakes[TX_IN] != 0 || handshakes[RX_IN] != 0) begin
      fail("input beats taken after a core reset before run was set");
    end
    note("core reset kept format and tables, cleared run and counters");
    set_run(1'b1);

    // axil_rst_n alone during traffic, with a read answered and not taken
    wait_count(TX_OUT, 100, 5000);
    start_read(ID);
    do axi_sample_point(); while (axil_rvalid !== 1'b1);
    moved = handshakes[TX_OUT] + handshakes[RX_OUT];
    axil_reset_then_read(PAYLOAD_BITS, format_values[0]);
    moved = handshakes[TX_OUT] + handshakes[RX_OUT] - moved;
    if (moved == 0) begin
      fail("traffic stopped during the AXI reset");
    end
    wait_streams_done(20000);
    note("traffic continued exactly through the AXI reset");

    // axil_rst_n alone with a table read in flight
    set_run(1'b0);
    wait_idle();
    entry = 0;
    while (entry < 255 && top_fwd[entry] == top_fwd[255]) entry++;
    other = 255;
    start_read(TOP_FWD + 16'(4 * entry));
    axil_reset_then_read(TOP_FWD + 16'(4 * other), 32'(top_fwd[other]));

    // rst_n with a table read, then a table write, outstanding
    write_reg(LANE_SEL, lanes - 1);
    read_across_core_reset(INV_RAM + 16'(8 * 200 + 4));
    read_expect(INV_RAM + 16'(8 * 200 + 4), inv_ram[200][63:32]);
    write_reg(INV_RAM + 16'(8 * 201), inv_ram[201][31:0]);
    write_across_core_reset(INV_RAM + 16'(8 * 201 + 4), inv_ram[201][63:32]);
    write_reg(INV_RAM + 16'(8 * 201), inv_ram[201][31:0]);
    write_reg(INV_RAM + 16'(8 * 201 + 4), inv_ram[201][63:32]);
    read_expect(INV_RAM + 16'(8 * 201), inv_ram[201][31:0]);
    read_expect(INV_RAM + 16'(8 * 201 + 4), inv_ram[201][63:32]);
    note("outstanding transfers at a core reset answered with SLVERR");

    // both resets together, with the sources waiting at the ports
    @(negedge clk);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    core_reset_window = 1'b1;
    axil_reset_window = 1'b1;
    note("both resets asserted");
    for (int s = 0; s < 4; s++) begin
      stream_on[s] = 1'b0;
    end
    for (int i = 1; i <= 16; i++) begin
      @(posedge clk);
      if (i >= 6) begin
        check_core_in_reset(i);
        check_axil_in_reset(i);
      end
      if (i == 8) begin
        rises = aclk_rises;
        arm_streams();
        start_streams();
      end
    end
    if (aclk_rises != rises) begin
      fail("axil_aclk kept running with both resets asserted");
    end
    release_power_on();
    note("both resets released together");
    read_expect(PAYLOAD_BITS, 112);
    read_expect(TOP_WIDTH, 0);
    for (int c = 0; c < 4; c++) begin
      read_expect(MID_CLASS + 16'(4 * c), 0);
      read_expect(BOT_CLASS + 16'(4 * c), 0);
    end
    read_expect(LANE_SEL, 0);
    read_expect(CTRL, 0);
    read_expect(STATUS, status_value(1'b1, 1'b0, 0, 0));
    write_reg(LANE_SEL, 1);
    read_expect(LANE_SEL, 1);

    // Rewrite the format only, because the tables have no reset
    write_format();
    limit_words(64);
    set_run(1'b1);
    wait_streams_done(20000);
    note("traffic after power-on checked");
  endtask

  // Error responses, transfer order, run, FLUSH and residues

  // Check that axil_aclk rises with every clk edge while test_mode is 1
  task automatic check_test_mode_clock();
    int rises;
    axi_drive_point();
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rises = aclk_rises;
    repeat (16) @(posedge clk);
    @(negedge clk);
    if (aclk_rises - rises != 16) begin
      fail($sformatf("axil_aclk rose %0d times in 16 clk cycles with test_mode = 1", aclk_rises - rises));
    end
    @(negedge clk);
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
    axil_reset_pulse();
    repeat (16) @(posedge clk);
  endtask

  task automatic test_control();
    logic [31:0] data;
    bit read_first;
    logic [15:0] bad_addresses [22];
    logic [15:0] read_only [5];

    // test mode: axil_aclk follows clk, then an AXI reset cleans up
    note("axil_aclk in test mode");
    check_test_mode_clock();

    // a write and a read arriving together, first after an AXI reset
    note("write and read together");
    write_reg(LANE_SEL, 1);
    axil_reset_pulse();
    write_read_together(LANE_SEL, 3, LANE_SEL, data, read_first);
    if (read_first || data !== 3) fail($sformatf("read taken before the waiting write after a reset (%0d)", data));
    write_read_together(LANE_SEL, 2, LANE_SEL, data, read_first);
    if (read_first || data !== 2) fail($sformatf("read taken twice in a row before a waiting write (%0d)", data));
    write_reg(LANE_SEL, 0);
    write_read_together(LANE_SEL, 1, LANE_SEL, data, read_first);
    if (!read_first || data !== 0) fail($sformatf("write taken twice in a row before a waiting read (%0d)", data));
    read_expect(LANE_SEL, 1);

    // write address first, then data first
    note("write address and data apart");
    write_apart(LANE_SEL, 5, 1'b1, 6);
    read_expect(LANE_SEL, 5);
    write_apart(LANE_SEL, 6, 1'b0, 6);
    read_expect(LANE_SEL, 6);

    // error responses with run = 0 and idle
    load_case("ps64_p112");
    note("error responses");
    bad_addresses = '{16'h0018, 16'h001C, 16'h0028, 16'h002C, 16'h0050, 16'h00FC, 16'h0140, 16'h0800,
                      16'h1800, 16'h1C00, 16'h2400, 16'h3000, 16'h4800, 16'h6000, 16'h8000, 16'hFFFC,
                      16'h0001, 16'h0002, 16'h0003, 16'h0016, 16'h1001, 16'h4006};
    foreach (bad_addresses[i]) begin
      read_error(bad_addresses[i]);
      write_expect(bad_addresses[i], 32'h0000_0007, SLVERR);
    end
    read_expect(LANE_SEL, 6);
    write_expect(LANE_SEL, 3, SLVERR, 4'b0001);
    write_expect(LANE_SEL, 3, SLVERR, 4'b1110);
    write_expect(LANE_SEL, 3, SLVERR, 4'b0000);
    read_expect(LANE_SEL, 6);
    read_only = '{ID, PARAMS, STATUS, COUNT, COUNT + 16'h3C};
    foreach (read_only[i]) begin
      write_expect(read_only[i], 32'h0000_0001, SLVERR);
    end
    read_expect(ID, ID_VALUE);
    read_expect(PARAMS, lanes);
    read_expect(CMD, 0);

    // values out of range
    write_expect(PAYLOAD_BITS, 42, SLVERR);
    write_expect(PAYLOAD_BITS, 113, SLVERR);
    write_expect(PAYLOAD_BITS, 0, SLVERR);
    write_expect(PAYLOAD_BITS, 127, SLVERR);
    write_expect(TOP_WIDTH, 9, SLVERR);
    write_expect(TOP_WIDTH, 15, SLVERR);
    write_expect(MID_CLASS, format_values[2] & 32'hFFF0_FFFF | 32'h0009_0000, SLVERR);
    write_expect(MID_CLASS + 16'h4, format_values[3] & 32'h80FF_FFFF | 32'h7100_0000, SLVERR);
    write_expect(BOT_CLASS + 16'h8, format_values[8] & 32'hFFF0_FFFF | 32'h0009_0000, SLVERR);
    write_expect(LANE_SEL, lanes, SLVERR);
    write_expect(LANE_SEL, 15, SLVERR);
    check_format();
    read_expect(LANE_SEL, 6);
    write_reg(PAYLOAD_BITS, 43);
    write_reg(PAYLOAD_BITS, 112);
    write_reg(TOP_WIDTH, 8);
    write_reg(TOP_WIDTH, format_values[1]);
    write_reg(LANE_SEL, lanes - 1);
    check_format();

    // tables and format locked while run = 1
    note("accesses while run = 1");
    set_run(1'b1);
    write_expect(TOP_FWD, 32'(top_fwd[0]), SLVERR);
    read_error(TOP_INV);
    read_error(FWD_RAM + 16'h10);
    write_expect(INV_RAM, inv_ram[0][31:0], SLVERR);
    write_expect(PAYLOAD_BITS, format_values[0], SLVERR);
    write_expect(CMD, FLUSH, SLVERR);
    write_reg(LANE_SEL, 2);
    write_reg(CMD, SNAPSHOT);
    read_expect(STATUS, status_value(1'b0, 1'b1, 0, 0));

    // Hold words inside with the outputs not ready, then clear run
    note("accesses while idle = 0");
    arm_streams();
    set_pacing(TX_OUT, 100, 0, 0);
    set_pacing(RX_OUT, 100, 0, 0);
    start_streams();
    wait_count(TX_IN, 20, 4000);
    wait_count(RX_IN, 20, 4000);
    set_run(1'b0);
    read_reg(STATUS, data);
    if (data[1:0] !== 2'b00) fail($sformatf("STATUS %08h with run = 0 and words held", data));
    write_expect(TOP_FWD + 16'h8, 32'(top_fwd[2]), SLVERR);
    read_error(INV_RAM + 16'h4);
    write_expect(BOT_CLASS, format_values[6], SLVERR);
    write_expect(CMD, FLUSH, SLVERR);
    write_expect(CMD, FLUSH | SOFT_RESET, SLVERR);
    write_reg(CMD, SNAPSHOT);

    // pause, then resume with the same format
    note("pause and resume");
    set_pacing(TX_OUT, 0, 0, 0);
    set_pacing(RX_OUT, 0, 0, 0);
    wait_idle();
    check_residues();
    check_inputs_held(20);
    set_run(1'b1);
    wait_count(TX_OUT, 300, 5000);
    set_run(1'b0);
    wait_idle();
    check_residues();
    check_inputs_held(20);
    set_run(1'b1);
    wait_streams_done(20000);
    note("both streams continued without a gap");

    // stop after 9 words at P = 112
    note("stop after 9 words");
    set_run(1'b0);
    wait_idle();
    write_expect(CMD, FLUSH | SOFT_RESET, SLVERR);
    soft_reset();
    arm_streams();
    stream_end[TX_IN] = 8;
    stream_end[TX_OUT] = 9;
    stream_end[RX_IN] = 9;
    stream_end[RX_OUT] = 8;
    stream_data[RX_OUT][7] = {16'h0, rx_pay[7][111:0]};
    start_streams();
    set_run(1'b1);
    wait_count(TX_IN, 8, 4000);
    wait_count(RX_IN, 9, 4000);
    wait_count(TX_OUT, 9, 4000);
    wait_count(RX_OUT, 7, 4000);
    set_run(1'b0);
    wait_idle();
    read_expect(STATUS, status_value(1'b1, 1'b0, 16, 112));
    if (stream_next[RX_OUT] != 7) fail("the partial RX beat left before FLUSH");
    write_reg(TOP_FWD, 32'(top_fwd[0]));
    write_reg(CMD, FLUSH);
    wait_count(RX_OUT, 8, 4000);
    read_expect(STATUS, status_value(1'b1, 1'b0, 16, 0));
    write_reg(CMD, FLUSH);
    wait_cycles(60);
    write_reg(CMD, SOFT_RESET);
    wait_idle();
    read_expect(STATUS, status_value(1'b1, 1'b0, 0, 0));
    note("zero-filled beat sent by FLUSH");

    // a fresh stream after the soft reset cleared the TX residue
    arm_streams();
    set_run(1'b1);
    run_streams("ps64_p112 after soft reset", 20000);

    // run is cleared by a core reset
    core_reset(12, 1'b0);
    read_expect(CTRL, 0);
    read_expect(STATUS, status_value(1'b1, 1'b0, 0, 0));
  endtask

  // Forward tables beyond 256 entries

  task automatic test_wide();
    load_case("ps64_wide");
    arm_streams();
    set_run(1'b1);
    run_streams("ps64_wide", 40000);
  endtask

  // Table accesses next to soft resets, flushes and core resets

  // Pick a second SRAM word whose checked half differs from word first, so
  // that a read answered from the last SRAM output is seen.
  function automatic int other_word(int first, bit high);
    for (int w = 1; w < 256; w++) begin
      int candidate;
      candidate = (first + w) % 256;
      if ((high ? inv_ram[candidate][63:32] : inv_ram[candidate][31:0])
          !== (high ? inv_ram[first][63:32] : inv_ram[first][31:0])) begin
        return candidate;
      end
    end
    return (first + 1) % 256;
  endfunction

  // Send a command, then read one inverse SRAM half of the lane in LANE_SEL
  // after the given number of AXI cycles. Offset 0 presents both together;
  // the read before them makes the slave take the write first.
  task automatic command_then_read(logic [31:0] command, int offset, int word, bit high);
    logic [31:0] data;
    logic [15:0] address;
    bit read_first;
    int primer;
    primer = other_word(word, high);
    address = INV_RAM + 16'(8 * word) + (high ? 16'h4 : 16'h0);
    read_expect(INV_RAM + 16'(8 * primer) + (high ? 16'h4 : 16'h0),
                high ? inv_ram[primer][63:32] : inv_ram[primer][31:0]);
    if (offset == 0) begin
      write_read_together(CMD, command, address, data, read_first);
      if (read_first) fail("read taken before the waiting command after a read");
    end else begin
      write_reg(CMD, command);
      wait_cycles(2 * (offset - 1));
      read_reg(address, data);
    end
    if (data !== (high ? inv_ram[word][63:32] : inv_ram[word][31:0])) begin
      fail($sformatf("lane %0d: read %04h at offset %0d after command %0d: %08h, expected %08h", table_lane,
                     address, offset, command, data, high ? inv_ram[word][63:32] : inv_ram[word][31:0]));
    end
  endtask

  // Assert rst_n the given cycles after the slave accepts the high half of
  // an inverse SRAM word. The write may or may not take effect, but it does
  // so in every lane or in none.
  task automatic inverse_write_across_reset(int word, int delay, logic [31:0] value);
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] first;
    int waited;
    write_reg(INV_RAM + 16'(8 * word), inv_ram[word][31:0]);
    axi_drive_point();
    axil_awaddr = INV_RAM + 16'(8 * word + 4);
    axil_wdata = value;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    fork
      begin
        wait (rst_n === 1'b0);
        hold_core_reset(12, 1'b0);
      end
      begin
        waited = 0;
        forever begin
          axi_sample_point();
          if (axil_awready === 1'b1 && axil_wready === 1'b1) break;
          axi_wait(waited, "table write accepted");
        end
        fork
          begin
            repeat (delay) @(posedge clk);
            rst_n <= 1'b0;
          end
        join_none
        axi_drive_point();
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axi_write_response(response);
        wait (rst_n === 1'b0);
      end
    join
    for (int lane = 0; lane < lanes; lane++) begin
      write_reg(LANE_SEL, lane);
      read_reg(INV_RAM + 16'(8 * word + 4), data);
      if (lane == 0) first = data;
      if (data !== first || (data !== value && data !== inv_ram[word][63:32])
          || (response === OKAY && data !== value)) begin
        fail($sformatf("rst_n %0d cycles after a table write (response %0d): lane %0d holds %08h, lane 0 %08h",
                       delay, response, lane, data, first));
      end
    end
    inv_ram[word][63:32] = first;
  endtask

  task automatic test_offsets();
    logic [31:0] command [2];
    load_case("ps64_p112");
    command = '{SOFT_RESET, FLUSH};

    // a table read at each AXI cycle after a soft reset and a flush, in every lane
    note("table reads after a soft reset and a flush");
    for (int lane = 0; lane < lanes; lane++) begin
      table_lane = lane;
      write_reg(LANE_SEL, lane);
      for (int c = 0; c < 2; c++) begin
        for (int offset = 0; offset < 4; offset++) begin
          command_then_read(command[c], offset, 16 * lane + 4 * offset + c, offset[0]);
        end
      end
    end

    // a table read in the first cycle after a core reset, in every lane
    note("table reads at once after a core reset");
    for (int lane = 0; lane < lanes; lane++) begin
      table_lane = lane;
      write_reg(LANE_SEL, lane);
      read_expect(INV_RAM + 16'(8 * (lane + 1)), inv_ram[lane + 1][31:0]);
      core_reset(12, 1'b0);
      read_first_after_reset(INV_RAM + 16'(8 * (200 + lane) + 4), inv_ram[200 + lane][63:32], 1);
    end

    // A table write cut by a core reset at each cycle offset. Only the
    // unused bits change, so the traffic after it keeps its expected data.
    note("table writes across a core reset");
    for (int delay = 0; delay < 24; delay++) begin
      inverse_write_across_reset(100 + delay, delay, inv_ram[100 + delay][63:32] ^ 32'hFFE0_0000);
    end

    // traffic with the tables as they now stand
    write_reg(LANE_SEL, 0);
    arm_streams();
    limit_words(48);
    set_run(1'b1);
    run_streams("ps64_p112 after the offsets", 20000);
  endtask

  // SNAPSHOT with CLEAR against counts in flight

  function automatic int level_count(logic [127:0] beat, int level);
    int count;
    count = 0;
    for (int a = 0; a < 64; a++) begin
      if (beat[2 * a +: 2] == 2'(level)) count++;
    end
    return count;
  endfunction

  // Write one register and raise tx_amp_ready for the single clk edge
  // ready_edge, counting edges from the one after the write is presented.
  // A ready_edge of 0 leaves tx_amp_ready low. The response is taken in
  // the same loop because it can come before that edge.
  task automatic write_with_ready(input logic [15:0] address, input logic [31:0] data, input int ready_edge,
                                  output int accept_edge, output int accept_cycle, output logic [1:0] response);
    int edge_count;
    bit accepted;
    bit answered;
    edge_count = 0;
    accepted = 1'b0;
    answered = 1'b0;
    accept_edge = -1;
    accept_cycle = -1;
    response = 2'bxx;
    axi_drive_point();
    axil_awaddr = address;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    axil_awvalid = 1'b1;
    axil_wvalid = 1'b1;
    while (!answered || edge_count < ready_edge) begin
      @(posedge clk);
      edge_count++;
      if (axil_aclk === 1'b0 && accepted && !answered && axil_bvalid === 1'b1) begin
        answered = 1'b1;
        response = axil_bresp;
      end
      if (axil_aclk === 1'b0 && !accepted && axil_awready === 1'b1 && axil_wready === 1'b1) begin
        accepted = 1'b1;
        accept_edge = edge_count;
        accept_cycle = cycle;
      end

      // ready high for the edge after this one only
      if (ready_edge > 0 && edge_count == ready_edge - 1) begin
        set_pacing(TX_OUT, 0, 0, 0);
      end
      if (ready_edge > 0 && edge_count == ready_edge) begin
        set_pacing(TX_OUT, 100, 0, 0);
      end
      if (edge_count > 2 * AXI_TIMEOUT) begin
        fail($sformatf("AXI timeout on the write of %04h", address));
        finish_bench();
      end
      @(negedge clk);
      if (accepted) begin
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
      end
    end
  endtask

  task automatic wait_output_valid(int s, int limit);
    int waited;
    waited = 0;
    forever begin
      @(posedge clk);
      if ((s == TX_OUT ? tx_amp_valid : rx_pay_valid) === 1'b1) break;
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s_valid never rose", stream_name(s)));
        finish_bench();
      end
    end
  endtask

  // Word k waits at a stalled tx_amp and is taken k cycles after the
  // handshake of a SNAPSHOT with CLEAR. Its levels must be counted once,
  // in the snapshot or in the count after the clear.
  task automatic snapshot_clear_case(int k);
    int accept_edge;
    int accept_cycle;
    int taken;
    int total;
    bit wrong;
    logic [1:0] response;
    logic [47:0] snapshot_count [4];
    logic [47:0] later_count [4];
    int expected [4];

    // hold word k at tx_amp
    set_pacing(TX_OUT, 100, 0, 0);
    stream_end[TX_IN] = ((k + 1) * payload_bits + 127) / 128;
    stream_end[TX_OUT] = k + 1;
    wait_output_valid(TX_OUT, 2000);

    // Clear first, and reuse its handshake edge to place the beat, since
    // the slave answers both writes from the same idle state.
    write_with_ready(CMD, CLEAR, 0, accept_edge, accept_cycle, response);
    if (response !== OKAY) fail($sformatf("k %0d: CLEAR response %0d", k, response));
    if (accept_edge + k < 2) begin
      fail($sformatf("k %0d: write taken at edge %0d, too early to place the beat", k, accept_edge));
      return;
    end
    write_with_ready(CMD, SNAPSHOT | CLEAR, accept_edge + k, accept_edge, accept_cycle, response);
    if (response !== OKAY) fail($sformatf("k %0d: SNAPSHOT with CLEAR response %0d", k, response));
    taken = handshake_cycle[TX_OUT][k] - accept_cycle;
    if (handshake_cycle[TX_OUT][k] < 0 || taken != k) begin
      fail($sformatf("k %0d: beat taken %0d cycles after the write", k, taken));
    end

    // read the snapshot, then the count after the clear
    for (int level = 0; level < 4; level++) begin
      read_counter(level, snapshot_count[level]);
    end
    wait_count(TX_OUT, k + 1, 2000);
    write_reg(CMD, SNAPSHOT);
    for (int level = 0; level < 4; level++) begin
      read_counter(level, later_count[level]);
    end

    // compare with the beat
    wrong = 1'b0;
    total = 0;
    for (int level = 0; level < 4; level++) begin
      expected[level] = level_count(tx_amp[k], level);
      total += int'(snapshot_count[level] + later_count[level]);
      if (snapshot_count[level] + later_count[level] != 48'(expected[level])) wrong = 1'b1;
    end
    note($sformatf("k %2d: beat levels %0d %0d %0d %0d, snapshot %0d %0d %0d %0d, after the clear %0d %0d %0d %0d", k,
                   expected[0], expected[1], expected[2], expected[3], snapshot_count[0], snapshot_count[1],
                   snapshot_count[2], snapshot_count[3], later_count[0], later_count[1], later_count[2],
                   later_count[3]));
    if (wrong || total != 64) begin
      fail($sformatf("k %0d: snapshot plus count after the clear holds %0d of the beat's 64 amplitudes", k, total));
    end
  endtask

  // SNAPSHOT with CLEAR written repeatedly in steady traffic of an error
  // case. The snapshots and the last count must add up to the case totals.
  task automatic snapshot_clear_traffic();
    logic [7:0] top_fwd_kept [256];
    logic [8:0] top_inv_kept [256];
    logic [31:0] fwd_ram_kept [256];
    logic [63:0] inv_ram_kept [256];
    logic [31:0] format_kept [10];
    logic [47:0] value;
    logic [47:0] totals [8];
    bit wrong;
    int writes;

    note("SNAPSHOT with CLEAR in traffic");
    set_run(1'b0);
    wait_idle();
    soft_reset();

    // The error case shares the tables of ps64_p112, so they are written
    // again only if the case files differ.
    top_fwd_kept = top_fwd;
    top_inv_kept = top_inv;
    fwd_ram_kept = fwd_ram;
    inv_ram_kept = inv_ram;
    format_kept = format_values;
    read_case("ps64_p112_err");
    if (top_fwd != top_fwd_kept || top_inv != top_inv_kept || fwd_ram != fwd_ram_kept || inv_ram != inv_ram_kept
        || format_values != format_kept) begin
      note("loading the tables of ps64_p112_err");
      write_format();
      write_tables();
    end

    // The case fills whole payload beats, so it can be sent again without
    // a soft reset and the streams stay aligned.
    if ((words * payload_bits) % 128 != 0) begin
      fail("ps64_p112_err does not fill whole payload beats");
      finish_bench();
    end

    // Send the case five times in both directions. Each pass writes
    // SNAPSHOT with CLEAR from a later RX word on, again after each
    // readout, and once more after the pass.
    write_reg(CMD, CLEAR);
    steady_pacing();
    set_run(1'b1);
    for (int pass = 0; pass < 5; pass++) begin
      arm_streams();
      start_streams();
      foreach (totals[n]) totals[n] = '0;
      writes = 0;
      wait_count(RX_IN, 10 + 25 * pass, 4000);
      while (!streams_done()) begin
        write_reg(CMD, SNAPSHOT | CLEAR);
        writes++;
        for (int n = 0; n < 8; n++) begin
          read_counter(n, value);
          totals[n] += value;
        end
        note($sformatf("pass %0d: SNAPSHOT with CLEAR %0d near rx_amp word %0d, invalid bottom %0d so far", pass,
                       writes, stream_next[RX_IN], totals[4]));
        if (writes > 100) begin
          fail("streams not done after 100 snapshots");
          finish_bench();
        end
      end

      // let the last beats be counted
      wait_cycles(20);
      write_reg(CMD, SNAPSHOT | CLEAR);
      for (int n = 0; n < 8; n++) begin
        read_counter(n, value);
        totals[n] += value;
      end

      // compare with the case
      wrong = 1'b0;
      for (int n = 0; n < 8; n++) begin
        if (totals[n] !== counts[n]) wrong = 1'b1;
      end
      note($sformatf("pass %0d: counters 0 to 7 add up to %0d %0d %0d %0d %0d %0d %0d %0d", pass, totals[0],
                     totals[1], totals[2], totals[3], totals[4], totals[5], totals[6], totals[7]));
      if (wrong) begin
        fail($sformatf("pass %0d: counts lost or doubled by %0d SNAPSHOT with CLEAR writes, the case gives %0d %0d %0d %0d %0d %0d %0d %0d",
                       pass, writes, counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6], counts[7]));
      end
    end
  endtask

  task automatic test_snapshot_clear();
    load_case("ps64_p112");
    arm_streams();
    stream_end[TX_IN] = 0;
    stream_end[TX_OUT] = 0;
    stream_end[RX_IN] = 0;
    stream_end[RX_OUT] = 0;
    set_pacing(TX_OUT, 100, 0, 0);
    start_streams();
    set_run(1'b1);

    // sweep the beat across the snapshot and the clear
    note("beat taken k cycles after SNAPSHOT with CLEAR");
    for (int k = 0; k < 30; k++) begin
      snapshot_clear_case(k);
    end

    snapshot_clear_traffic();
  endtask

  // Soft reset with beats waiting at the outputs

  // Check that the beats waiting at the given outputs stay valid and hold
  // the data the scoreboard expects for the given cycles, then take them.
  task automatic hold_then_take(bit tx, bit rx, int cycles);
    logic [127:0] tx_data;
    logic [127:0] rx_data;
    int tx_count;
    int rx_count;
    int waited;
    bit tx_bad;
    bit rx_bad;
    tx_count = stream_next[TX_OUT];
    rx_count = stream_next[RX_OUT];
    tx_data = stream_data[TX_OUT][tx_count];
    rx_data = stream_data[RX_OUT][rx_count];
    tx_bad = 1'b0;
    rx_bad = 1'b0;
    for (int i = 1; i <= cycles; i++) begin
      @(posedge clk);
      if (tx && !tx_bad && (tx_amp_valid !== 1'b1 || tx_amp_data !== tx_data)) begin
        fail($sformatf("tx_amp beat withdrawn or changed %0d cycles after the soft reset response", i));
        tx_bad = 1'b1;
      end
      if (rx && !rx_bad && (rx_pay_valid !== 1'b1 || rx_pay_data !== rx_data)) begin
        fail($sformatf("rx_pay beat withdrawn or changed %0d cycles after the soft reset response", i));
        rx_bad = 1'b1;
      end
    end

    // take them
    if (tx) set_pacing(TX_OUT, 0, 0, 0);
    if (rx) set_pacing(RX_OUT, 0, 0, 0);
    waited = 0;
    while ((tx && stream_next[TX_OUT] == tx_count) || (rx && stream_next[RX_OUT] == rx_count)) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("held beat never taken (tx_amp %0d, rx_pay %0d)", stream_next[TX_OUT] - tx_count,
                       stream_next[RX_OUT] - rx_count));
        return;
      end
    end
    note($sformatf("held beats taken after %0d cycles of ready", waited));
  endtask

  task automatic test_soft_reset_hold();
    logic [31:0] status;
    int polls;
    load_case("ps64_p112");

    // one RX word waits in the RX gearbox
    note("format change with the framer not ready");
    arm_streams();
    stream_end[TX_IN] = 0;
    stream_end[TX_OUT] = 0;
    stream_end[RX_IN] = 1;
    stream_end[RX_OUT] = 1;
    stream_data[RX_OUT][0] = rx_pay[0] & ((128'h1 << payload_bits) - 1);
    set_pacing(RX_OUT, 100, 0, 0);
    start_streams();
    set_run(1'b1);
    wait_count(RX_IN, 1, 4000);
    set_run(1'b0);
    wait_idle();
    read_expect(STATUS, status_value(1'b1, 1'b0, 0, payload_bits));

    // FLUSH and wait for the RX residue to reach 0
    write_reg(CMD, FLUSH);
    wait_output_valid(RX_OUT, 400);
    polls = 0;
    do begin
      read_reg(STATUS, status);
      polls++;
      if (polls > 100) begin
        fail($sformatf("RX residue not 0 after FLUSH (STATUS %08h)", status));
        finish_bench();
      end
    end while (status[22:16] !== 7'h0);
    note($sformatf("flushed beat waiting at rx_pay, STATUS %08h", status));

    // soft reset, then the framer takes the beat 20 cycles later
    write_reg(CMD, SOFT_RESET);
    hold_then_take(1'b0, 1'b1, 20);
    if (stream_next[RX_OUT] != 1) begin
      fail("the framer did not receive the flushed RX residue");
    end
    wait_idle();
    read_expect(STATUS, status_value(1'b1, 1'b0, 0, 0));

    // fresh streams after the soft reset
    arm_streams();
    limit_words(8);
    set_run(1'b1);
    run_streams("ps64_p112 after the format change", 4000);

    // beats waiting at both outputs with run = 1
    note("soft reset with run = 1 and both outputs stalled");
    arm_streams();
    stream_end[TX_IN] = 1;
    stream_end[TX_OUT] = 1;
    stream_end[RX_IN] = 2;
    stream_end[RX_OUT] = 1;
    set_pacing(TX_OUT, 100, 0, 0);
    set_pacing(RX_OUT, 100, 0, 0);
    start_streams();
    wait_output_valid(TX_OUT, 400);
    wait_output_valid(RX_OUT, 400);
    write_reg(CMD, SOFT_RESET);
    hold_then_take(1'b1, 1'b1, 20);
    if (stream_next[TX_OUT] != 1 || stream_next[RX_OUT] != 1) begin
      fail($sformatf("beats lost by the soft reset: tx_amp %0d of 1, rx_pay %0d of 1", stream_next[TX_OUT],
                     stream_next[RX_OUT]));
    end

    // The residues behind those beats were cleared, so the streams start again at bit 0
    arm_streams();
    steady_pacing();
    limit_words(8);
    run_streams("ps64_p112 after the soft reset with run = 1", 4000);
  endtask

  // AXI transfers withdrawn by the AXI reset

  // Present a write of value to address, or a read of it, at an AXI drive
  // point, and withdraw it with axil_rst_n and the valids falling together
  // at the fall-th clk falling edge after that. Edges 1, 2 and 3 make the
  // pin first sampled low at the next AXI edge, at the clk edge after it
  // and at the AXI edge after that. No response may appear.
  task automatic withdrawn_transfer(bit write, int fall, logic [31:0] value, logic [15:0] address = LANE_SEL);
    int edge_count;
    int released;
    int responses;
    string kind;
    kind = "read";
    if (write) kind = "write";
    edge_count = 0;
    released = -1;
    responses = 0;
    axi_drive_point();
    if (write) begin
      axil_awaddr = address;
      axil_wdata = value;
      axil_wstrb = 4'hF;
      axil_awvalid = 1'b1;
      axil_wvalid = 1'b1;
    end else begin
      axil_araddr = address;
      axil_arvalid = 1'b1;
    end
    while (released < 0 || edge_count < released + 24) begin
      @(posedge clk);
      edge_count++;
      if (edge_count == 2 && axil_aclk !== 1'b0) begin
        fail("the second clk edge after an AXI drive point is not an AXI edge");
      end
      if (axil_bvalid === 1'b1 || axil_rvalid === 1'b1) begin
        if (responses == 0) begin
          note($sformatf("bvalid %b rvalid %b at clk edge %0d after the withdrawn %s", axil_bvalid, axil_rvalid,
                         edge_count, kind));
        end
        responses++;
      end
      if (axil_aclk === 1'b0 && ((axil_awvalid && axil_awready === 1'b1 && axil_wready === 1'b1)
                                 || (axil_arvalid && axil_arready === 1'b1))) begin
        fail($sformatf("transfer accepted at clk edge %0d, before the reset could withdraw it", edge_count));
      end
      if (released < 0 && edge_count - fall >= 6) begin
        check_axil_in_reset(edge_count - fall);
      end
      @(negedge clk);

      // reset the master with the slave
      if (edge_count == fall) begin
        axil_rst_n = 1'b0;
        axil_reset_window = 1'b1;
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        axil_arvalid = 1'b0;
      end
      if (released < 0 && edge_count >= fall + 12 && axil_aclk === 1'b1) begin
        axil_rst_n = 1'b1;
        axil_reset_window = 1'b0;
        released = edge_count;
      end
    end
    if (responses > 0) begin
      fail($sformatf("%s withdrawn by a reset first sampled %0d clk cycles after its first AXI edge got a response in %0d cycles",
                     kind, fall - 1, responses));
    end
  endtask

  // LANE_SEL is set to 2 before each case, and the read before a withdrawn
  // read returns ID, so a late or old answer shows.
  task automatic test_axil_withdrawn();
    string what;
    for (int write = 1; write >= 0; write--) begin
      for (int fall = 1; fall <= 3; fall++) begin
        if (write) begin
          what = "write of 9 to";
        end else begin
          what = "read of";
        end
        note($sformatf("%s LANE_SEL withdrawn, axil_rst_n first sampled low %0d clk cycles after its first AXI edge",
                       what, fall - 1));
        write_reg(LANE_SEL, 2);
        read_expect(ID, ID_VALUE);
        withdrawn_transfer(write[0], fall, 9);
        read_expect(LANE_SEL, 2);
      end
    end

    // Withdraw misaligned reads
    // The slave answers a misaligned read with SLVERR at once, without the
    // core, so a read taken without its handshake shows up as rvalid before
    // the reset reaches the slave. An aligned read waits on the core for
    // longer than the reset takes to arrive.
    for (int fall = 1; fall <= 3; fall++) begin
      note($sformatf("misaligned read at LANE_SEL + 2 withdrawn, axil_rst_n first sampled low %0d clk cycles after its first AXI edge",
                     fall - 1));
      write_reg(LANE_SEL, 2);
      read_expect(ID, ID_VALUE);
      withdrawn_transfer(1'b0, fall, 9, LANE_SEL + 16'd2);
      read_expect(LANE_SEL, 2);
    end
  endtask

  // AXI resets with no transfer between

  // Assert axil_rst_n alone count times for 8 to 12 cycles each. Gaps of
  // 17 to 60 cycles let the slave leave reset in between, and close gaps
  // of 2 and 5 cycles do not.
  task automatic axil_reset_series(int count, bit close);
    int lengths [5];
    int gaps [6];
    lengths = '{8, 12, 10, 9, 11};
    if (close) begin
      gaps = '{2, 5, 2, 5, 2, 5};
    end else begin
      gaps = '{17, 60, 24, 45, 33, 20};
    end
    for (int r = 0; r < count; r++) begin
      if (r > 0) begin
        wait_cycles(gaps[(r - 1) % 6]);
      end else begin
        @(negedge clk);
      end
      axil_rst_n = 1'b0;
      axil_reset_window = 1'b1;
      for (int i = 1; i <= lengths[r % 5]; i++) begin
        @(posedge clk);
        if (i >= 6) check_axil_in_reset(i);
      end
      @(negedge clk);
      axil_rst_n = 1'b1;
      axil_reset_window = 1'b0;
    end
  endtask

  // The last read before the resets returns 7 from TOP_WIDTH and LANE_SEL
  // holds 2, so an old response or a lost write shows.
  task automatic reset_series_case(int count, bit close, bit core_first, bit drop_first, bit read_first);
    string what;
    what = $sformatf("%0d AXI resets", count);
    if (close) what = {what, " close together"};
    if (core_first) what = {"core reset, then ", what};
    if (drop_first) what = {what, " dropping a read"};
    if (read_first) begin
      what = {what, ", then a read"};
    end else begin
      what = {what, ", then a write"};
    end
    note(what);
    write_reg(LANE_SEL, 2);
    read_expect(TOP_WIDTH, 7);
    if (drop_first) begin
      start_read(TOP_WIDTH);
    end
    if (core_first) begin
      core_reset(12, 1'b0);
    end
    axil_reset_series(count, close);
    axil_rready = 1'b1;
    if (read_first) begin
      read_expect(LANE_SEL, 2);
    end
    write_reg(LANE_SEL, 8);
    read_expect(LANE_SEL, 8);
  endtask

  task automatic test_axil_reset_tags();
    int series [6];
    write_reg(TOP_WIDTH, 7);
    series = '{1, 2, 3, 4, 5, 7};
    foreach (series[i]) begin
      reset_series_case(series[i], 1'b0, 1'b0, 1'b0, 1'b0);
      reset_series_case(series[i], 1'b0, 1'b0, 1'b0, 1'b1);
    end
    reset_series_case(5, 1'b1, 1'b0, 1'b0, 1'b0);
    reset_series_case(5, 1'b1, 1'b0, 1'b0, 1'b1);
    reset_series_case(3, 1'b0, 1'b1, 1'b0, 1'b0);
    reset_series_case(3, 1'b0, 1'b1, 1'b0, 1'b1);
    reset_series_case(3, 1'b0, 1'b0, 1'b1, 1'b0);
    reset_series_case(3, 1'b0, 1'b0, 1'b1, 1'b1);
  endtask

  // Main

  // Drive the inputs of a power-on: both resets low, no transfer, no beat
  task automatic hold_power_on();
    checking = 1'b0;
    core_reset_window = 1'b1;
    axil_reset_window = 1'b1;
    b_pending = 1'b0;
    r_pending = 1'b0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_awprot = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b1;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_arprot = '0;
    axil_rready = 1'b1;
    for (int s = 0; s < 4; s++) begin
      stream_on[s] = 1'b0;
      stream_next[s] = 0;
      stream_end[s] = 0;
      handshakes[s] = 0;
      pending[s] = 1'b0;
      source_valid[s] = 1'b0;
      source_data[s] = '0;
      source_fired[s] = 1'b0;
      sink_ready[s] = 1'b0;
      set_pacing(s, 0, 0, 0);
    end
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "ps16": test_ps16();
      "stalls": test_stalls();
      "tables": test_tables();
      "errors": test_errors();
      "resets": test_resets();
      "control": test_control();
      "wide": test_wide();
      "offsets": test_offsets();
      "snapshot_clear": test_snapshot_clear();
      "soft_reset_hold": test_soft_reset_hold();
      "axil_withdrawn": test_axil_withdrawn();
      "axil_reset_tags": test_axil_reset_tags();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    aclk_rises = 0;
    watchdog_limit = 400000;
    hold_power_on();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("case=%s", case_override)) begin
      case_override = "";
    end
    full_readback = $test$plusargs("full_readback");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d", test_name, seed));

    // hold both resets for 16 cycles from time zero
    repeat (16) @(negedge clk);
    power_on();

    // Run each test of the list, with a power-on between two tests
    test_list = test_name;
    first_test = 1'b1;
    while (test_list.len() > 0) begin
      comma = 0;
      while (comma < test_list.len() && test_list[comma] != ",") begin
        comma++;
      end
      test_part = test_list.substr(0, comma - 1);
      if (comma < test_list.len()) begin
        test_list = test_list.substr(comma + 1, test_list.len() - 1);
      end else begin
        test_list = "";
      end
      if (!first_test) begin
        note($sformatf("power-on before test %s", test_part));
        @(negedge clk);
        hold_power_on();
        repeat (16) @(negedge clk);
        power_on();
      end
      first_test = 1'b0;
      run_test(test_part);
    end
    finish_bench();
  end

endmodule
