// AXI quiet register timing property

module quiet_multicycle (
  input logic clk,
  input logic rst_n,
  input logic axil_rst_n,
  input logic test_mode
);

  logic rst;
  logic por;
  logic axil_clk;
  logic axil_aclk;
  logic axil_rst;
  logic axil_core_rst;
  logic axil_high;
  logic axil_quiet;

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
    .axil_core_rst (axil_core_rst),
    .axil_high     (axil_high),
    .axil_quiet    (axil_quiet)
  );

  // Remember the state before each core edge
  logic started = 1'b0;
  logic quiet_before;
  logic divided_before;
  logic reset_before;

  always @(posedge clk) begin
    started        <= 1'b1;
    quiet_before   <= axil_quiet;
    divided_before <= u_clock_reset.divided;
    reset_before   <= u_clock_reset.both_asserted;
  end

  // Functional mode: the AXI clock is the divider's output
  always @* begin
    assume (!test_mode);
    assert (axil_clk == u_clock_reset.divided);
  end

  // The quiet register changes only at an edge that raises the AXI clock,
  // or while both resets hold the AXI side in reset
  always @(posedge clk) begin
    if (started && axil_quiet != quiet_before) begin
      assert (!divided_before || reset_before);
    end
    if (started && !reset_before) begin
      assert (u_clock_reset.divided == !divided_before);
    end
  end

endmodule
