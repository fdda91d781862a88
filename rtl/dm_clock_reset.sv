// Clocks and resets

module dm_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  input  logic test_mode,
  output logic rst,
  output logic por,
  output logic axil_clk,
  output logic axil_aclk,
  output logic axil_rst,
  output logic axil_core_rst,
  output logic axil_high,
  output logic axil_quiet
);

  localparam int RELEASE_EDGES = 4;

  logic       core_sync_n;
  logic       axil_sync_n;
  logic       both_asserted;
  logic       divided;
  logic [2:0] release_count;
  logic       release_done;

  // Synchronize both resets to the core clock
  dm_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  dm_sync u_axil_sync (
    .clk (clk),
    .d   (axil_rst_n),
    .q   (axil_sync_n)
  );

  assign both_asserted = !core_sync_n && !axil_sync_n;

  // Register the core reset and power-on
  always_ff @(posedge clk) begin
    rst <= !core_sync_n;
    por <= both_asserted;
  end

  // Divide the core clock by two
  // The divider stops only at power-on, so that a reset of either domain
  // alone keeps the AXI clock running.
  always_ff @(posedge clk) begin
    if (both_asserted) begin
      divided <= 1'b0;
    end else begin
      divided <= !divided;
    end
  end

  // Mark the core cycles in which the AXI clock is high
  // Registers that cross into the AXI domain change only at the end of such a
  // cycle, halfway between two AXI edges. In RTL simulation the divided clock
  // lags the core clock by a delta, and this keeps the simulation equal to
  // the hardware.
  always_ff @(posedge clk) begin
    if (both_asserted) begin
      axil_high <= 1'b0;
    end else begin
      axil_high <= !axil_high;
    end
  end

  // Select the AXI clock
  dm_clock_mux u_clock_mux (
    .clk         (clk),
    .divided_clk (divided),
    .test_mode   (test_mode),
    .out_clk     (axil_clk)
  );

  assign axil_aclk = axil_clk;

  // Count AXI clock edges after release
  // A core edge with the divider at 0 is also a rising edge of the AXI clock.
  assign release_done = release_count == RELEASE_EDGES[2:0];

  always_ff @(posedge clk) begin
    if (!axil_sync_n) begin
      release_count <= '0;
    end else if (!release_done && !divided) begin
      release_count <= release_count + 3'd1;
    end
  end

  // Hold the AXI reset for four AXI edges
  always_ff @(posedge clk) begin
    if (divided || both_asserted) begin
      axil_rst <= !axil_sync_n || !release_done;
    end
  end

  // Keep the AXI outputs quiet until the slave has been reset
  // The AXI clock is stopped at power-on, so the slave's registers are
  // unknown until its first edges. This register changes only at core edges
  // that are also rising AXI edges, which gives its path to the AXI outputs a
  // whole AXI cycle (a multicycle path in the constraints).
  always_ff @(posedge clk) begin
    if (both_asserted) begin
      axil_quiet <= 1'b1;
    end else if (!divided) begin
      axil_quiet <= axil_rst;
    end
  end

  // Show the core reset to the slave
  // During power-on this register keeps its value 1 until the first core edge
  // between two AXI edges, so the slave sees the core reset at the first AXI
  // edge after release and clears its request tag, as the core does.
  always_ff @(posedge clk) begin
    if (divided || both_asserted) begin
      axil_core_rst <= !core_sync_n;
    end
  end

endmodule
