// Control unit testbench

`timescale 1ps/1ps

module control_tb;

  localparam int LANES = dm_pkg::LANES;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks, resets and test pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  always #355 clk = ~clk;

  // Control wiring
  logic              rst;
  logic              por;
  logic              axil_clk;
  logic              axil_aclk;
  logic              axil_rst;
  logic              axil_quiet;
  logic              axil_core_rst;
  logic              axil_high;

  logic              axil_awvalid = 1'b0;
  logic              axil_awready;
  logic [15:0]       axil_awaddr = '0;
  logic              axil_wvalid = 1'b0;
  logic              axil_wready;
  logic [31:0]       axil_wdata = '0;
  logic [3:0]        axil_wstrb = '0;
  logic              axil_bvalid;
  logic              axil_bready = 1'b0;
  logic [1:0]        axil_bresp;
  logic              axil_arvalid = 1'b0;
  logic              axil_arready;
  logic [15:0]       axil_araddr = '0;
  logic              axil_rvalid;
  logic              axil_rready = 1'b0;
  logic [31:0]       axil_rdata;
  logic [1:0]        axil_rresp;

  logic              req_valid;
  logic              req_write;
  logic [15:0]       req_addr;
  logic [31:0]       req_wdata;
  logic [1:0]        req_tag;
  logic [1:0]        rsp_tag;
  logic [31:0]       rsp_data;
  logic              rsp_error;

  logic [LANES-1:0]  lane_tx_busy = '0;
  logic [LANES-1:0]  lane_rx_busy = '0;
  logic              path_busy = 1'b0;
  logic [6:0]        tx_residue = 7'd0;
  logic [6:0]        rx_residue = 7'd0;
  logic [191:0]      tx_hist_snapshot;
  logic [191:0]      rx_count_snapshot;

  logic              run;
  logic              flush;
  logic              rx_flush;
  logic              count_snapshot;
  logic              count_clear;
  logic [6:0]        fmt_payload_bits;
  logic [3:0]        fmt_top_width;
  logic [39:0]       fmt_mid_base;
  logic [15:0]       fmt_mid_width;
  logic [27:0]       fmt_mid_span;
  logic [39:0]       fmt_bot_base;
  logic [15:0]       fmt_bot_width;

  logic [3:0]        lane_sel;
  logic              table_req;
  logic              table_write;
  logic [1:0]        table_target;
  logic [7:0]        table_index;
  logic              table_high;
  logic [31:0]       table_wdata;
  logic              table_done;
  logic [31:0]       table_rdata;

  logic              ld_fwd_we;
  logic              ld_fwd_re;
  logic              ld_inv_we;
  logic              ld_inv_re;
  logic [7:0]        ld_addr;
  logic [63:0]       ld_wdata;
  logic [LANES-1:0]  ld_rvalid;
  logic [64*LANES-1:0] ld_rdata;

  logic              top_fwd_ld_we;
  logic              top_fwd_ld_re;
  logic [7:0]        top_fwd_ld_addr;
  logic [7:0]        top_fwd_ld_wdata;
  logic [7:0]        top_fwd_ld_rdata;
  logic              top_inv_ld_we;
  logic              top_inv_ld_re;
  logic [7:0]        top_inv_ld_addr;
  logic [8:0]        top_inv_ld_wdata;
  logic [8:0]        top_inv_ld_rdata;

  // Units under test
  dm_clock_reset u_clock_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .test_mode     (test_mode),
    .rst           (rst),
    .por           (por),
    .axil_clk      (axil_clk),
    .axil_aclk     (axil_aclk),
    .axil_rst      (axil_rst),
    .axil_quiet    (axil_quiet),
    .axil_core_rst (axil_core_rst),
    .axil_high     (axil_high)
  );

  dm_axil_slave u_axil_slave (
    .axil_clk     (axil_clk),
    .axil_rst     (axil_rst),
    .axil_quiet   (axil_quiet),
    .core_rst     (axil_core_rst),
    .test_en      (scan_en),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_awprot  (3'b000),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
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
    .axil_rresp   (axil_rresp),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_wdata    (req_wdata),
    .req_tag      (req_tag),
    .rsp_tag      (rsp_tag),
    .rsp_data     (rsp_data),
    .rsp_error    (rsp_error)
  );

  dm_regs #(.LANES(LANES)) u_regs (
    .clk               (clk),
    .rst               (rst),
    .por               (por),
    .test_en           (scan_en),
    .axil_high         (axil_high),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_tag           (req_tag),
    .rsp_tag           (rsp_tag),
    .rsp_data          (rsp_data),
    .rsp_error         (rsp_error),
    .lane_tx_busy      (lane_tx_busy),
    .lane_rx_busy      (lane_rx_busy),
    .path_busy         (path_busy),
    .tx_residue        (tx_residue),
    .rx_residue        (rx_residue),
    .tx_hist_snapshot  (tx_hist_snapshot),
    .rx_count_snapshot (rx_count_snapshot),
    .run               (run),
    .flush             (flush),
    .rx_flush          (rx_flush),
    .count_snapshot    (count_snapshot),
    .count_clear       (count_clear),
    .fmt_payload_bits  (fmt_payload_bits),
    .fmt_top_width     (fmt_top_width),
    .fmt_mid_base      (fmt_mid_base),
    .fmt_mid_width     (fmt_mid_width),
    .fmt_mid_span      (fmt_mid_span),
    .fmt_bot_base      (fmt_bot_base),
    .fmt_bot_width     (fmt_bot_width),
    .lane_sel          (lane_sel),
    .table_req         (table_req),
    .table_write       (table_write),
    .table_target      (table_target),
    .table_index       (table_index),
    .table_high        (table_high),
    .table_wdata       (table_wdata),
    .table_done        (table_done),
    .table_rdata       (table_rdata)
  );

  dm_table_loader #(.LANES(LANES)) u_loader (
    .clk              (clk),
    .rst              (rst),
    .test_en          (scan_en),
    .lane_sel         (lane_sel),
    .table_req        (table_req),
    .table_write      (table_write),
    .table_target     (table_target),
    .table_index      (table_index),
    .table_high       (table_high),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_rdata      (table_rdata),
    .ld_fwd_we        (ld_fwd_we),
    .ld_fwd_re        (ld_fwd_re),
    .ld_inv_we        (ld_inv_we),
    .ld_inv_re        (ld_inv_re),
    .ld_addr          (ld_addr),
    .ld_wdata         (ld_wdata),
    .ld_rvalid        (ld_rvalid),
    .ld_rdata         (ld_rdata),
    .top_fwd_ld_we    (top_fwd_ld_we),
    .top_fwd_ld_re    (top_fwd_ld_re),
    .top_fwd_ld_addr  (top_fwd_ld_addr),
    .top_fwd_ld_wdata (top_fwd_ld_wdata),
    .top_fwd_ld_rdata (top_fwd_ld_rdata),
    .top_inv_ld_we    (top_inv_ld_we),
    .top_inv_ld_re    (top_inv_ld_re),
    .top_inv_ld_addr  (top_inv_ld_addr),
    .top_inv_ld_wdata (top_inv_ld_wdata),
    .top_inv_ld_rdata (top_inv_ld_rdata)
  );

  // Stub lanes: entry register, table memories, read return after a delay
  int          lane_read_delay = 3;
  logic [31:0] fwd_mem [LANES][256];
  logic [63:0] inv_mem [LANES][256];
  logic        lane_fwd_we_q [LANES];
  logic        lane_fwd_re_q [LANES];
  logic        lane_inv_we_q [LANES];
  logic        lane_inv_re_q [LANES];
  logic [7:0]  lane_addr_q [LANES];
  logic [63:0] lane_wdata_q [LANES];
  int          lane_countdown [LANES];
  logic [63:0] lane_pending [LANES];

  always @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_fwd_we_q[l] <= ld_fwd_we;
      lane_fwd_re_q[l] <= ld_fwd_re;
      lane_inv_we_q[l] <= ld_inv_we;
      lane_inv_re_q[l] <= ld_inv_re;
      lane_addr_q[l] <= ld_addr;
      lane_wdata_q[l] <= ld_wdata;
      ld_rvalid[l] <= 1'b0;
      if (lane_fwd_we_q[l]) begin
        fwd_mem[l][lane_addr_q[l]] <= lane_wdata_q[l][31:0];
      end
      if (lane_inv_we_q[l]) begin
        inv_mem[l][lane_addr_q[l]] <= lane_wdata_q[l];
      end
      if (rst) begin
        lane_countdown[l] <= 0;
      end else if (lane_fwd_re_q[l] || lane_inv_re_q[l]) begin
        lane_countdown[l] <= lane_read_delay;
        lane_pending[l] <= lane_fwd_re_q[l] ? {32'hdead_beef, fwd_mem[l][lane_addr_q[l]]} : inv_mem[l][lane_addr_q[l]];
      end else if (lane_countdown[l] > 0) begin
        lane_countdown[l] <= lane_countdown[l] - 1;
        if (lane_countdown[l] == 1) begin
          ld_rvalid[l] <= 1'b1;
          ld_rdata[64*l +: 64] <= lane_pending[l];
        end
      end
    end
  end

  // Stub top tables: entry two cycles after ld_re
  logic [7:0] top_fwd_mem [256];
  logic [8:0] top_inv_mem [256];
  logic [7:0] top_fwd_addr_q;
  logic [7:0] top_inv_addr_q;

  always @(posedge clk) begin
    if (top_fwd_ld_we) begin
      top_fwd_mem[top_fwd_ld_addr] <= top_fwd_ld_wdata;
    end
    if (top_inv_ld_we) begin
      top_inv_mem[top_inv_ld_addr] <= top_inv_ld_wdata;
    end
    top_fwd_addr_q <= top_fwd_ld_addr;
    top_inv_addr_q <= top_inv_ld_addr;
    top_fwd_ld_rdata <= top_fwd_mem[top_fwd_addr_q];
    top_inv_ld_rdata <= top_inv_mem[top_inv_addr_q];
  end

  // Stub counters with snapshot and clear
  logic [47:0] live_count [8];
  logic [47:0] snap_count [8];
  int          snapshot_pulses = 0;
  int          clear_pulses = 0;
  int          rx_flush_pulses = 0;
  int          last_snapshot_cycle = -10;
  int          clear_after_snapshot = -1;
  int          core_cycle = 0;
  bit          monitors_on = 1'b0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    for (int n = 0; n < 8; n++) begin
      if (rst) begin
        live_count[n] <= '0;
        snap_count[n] <= '0;
      end else begin
        if (count_clear) begin
          live_count[n] <= '0;
        end else begin
          live_count[n] <= live_count[n] + 48'(n + 1);
        end
        if (count_snapshot) begin
          snap_count[n] <= live_count[n];
        end
      end
    end
    if (monitors_on && !rst && count_snapshot) begin
      snapshot_pulses <= snapshot_pulses + 1;
      last_snapshot_cycle <= core_cycle;
    end
    if (monitors_on && !rst && count_clear) begin
      clear_pulses <= clear_pulses + 1;
      clear_after_snapshot <= count_snapshot ? 0 : core_cycle - last_snapshot_cycle;
    end
    if (monitors_on && !rst && rx_flush) begin
      rx_flush_pulses <= rx_flush_pulses + 1;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_snapshot
    assign tx_hist_snapshot[48*n +: 48] = snap_count[n];
    assign rx_count_snapshot[48*n +: 48] = snap_count[n + 4];
  end

  // Check helpers
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("[control_tb] FAIL at %0t ps: %s", $time, message);
    end
  endtask

  // Watch the readys during a core reset
  // A core reset seen at both core edges of an AXI cycle must leave every
  // ready low at the AXI edge that ends it.
  logic rst_prev_edge = 1'b0;
  logic rst_two_edges = 1'b0;
  int   ready_in_core_reset = 0;

  always @(posedge clk) begin
    rst_prev_edge <= rst;
    rst_two_edges <= rst && rst_prev_edge;
  end

  always @(posedge axil_aclk) begin
    if (rst_two_edges && (axil_awready || axil_wready || axil_arready)) begin
      ready_in_core_reset <= ready_in_core_reset + 1;
    end
  end

  // Count AXI clock edges
  int aclk_edges = 0;

  always @(posedge axil_aclk) begin
    aclk_edges <= aclk_edges + 1;
  end

  // Record the order of accepted transfers
  string accept_order = "";

  always @(posedge axil_aclk) begin
    if (axil_awvalid && axil_awready && axil_wvalid && axil_wready) begin
      accept_order = {accept_order, "W"};
    end
    if (axil_arvalid && axil_arready) begin
      accept_order = {accept_order, "R"};
    end
  end

  // AXI master
  bit abort_transfers = 1'b0;

  task automatic master_idle();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
  endtask

  task automatic axi_write_raw(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                               output logic [1:0] resp, output bit done);
    done = 1'b0;
    resp = 2'bxx;
    axil_awvalid = 1'b1;
    axil_awaddr = addr;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = strb;
    axil_bready = 1'b1;
    forever begin
      @(negedge axil_aclk);
      if (abort_transfers) begin
        return;
      end
      if (axil_awready && axil_wready) begin
        break;
      end
    end
    @(posedge axil_aclk);
    #1;
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    forever begin
      @(negedge axil_aclk);
      if (abort_transfers) begin
        return;
      end
      if (axil_bvalid) begin
        break;
      end
    end
    resp = axil_bresp;
    @(posedge axil_aclk);
    #1;
    axil_bready = 1'b0;
    done = 1'b1;
  endtask

  task automatic axi_read_raw(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                              output bit done);
    done = 1'b0;
    resp = 2'bxx;
    data = 'x;
    axil_arvalid = 1'b1;
    axil_araddr = addr;
    axil_rready = 1'b1;
    forever begin
      @(negedge axil_aclk);
      if (abort_transfers) begin
        return;
      end
      if (axil_arready) begin
        break;
      end
    end
    @(posedge axil_aclk);
    #1;
    axil_arvalid = 1'b0;
    forever begin
      @(negedge axil_aclk);
      if (abort_transfers) begin
        return;
      end
      if (axil_rvalid) begin
        break;
      end
    end
    resp = axil_rresp;
    data = axil_rdata;
    @(posedge axil_aclk);
    #1;
    axil_rready = 1'b0;
    done = 1'b1;
  endtask

  task automatic write_check(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] resp;
    bit done;
    axi_write_raw(addr, data, 4'b1111, resp, done);
    check(done && resp == expected,
          $sformatf("write 0x%04h = 0x%08h: resp %b, expected %b", addr, data, resp, expected));
  endtask

  task automatic read_check(input logic [15:0] addr, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] resp;
    bit done;
    axi_read_raw(addr, data, resp, done);
    check(done && resp == expected && (expected != OKAY || data == expected_data),
          $sformatf("read 0x%04h: 0x%08h resp %b, expected 0x%08h resp %b", addr, data, resp, expected_data, expected));
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit done;
    axi_read_raw(addr, data, resp, done);
    check(done && resp == OKAY, $sformatf("read 0x%04h failed", addr));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < 50; attempt++) begin
      read_value(16'h000C, status);
      if (status[0]) begin
        return;
      end
    end
    check(1'b0, "STATUS.idle never rose");
  endtask

  // Power-on from a random state
  task automatic power_on();
    int edges_start;
    int edges_in_reset;
    int stretch_edges;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    master_idle();
    wait_core(4);
    edges_start = aclk_edges;
    wait_core(10);
    edges_in_reset = aclk_edges - edges_start;
    check(edges_in_reset == 0, $sformatf("axil_aclk made %0d edges while both resets were asserted", edges_in_reset));
    @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    stretch_edges = 0;
    while (axil_rst !== 1'b0 && stretch_edges < 40) begin
      @(posedge axil_aclk);
      if (axil_rst === 1'b1) begin
        stretch_edges++;
      end
    end
    check(stretch_edges >= 4, $sformatf("slave left power-on reset after %0d AXI edges", stretch_edges));
    check(u_axil_slave.req_tag == 2'd0 && u_regs.rsp_tag == 2'd0,
          $sformatf("request tag %0d and response tag %0d after power-on", u_axil_slave.req_tag, u_regs.rsp_tag));
    $display("[control_tb] power-on: slave held in reset for %0d AXI edges after release", stretch_edges);
  endtask

  // Stimulus
  logic [31:0] value;
  logic [31:0] count_before;
  logic [1:0]  resp;
  bit          done;
  bit          done_write;
  bit          done_read;
  logic [1:0]  resp_write;
  logic [1:0]  resp_read;
  logic [31:0] data_read;
  int          flush_cycles;
  int          edges_before;
  int          snapshot_before;
  int          clear_before;

  initial begin
    $display("[control_tb] start, LANES = %0d", LANES);

    // Power-on with both resets released together, transfer in the first cycle
    power_on();
    monitors_on = 1'b1;
    read_check(16'h0000, 32'h444D_0001, OKAY);
    $display("[control_tb] power-on: first read after release answered");

    // Register defaults
    $display("[control_tb] register defaults");
    read_check(16'h0004, LANES, OKAY);
    read_check(16'h0008, 32'd0, OKAY);
    read_check(16'h0010, 32'd0, OKAY);
    read_check(16'h0014, 32'd0, OKAY);
    read_check(16'h0020, 32'd112, OKAY);
    read_check(16'h0024, 32'd0, OKAY);
    for (int c = 0; c < 4; c++) begin
      read_check(16'h0030 + 16'(4 * c), 32'd0, OKAY);
      read_check(16'h0040 + 16'(4 * c), 32'd0, OKAY);
    end
    wait_idle();
    tx_residue = 7'd97;
    rx_residue = 7'd5;
    wait_core(4);
    read_check(16'h000C, {9'd0, 7'd5, 1'b0, 7'd97, 6'd0, 1'b0, 1'b1}, OKAY);

    // Format registers
    $display("[control_tb] format registers");
    write_check(16'h0020, 32'hFFFF_FF00 | 32'd43, OKAY);
    read_check(16'h0020, 32'd43, OKAY);
    write_check(16'h0024, 32'd8, OKAY);
    write_check(16'h0030, {1'b0, 7'd112, 4'd0, 4'd8, 6'd0, 10'd1023}, OKAY);
    write_check(16'h003C, {1'b0, 7'd21, 4'd0, 4'd5, 6'd0, 10'd300}, OKAY);
    write_check(16'h0044, {12'd0, 4'd7, 6'd0, 10'd512}, OKAY);
    write_check(16'h0014, 32'd11, OKAY);
    read_check(16'h0024, 32'd8, OKAY);
    read_check(16'h0030, {1'b0, 7'd112, 4'd0, 4'd8, 6'd0, 10'd1023}, OKAY);
    read_check(16'h003C, {1'b0, 7'd21, 4'd0, 4'd5, 6'd0, 10'd300}, OKAY);
    read_check(16'h0044, {12'd0, 4'd7, 6'd0, 10'd512}, OKAY);
    read_check(16'h0014, 32'd11, OKAY);
    check(fmt_payload_bits == 7'd43 && fmt_top_width == 4'd8, "format bundle payload or top width");
    check(fmt_mid_base[9:0] == 10'd1023 && fmt_mid_width[3:0] == 4'd8 && fmt_mid_span[6:0] == 7'd112, "format bundle middle class 0");
    check(fmt_mid_base[39:30] == 10'd300 && fmt_mid_width[15:12] == 4'd5 && fmt_mid_span[27:21] == 7'd21, "format bundle middle class 3");
    check(fmt_bot_base[19:10] == 10'd512 && fmt_bot_width[7:4] == 4'd7, "format bundle bottom class 1");
    check(lane_sel == 4'd11, "lane_sel output");
    write_check(16'h0020, 32'd112, OKAY);

    // SLVERR cases
    $display("[control_tb] error cases");
    read_check(16'h0018, 32'd0, SLVERR);
    read_check(16'h0050, 32'd0, SLVERR);
    read_check(16'h0140, 32'd0, SLVERR);
    read_check(16'h0FFC, 32'd0, SLVERR);
    read_check(16'h1800, 32'd0, SLVERR);
    read_check(16'h2400, 32'd0, SLVERR);
    read_check(16'h4800, 32'd0, SLVERR);
    read_check(16'hFFFC, 32'd0, SLVERR);
    read_check(16'h0002, 32'd0, SLVERR);
    write_check(16'h002C, 32'd1, SLVERR);
    write_check(16'h8000, 32'd1, SLVERR);
    write_check(16'h0021, 32'd50, SLVERR);
    axi_write_raw(16'h0020, 32'd50, 4'b0111, resp, done);
    check(done && resp == SLVERR, "write with partial strobe");
    write_check(16'h0000, 32'd1, SLVERR);
    write_check(16'h0004, 32'd1, SLVERR);
    write_check(16'h000C, 32'd1, SLVERR);
    write_check(16'h0100, 32'd1, SLVERR);
    write_check(16'h013C, 32'd1, SLVERR);
    write_check(16'h0020, 32'd42, SLVERR);
    write_check(16'h0020, 32'd113, SLVERR);
    write_check(16'h0020, 32'd0, SLVERR);
    write_check(16'h0024, 32'd9, SLVERR);
    write_check(16'h0034, {1'b0, 7'd10, 4'd0, 4'd9, 6'd0, 10'd0}, SLVERR);
    write_check(16'h0034, {1'b0, 7'd113, 4'd0, 4'd1, 6'd0, 10'd0}, SLVERR);
    write_check(16'h0048, {12'd0, 4'd9, 6'd0, 10'd0}, SLVERR);
    write_check(16'h0014, LANES, SLVERR);
    write_check(16'h0014, 32'd15, SLVERR);
    write_check(16'h0010, 32'h3, SLVERR);
    read_check(16'h0020, 32'd112, OKAY);
    read_check(16'h0024, 32'd8, OKAY);
    read_check(16'h0034, 32'd0, OKAY);
    read_check(16'h0048, 32'd0, OKAY);
    read_check(16'h0014, 32'd11, OKAY);
    check(rx_flush_pulses == 0 && flush == 1'b0, "refused CMD had an effect");

    // Locked while run = 1
    $display("[control_tb] accesses refused while run = 1");
    write_check(16'h0008, 32'h1, OKAY);
    read_check(16'h0008, 32'h1, OKAY);
    check(run == 1'b1, "run output");
    write_check(16'h0020, 32'd64, SLVERR);
    write_check(16'h0024, 32'd1, SLVERR);
    write_check(16'h0040, 32'd1, SLVERR);
    write_check(16'h2000, 32'd1, SLVERR);
    read_check(16'h2000, 32'd0, SLVERR);
    read_check(16'h1000, 32'd0, SLVERR);
    write_check(16'h4004, 32'd1, SLVERR);
    write_check(16'h0010, 32'h2, SLVERR);
    write_check(16'h0014, 32'd3, OKAY);
    read_check(16'h0020, 32'd112, OKAY);
    read_check(16'h000C, {9'd0, 7'd5, 1'b0, 7'd97, 6'd0, 1'b1, 1'b0}, OKAY);
    write_check(16'h0008, 32'h0, OKAY);

    // Locked while busy
    $display("[control_tb] accesses refused while not idle");
    path_busy = 1'b1;
    wait_core(4);
    read_check(16'h000C, {9'd0, 7'd5, 1'b0, 7'd97, 6'd0, 1'b0, 1'b0}, OKAY);
    write_check(16'h1000, 32'd1, SLVERR);
    write_check(16'h0020, 32'd64, SLVERR);
    path_busy = 1'b0;
    lane_rx_busy[LANES-1] = 1'b1;
    wait_core(4);
    read_check(16'h4000, 32'd0, SLVERR);
    lane_rx_busy = '0;
    wait_idle();
    write_check(16'h0020, 32'd64, OKAY);
    read_check(16'h0020, 32'd64, OKAY);

    // Tables
    $display("[control_tb] table writes and reads");
    write_check(16'h0014, 32'd0, OKAY);
    write_check(16'h1000 + 16'(4 * 3), 32'hFFFF_FFA5, OKAY);
    write_check(16'h1000 + 16'(4 * 255), 32'h0000_003C, OKAY);
    write_check(16'h1400 + 16'(4 * 200), 32'hFFFF_F1FF, OKAY);
    write_check(16'h1400 + 16'(4 * 0), 32'h0000_0123, OKAY);
    read_check(16'h1000 + 16'(4 * 3), 32'h0000_00A5, OKAY);
    read_check(16'h1000 + 16'(4 * 255), 32'h0000_003C, OKAY);
    read_check(16'h1400 + 16'(4 * 200), 32'h0000_01FF, OKAY);
    read_check(16'h1400 + 16'(4 * 0), 32'h0000_0123, OKAY);
    write_check(16'h2000 + 16'(4 * 5), 32'h1234_5678, OKAY);
    write_check(16'h2000 + 16'(4 * 255), 32'h8765_4321, OKAY);
    begin
      bit all_lanes = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        all_lanes &= fwd_mem[l][5] == 32'h1234_5678 && fwd_mem[l][255] == 32'h8765_4321;
      end
      check(all_lanes, "forward SRAM write did not reach every lane");
    end
    inv_mem[4][9] = 64'h0;
    write_check(16'h4000 + 16'(8 * 9), 32'hAAAA_0001, OKAY);
    check(inv_mem[4][9] == 64'h0, "inverse low half written before the high half");
    write_check(16'h4004 + 16'(8 * 9), 32'hBBBB_0002, OKAY);
    begin
      bit all_lanes = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        all_lanes &= inv_mem[l][9] == 64'hBBBB_0002_AAAA_0001;
      end
      check(all_lanes, "inverse SRAM word did not reach every lane");
    end
    read_check(16'h2000 + 16'(4 * 5), 32'h1234_5678, OKAY);
    read_check(16'h4000 + 16'(8 * 9), 32'hAAAA_0001, OKAY);
    read_check(16'h4004 + 16'(8 * 9), 32'hBBBB_0002, OKAY);
    fwd_mem[7][5] = 32'h0707_0707;
    inv_mem[LANES-1][9] = 64'h1111_2222_3333_4444;
    write_check(16'h0014, 32'd7, OKAY);
    read_check(16'h2000 + 16'(4 * 5), 32'h0707_0707, OKAY);
    write_check(16'h0014, LANES - 1, OKAY);
    read_check(16'h4000 + 16'(8 * 9), 32'h3333_4444, OKAY);
    read_check(16'h4004 + 16'(8 * 9), 32'h1111_2222, OKAY);
    lane_read_delay = 12;
    read_check(16'h2000 + 16'(4 * 255), 32'h8765_4321, OKAY);
    lane_read_delay = 3;

    // Commands
    $display("[control_tb] commands");
    wait_core(20);
    snapshot_before = snapshot_pulses;
    clear_before = clear_pulses;
    write_check(16'h0010, 32'h4, OKAY);
    read_value(16'h0100 + 16'(8 * 2), value);
    check(value != 32'd0 && value == snap_count[2][31:0], "COUNT_LO[2] after SNAPSHOT");
    read_check(16'h0104 + 16'(8 * 2), {16'd0, snap_count[2][47:32]}, OKAY);
    read_check(16'h0100 + 16'(8 * 7), snap_count[7][31:0], OKAY);
    count_before = snap_count[7][31:0];
    write_check(16'h0010, 32'hC, OKAY);
    check(snapshot_pulses == snapshot_before + 2 && clear_pulses == clear_before + 1, "snapshot or clear pulse count");
    check(clear_after_snapshot == 0, $sformatf("clear came %0d cycles after the snapshot", clear_after_snapshot));
    read_value(16'h0100 + 16'(8 * 7), value);
    check(value > count_before, "snapshot with clear lost the count before the clear");
    write_check(16'h0010, 32'h4, OKAY);
    read_value(16'h0100 + 16'(8 * 7), value);
    check(value < count_before, "CLEAR did not zero the counters");
    write_check(16'h0010, 32'h2, OKAY);
    wait_core(4);
    check(rx_flush_pulses == 1, $sformatf("FLUSH gave %0d rx_flush pulses", rx_flush_pulses));
    write_check(16'h0008, 32'h1, OKAY);
    fork
      write_check(16'h0010, 32'h1, OKAY);
      begin
        flush_cycles = 0;
        repeat (80) begin
          @(posedge clk);
          if (flush) begin
            flush_cycles++;
          end
        end
      end
    join
    check(flush_cycles >= 3, $sformatf("soft reset held flush for %0d cycles", flush_cycles));
    read_check(16'h0008, 32'h1, OKAY);
    read_check(16'h0020, 32'd64, OKAY);
    read_check(16'h0010, 32'd0, OKAY);
    write_check(16'h0008, 32'h0, OKAY);

    // Write and read waiting together alternate, write first after reset
    $display("[control_tb] write and read priority");
    axil_rst_n = 1'b0;
    wait_core(10);
    axil_rst_n = 1'b1;
    wait (axil_rst === 1'b0);
    accept_order = "";
    fork
      for (int i = 0; i < 3; i++) begin
        axi_write_raw(16'h0014, 32'(i), 4'b1111, resp_write, done_write);
      end
      for (int i = 0; i < 3; i++) begin
        axi_read_raw(16'h0000, data_read, resp_read, done_read);
      end
    join
    check(accept_order == "WRWRWR", $sformatf("accept order %s", accept_order));

    // Core reset alone with a table read in flight, then a read waiting through the reset
    $display("[control_tb] core reset with a transfer in flight");
    wait_idle();
    write_check(16'h0014, 32'd2, OKAY);
    write_check(16'h0020, 32'd100, OKAY);
    write_check(16'h0008, 32'h0, OKAY);
    lane_read_delay = 40;
    ready_in_core_reset = 0;
    fork
      begin
        axi_read_raw(16'h2000 + 16'(4 * 5), data_read, resp_read, done_read);
      end
      begin
        wait_core(16);
        rst_n = 1'b0;
        edges_before = aclk_edges;
        wait_core(12);
        check(aclk_edges - edges_before >= 5, "axil_aclk stopped during a core reset");
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    check(done_read && resp_read == SLVERR, $sformatf("read in flight at core reset: resp %b", resp_read));
    lane_read_delay = 3;
    rst_n = 1'b0;
    wait_core(10);
    fork
      read_check(16'h0020, 32'd100, OKAY);
      begin
        wait_core(1);
        rst_n = 1'b1;
      end
    join
    check(ready_in_core_reset == 0, $sformatf("%0d readys high during a core reset", ready_in_core_reset));
    read_check(16'h0014, 32'd2, OKAY);
    read_check(16'h0008, 32'd0, OKAY);
    rst_n = 1'b0;
    wait_core(10);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge axil_aclk);
    #1;
    write_check(16'h0024, 32'd3, OKAY);
    read_check(16'h0024, 32'd3, OKAY);

    // AXI reset alone with a table read in flight, stale response dropped
    $display("[control_tb] AXI reset with a transfer in flight");
    wait_idle();
    write_check(16'h1000 + 16'(4 * 7), 32'h0000_0077, OKAY);
    lane_read_delay = 60;
    fork
      axi_read_raw(16'h2000 + 16'(4 * 5), data_read, resp_read, done_read);
      begin
        wait_core(20);
        abort_transfers = 1'b1;
        axil_rst_n = 1'b0;
        wait_core(2);
        master_idle();
      end
    join
    check(!done_read, "read in flight completed through an AXI reset");
    wait_core(8);
    check(!axil_bvalid && !axil_rvalid && !axil_awready && !axil_wready && !axil_arready, "slave outputs during AXI reset");
    abort_transfers = 1'b0;
    axil_rst_n = 1'b1;
    edges_before = aclk_edges;
    fork
      read_check(16'h1000 + 16'(4 * 7), 32'h0000_0077, OKAY);
      begin
        wait (axil_arready === 1'b1);
        check(aclk_edges - edges_before >= 5, $sformatf("slave answered %0d AXI edges after axil_rst_n rose", aclk_edges - edges_before));
      end
    join
    read_check(16'h0000, 32'h444D_0001, OKAY);
    lane_read_delay = 3;

    // AXI reset alone leaves the core running
    $display("[control_tb] AXI reset leaves the core domain running");
    write_check(16'h0008, 32'h1, OKAY);
    axil_rst_n = 1'b0;
    wait_core(12);
    check(run == 1'b1 && rst == 1'b0 && flush == 1'b0, "AXI reset disturbed the core domain");
    axil_rst_n = 1'b1;
    @(posedge axil_aclk);
    #1;
    read_check(16'h0008, 32'h1, OKAY);
    write_check(16'h0008, 32'h0, OKAY);

    // Second power-on in mid-operation
    $display("[control_tb] power-on again");
    power_on();
    read_check(16'h0020, 32'd112, OKAY);
    read_check(16'h0024, 32'd0, OKAY);
    read_check(16'h0014, 32'd0, OKAY);
    read_check(16'h0008, 32'd0, OKAY);

    // Power-on with the resets released apart
    $display("[control_tb] power-on, AXI reset released late");
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    wait_core(12);
    rst_n = 1'b1;
    wait_core(7);
    axil_rst_n = 1'b1;
    @(posedge axil_aclk);
    #1;
    read_check(16'h0000, 32'h444D_0001, OKAY);

    $display("[control_tb] %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("[control_tb] PASS");
    end else begin
      $fatal(1, "[control_tb] FAIL");
    end
    $finish;
  end

  // Time-out
  initial begin
    #20ms;
    $fatal(1, "[control_tb] FAIL: time-out");
  end

endmodule
