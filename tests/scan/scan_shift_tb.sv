// Scan shift through every chain of the netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int Chains = 32;
  localparam int MaxLength = 2048;
  localparam int Extra = 320;
  localparam int MaxCycles = MaxLength + Extra;

  logic clk = 1'b0;
  logic [31:0] scan_in = '0;
  wire [31:0] scan_out;

  int length [Chains];
  int inverters [Chains];
  int polarity [Chains];
  bit sent [Chains][MaxCycles + 1];
  int errors [Chains];
  int first_error [Chains];
  int compared [Chains];
  int cycles;
  int longest;

  // Design in shift mode, every other input low
  arete_dm dut (
    .clk(clk),
    .rst_n(1'b0),
    .axil_rst_n(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .tx_pay_valid(1'b0),
    .tx_pay_data(128'b0),
    .tx_pay_ready(),
    .tx_amp_valid(),
    .tx_amp_ready(1'b0),
    .tx_amp_data(),
    .rx_amp_valid(1'b0),
    .rx_amp_ready(),
    .rx_amp_data(128'b0),
    .rx_pay_valid(),
    .rx_pay_ready(1'b0),
    .rx_pay_data(),
    .axil_aclk(),
    .axil_awvalid(1'b0),
    .axil_awready(),
    .axil_awaddr(16'b0),
    .axil_awprot(3'b0),
    .axil_wvalid(1'b0),
    .axil_wready(),
    .axil_wdata(32'b0),
    .axil_wstrb(4'b0),
    .axil_bvalid(),
    .axil_bready(1'b0),
    .axil_bresp(),
    .axil_arvalid(1'b0),
    .axil_arready(),
    .axil_araddr(16'b0),
    .axil_arprot(3'b0),
    .axil_rvalid(),
    .axil_rready(1'b0),
    .axil_rdata(),
    .axil_rresp()
  );

  // Shift clock at 100 MHz
  always #5 clk = ~clk;

  // Walking one over the first 64 cycles of each chain, then pseudo-random bits
  function automatic bit pattern(int chain, int cycle);
    logic [31:0] state;
    if (cycle <= 64) begin
      return cycle == 2 + chain;
    end
    state = 32'h9e3779b9 ^ (chain * 32'h85ebca6b) ^ (cycle * 32'hc2b2ae35);
    state ^= state >> 15;
    state *= 32'h2c1b3c6d;
    state ^= state >> 12;
    return state[7];
  endfunction

  initial begin
    string chains_file;
    int file;
    int chain;
    int count;
    string line;

    // Read the chain lengths and polarities traced from the layout
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("scan_shift: FAIL, no +chains=FILE");
      $finish;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("scan_shift: FAIL, cannot open %s", chains_file);
      $finish;
    end
    for (int c = 0; c < Chains; c++) begin
      length[c] = -1;
    end
    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) break;
      if (line.len() == 0 || line[0] == "#") continue;
      count = $sscanf(line, "%d", chain);
      if (count != 1 || chain < 0 || chain >= Chains) begin
        $display("scan_shift: FAIL, unparsed line in %s: %s", chains_file, line);
        $finish;
      end
      count = $sscanf(line, "%d %d %d %d", chain, length[chain], inverters[chain], polarity[chain]);
      if (count != 4 || length[chain] < 1 || length[chain] > MaxLength) begin
        $display("scan_shift: FAIL, unparsed line in %s: %s", chains_file, line);
        $finish;
      end
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < Chains; c++) begin
      if (length[c] < 0) begin
        $display("scan_shift: FAIL, chain %0d is missing from %s", c, chains_file);
        $finish;
      end
      longest = length[c] > longest ? length[c] : longest;
    end
    cycles = longest + Extra;
    $display("scan_shift: %0d chains, longest %0d flops, shifting %0d cycles", Chains, longest, cycles);

    // Shift: drive bit n before edge n, read scan_out after it
    for (int c = 0; c < Chains; c++) begin
      sent[c][1] = pattern(c, 1);
      scan_in[c] = sent[c][1];
      errors[c] = 0;
      compared[c] = 0;
      first_error[c] = 0;
    end
    for (int n = 1; n <= cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < Chains; c++) begin
        int source;
        source = n - length[c] + 1;
        if (source >= 1) begin
          compared[c]++;
          if (scan_out[c] !== (sent[c][source] ^ polarity[c][0])) begin
            if (errors[c] == 0) first_error[c] = n;
            errors[c]++;
          end
        end
        if (n < cycles) begin
          sent[c][n + 1] = pattern(c, n + 1);
          scan_in[c] = sent[c][n + 1];
        end
      end
      if (n % 256 == 0) $display("scan_shift: %0d cycles shifted", n);
    end

    // Report each chain
    count = 0;
    for (int c = 0; c < Chains; c++) begin
      if (errors[c] != 0) begin
        count++;
        $display("scan_shift: chain %0d FAIL, %0d of %0d bits wrong, first after edge %0d (length %0d)",
                 c, errors[c], compared[c], first_error[c], length[c]);
      end else begin
        $display("scan_shift: chain %0d, %0d flops, %0d bits through, %s", c, length[c], compared[c],
                 polarity[c] ? "inverted" : "not inverted");
      end
    end
    $display("FIGURE scan_chains_shifted %0d", Chains - count);
    $display("FIGURE scan_chains_failed %0d", count);
    $display("FIGURE scan_longest_chain %0d", longest);
    if (count == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL, %0d chains", count);
    end
    $finish;
  end

endmodule
