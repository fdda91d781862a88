// Top table read arbiter

module dm_top_arbiter #(
  parameter int LANES = 12,
  parameter int WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 flush,

  input  logic [LANES-1:0]     req,
  input  logic [8*LANES-1:0]   req_index,
  output logic [LANES-1:0]     rsp_valid,
  output logic [WIDTH-1:0]     rsp_data,

  input  logic                 ld_re,
  input  logic [7:0]           ld_addr,
  output logic                 ld_rvalid,
  output logic [WIDTH-1:0]     ld_rdata,

  output logic [7:0]           table_index,
  input  logic [WIDTH-1:0]     table_data
);

  logic                 clear;
  logic [LANES-1:0]     grant_q;
  logic                 ld_read_q;
  logic [7:0]           index_q;
  logic [LANES-1:0]     rsp_valid_q;
  logic                 ld_rvalid_q;
  logic [WIDTH-1:0]     data_q;
  logic [LANES-1:0]     priority_q;

  logic [LANES-1:0]     eligible;
  logic [LANES-1:0]     preferred;
  logic [LANES-1:0]     pick_preferred;
  logic [LANES-1:0]     pick_any;
  logic [LANES-1:0]     pick;
  logic [7:0]           pick_index;

  assign clear = rst | flush;

  // Skip lanes picked in the last two cycles
  // Their req stays high until the response, so this keeps a request from
  // being served twice.
  assign eligible = req & ~grant_q & ~rsp_valid_q;

  // Pick round robin, the loader first
  assign preferred = eligible & priority_q;
  assign pick_preferred = preferred & (~preferred + 1'b1);
  assign pick_any = eligible & (~eligible + 1'b1);

  always_comb begin
    if (ld_re) begin
      pick = '0;
    end else if (preferred != '0) begin
      pick = pick_preferred;
    end else begin
      pick = pick_any;
    end
  end

  // Select the picked index
  always_comb begin
    pick_index = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pick[lane]) begin
        pick_index = pick_index | req_index[8*lane +: 8];
      end
    end
  end

  // Stage 1: grant and index
  always_ff @(posedge clk) begin
    if (clear) begin
      grant_q <= '0;
    end else begin
      grant_q <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_read_q <= 1'b0;
    end else begin
      ld_read_q <= ld_re;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_re) begin
      index_q <= ld_addr;
    end else if (pick != '0) begin
      index_q <= pick_index;
    end
  end

  // Give priority to the lanes after the one picked
  always_ff @(posedge clk) begin
    if (clear) begin
      priority_q <= '1;
    end else if (pick != '0) begin
      priority_q <= ~((pick << 1) - 1'b1);
    end
  end

  assign table_index = index_q;

  // Stage 2: registered table read
  always_ff @(posedge clk) begin
    if (clear) begin
      rsp_valid_q <= '0;
    end else begin
      rsp_valid_q <= grant_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_rvalid_q <= 1'b0;
    end else begin
      ld_rvalid_q <= ld_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ld_read_q || grant_q != '0) begin
      data_q <= table_data;
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_data = data_q;
  assign ld_rvalid = ld_rvalid_q;
  assign ld_rdata = data_q;

endmodule
