// AXI4-Lite slave

module dm_axil_slave (
  input  logic        axil_clk,
  input  logic        axil_rst,
  input  logic        axil_quiet,
  input  logic        core_rst,
  input  logic        test_en,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [15:0] axil_awaddr,
  input  logic [2:0]  axil_awprot,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [15:0] axil_araddr,
  input  logic [2:0]  axil_arprot,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [1:0]  req_tag,
  input  logic [1:0]  rsp_tag,
  input  logic [31:0] rsp_data,
  input  logic        rsp_error
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    REQUEST,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        write_waiting;
  logic        read_waiting;
  logic        write_error;
  logic        read_error;
  logic        response_arrived;
  logic        next_error;
  logic        last_was_read;
  logic        response_error;
  logic        write_taken;
  logic        read_taken;
  logic        load_request;
  logic        load_read_data;
  logic        request_clk;
  logic        read_data_clk;

  // Ignore the protection bits
  logic        unused_prot;
  assign unused_prot = ^{axil_awprot, axil_arprot};

  // Decode the waiting transfers
  assign write_waiting = axil_awvalid && axil_wvalid;
  assign read_waiting = axil_arvalid;
  assign write_error = axil_wstrb != 4'b1111 || axil_awaddr[1:0] != 2'b00;
  assign read_error = axil_araddr[1:0] != 2'b00;
  assign response_arrived = rsp_tag == req_tag;

  // Take a transfer only where valid and ready are both high. An AXI reset
  // can withdraw an offer between the edge that raised ready and this one.
  assign write_taken = state == WRITE_ACCEPT && write_waiting;
  assign read_taken = state == READ_ACCEPT && read_waiting;

  // Choose the next state
  always_comb begin
    next_state = state;
    next_error = response_error;
    case (state)
      IDLE: begin
        if (core_rst) begin
          next_state = IDLE;
        end else if (write_waiting && (!read_waiting || last_was_read)) begin
          next_state = WRITE_ACCEPT;
        end else if (read_waiting) begin
          next_state = READ_ACCEPT;
        end
      end
      WRITE_ACCEPT: begin
        if (!write_waiting) begin
          next_state = IDLE;
        end else if (core_rst || write_error) begin
          next_state = WRITE_RESPONSE;
          next_error = 1'b1;
        end else begin
          next_state = REQUEST;
        end
      end
      READ_ACCEPT: begin
        if (!read_waiting) begin
          next_state = IDLE;
        end else if (core_rst || read_error) begin
          next_state = READ_RESPONSE;
          next_error = 1'b1;
        end else begin
          next_state = REQUEST;
        end
      end
      REQUEST: begin
        if (core_rst || response_arrived) begin
          next_state = req_write ? WRITE_RESPONSE : READ_RESPONSE;
          next_error = core_rst || rsp_error;
        end
      end
      WRITE_RESPONSE: begin
        if (axil_bready) begin
          next_state = IDLE;
        end
      end
      READ_RESPONSE: begin
        if (axil_rready) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  logic awready_held;
  logic wready_held;
  logic arready_held;
  logic bvalid_held;
  logic rvalid_held;

  // Register the state and the handshake outputs
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      state <= IDLE;
      awready_held <= 1'b0;
      wready_held <= 1'b0;
      arready_held <= 1'b0;
      bvalid_held <= 1'b0;
      rvalid_held <= 1'b0;
      req_valid <= 1'b0;
      response_error <= 1'b0;
    end else begin
      state <= next_state;
      awready_held <= next_state == WRITE_ACCEPT;
      wready_held <= next_state == WRITE_ACCEPT;
      arready_held <= next_state == READ_ACCEPT;
      bvalid_held <= next_state == WRITE_RESPONSE;
      rvalid_held <= next_state == READ_RESPONSE;
      req_valid <= next_state == REQUEST;
      response_error <= next_error;
    end
  end

  // Hold the handshake outputs low until the slave has been reset
  assign axil_awready = awready_held & ~axil_quiet;
  assign axil_wready = wready_held & ~axil_quiet;
  assign axil_arready = arready_held & ~axil_quiet;
  assign axil_bvalid = bvalid_held & ~axil_quiet;
  assign axil_rvalid = rvalid_held & ~axil_quiet;

  assign axil_bresp = {response_error, 1'b0};
  assign axil_rresp = {response_error, 1'b0};

  // Alternate between writes and reads, writes first after either reset
  always_ff @(posedge axil_clk) begin
    if (axil_rst || core_rst) begin
      last_was_read <= 1'b1;
    end else if (write_taken) begin
      last_was_read <= 1'b0;
    end else if (read_taken) begin
      last_was_read <= 1'b1;
    end
  end

  // Step the request tag
  // Clear the tag during a core reset, as the core clears its own copy. Step
  // it on every request and never on an AXI reset, so that the core's tag
  // never catches up with it. A late response to a request cut off by an AXI
  // reset then carries an older tag than the next request and never matches.
  // The tag wraps onto a request that the core still works on only after
  // four requests cut off by AXI resets, which take far longer than the core
  // takes to answer one.
  always_ff @(posedge axil_clk) begin
    if (core_rst) begin
      req_tag <= 2'd0;
    end else if (!axil_rst && next_state == REQUEST && state != REQUEST) begin
      req_tag <= req_tag + 2'd1;
    end
  end

  // Capture the accepted transfer
  assign load_request = write_taken || read_taken;

  dm_clock_gate u_gate_request (
    .clk     (axil_clk),
    .en      (load_request),
    .test_en (test_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_write <= state == WRITE_ACCEPT;
    req_addr <= state == WRITE_ACCEPT ? axil_awaddr : axil_araddr;
    req_wdata <= axil_wdata;
  end

  // Capture the read data
  assign load_read_data = next_state == READ_RESPONSE && state != READ_RESPONSE;

  dm_clock_gate u_gate_read_data (
    .clk     (axil_clk),
    .en      (load_read_data),
    .test_en (test_en),
    .gclk    (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (next_error) begin
      axil_rdata <= '0;
    end else begin
      axil_rdata <= rsp_data;
    end
  end

endmodule
