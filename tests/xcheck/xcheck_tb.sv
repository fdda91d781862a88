// Four-state power-on testbench

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real Period = 0.709;
  localparam int ResetCycles = 8;
  localparam int ApartCycles = 5;
  localparam int CheckCycles = 200;
  localparam logic [31:0] IdValue = 32'h444D_0001;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic tx_pay_ready;
  logic tx_amp_valid;
  logic [127:0] tx_amp_data;
  logic rx_amp_ready;
  logic rx_pay_valid;
  logic [127:0] rx_pay_data;
  logic [31:0] scan_out;
  logic axil_aclk;
  logic axil_awready;
  logic axil_wready;
  logic axil_bvalid;
  logic [1:0] axil_bresp;
  logic axil_arvalid = 1'b0;
  logic axil_arready;
  logic [15:0] axil_araddr = '0;
  logic axil_rvalid;
  logic axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  int cycle = 0;
  int released = 0;
  int unknown_cycles = 0;
  int errors = 0;
  int first_edge = 0;
  string order;

  arete_dm dut (
    .clk(clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(32'b0),
    .scan_out(scan_out),
    .tx_pay_valid(1'b0),
    .tx_pay_ready(tx_pay_ready),
    .tx_pay_data(128'b0),
    .tx_amp_valid(tx_amp_valid),
    .tx_amp_ready(1'b1),
    .tx_amp_data(tx_amp_data),
    .rx_amp_valid(1'b0),
    .rx_amp_ready(rx_amp_ready),
    .rx_amp_data(128'b0),
    .rx_pay_valid(rx_pay_valid),
    .rx_pay_ready(1'b1),
    .rx_pay_data(rx_pay_data),
    .axil_aclk(axil_aclk),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_awaddr(16'b0),
    .axil_awprot(3'b0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_wdata(32'b0),
    .axil_wstrb(4'b0),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b1),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_arprot(3'b0),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp)
  );

  always #(Period / 2) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Stop a run whose AXI clock never ticks
  initial begin
    #(Period * 1000);
    $error("xcheck: FAIL, no end after 1000 cycles, the AXI clock may not run");
    $finish;
  end

  // Check the control outputs in the middle of every core cycle after the first release
  always @(negedge clk) begin
    if (released != 0) begin
      logic [9:0] controls;
      controls = {tx_pay_ready, tx_amp_valid, rx_amp_ready, rx_pay_valid, axil_aclk,
                  axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid};
      if ($isunknown(controls)) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("xcheck: cycle %0d (%0d after release): unknown control output, tx_pay_ready %b tx_amp_valid %b rx_amp_ready %b rx_pay_valid %b axil_aclk %b awready %b wready %b bvalid %b arready %b rvalid %b",
                   cycle, cycle - released, tx_pay_ready, tx_amp_valid, rx_amp_ready, rx_pay_valid, axil_aclk,
                   axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid);
        end
      end
    end
  end

  // Note the first rising edge of the forwarded clock after the release
  always @(posedge axil_aclk) begin
    if (released != 0 && first_edge == 0) first_edge = cycle;
  end

  // Read one register on the forwarded clock
  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(posedge axil_aclk);
    #0.05;
    axil_araddr = address;
    axil_arvalid = 1'b1;
    axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axil_aclk);
      waited++;
    end while (axil_arready !== 1'b1 && waited < 64);
    #0.05;
    axil_arvalid = 1'b0;
    while (axil_rvalid !== 1'b1 && waited < 64) begin
      @(posedge axil_aclk);
      waited++;
      if (axil_rvalid === 1'b1) break;
    end
    data = axil_rdata;
    response = axil_rresp;
    if (waited >= 64) begin
      $display("xcheck: read of 0x%04h got no response", address);
      errors++;
    end
    @(posedge axil_aclk);
    #0.05;
    axil_rready = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;

    if (!$value$plusargs("release=%s", order)) order = "together";
    if (order != "together" && order != "core_first" && order != "axil_first") begin
      $display("xcheck: FAIL, unknown +release=%s", order);
      $finish;
    end
    $display("xcheck: power-on with every flop unknown, resets low for %0d cycles, released %s", ResetCycles, order);

    // Release the resets together or apart
    repeat (ResetCycles) @(posedge clk);
    #0.1;
    released = cycle;
    if (order == "together") begin
      rst_n = 1'b1;
      axil_rst_n = 1'b1;
    end else begin
      if (order == "core_first") rst_n = 1'b1;
      else axil_rst_n = 1'b1;
      repeat (ApartCycles) @(posedge clk);
      #0.1;
      rst_n = 1'b1;
      axil_rst_n = 1'b1;
    end
    $display("xcheck: resets released from cycle %0d", released);

    // Read ID once the slave is out of reset
    repeat (24) @(posedge clk);
    axil_read(16'h0000, data, response);
    $display("xcheck: ID read 0x%08h, response %0d", data, response);
    if (data !== IdValue || response !== 2'b00) begin
      $display("xcheck: ID read 0x%08h with response %b, expected 0x%08h OKAY", data, response, IdValue);
      errors++;
    end

    repeat (CheckCycles) @(posedge clk);
    $display("xcheck: first axil_aclk rising edge at cycle %0d, %0d after release", first_edge, first_edge - released);
    $display("FIGURE xcheck_checked_cycles %0d", cycle - released);
    $display("FIGURE xcheck_unknown_cycles %0d", unknown_cycles);
    if (unknown_cycles == 0 && errors == 0) begin
      $display("PASS xcheck %s", order);
    end else begin
      $error("xcheck: FAIL %s, %0d cycles with an unknown control output, %0d other errors", order, unknown_cycles, errors);
    end
    $finish;
  end

endmodule
