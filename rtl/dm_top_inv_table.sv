// Top inverse table

module dm_top_inv_table #(
  parameter int LANES = 12
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 flush,
  input  logic                 test_en,

  input  logic [LANES-1:0]     req,
  input  logic [8*LANES-1:0]   req_index,
  output logic [LANES-1:0]     rsp_valid,
  output logic [8:0]           rsp_data,

  input  logic                 ld_we,
  input  logic                 ld_re,
  input  logic [7:0]           ld_addr,
  input  logic [8:0]           ld_wdata,
  output logic                 ld_rvalid,
  output logic [8:0]           ld_rdata
);

  logic [8:0] entry [256];
  logic [7:0] table_index;
  logic [8:0] table_data;

  // Write one entry behind its own gate
  for (genvar index = 0; index < 256; index++) begin : g_entry
    logic       entry_clk;
    logic [8:0] value;

    dm_clock_gate u_gate (
      .clk     (clk),
      .en      (ld_we && ld_addr == index),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= ld_wdata;
    end

    assign entry[index] = value;
  end

  // Read the pattern granted in stage 1
  assign table_data = entry[table_index];

  dm_top_arbiter #(
    .LANES (LANES),
    .WIDTH (9)
  ) u_arbiter (
    .clk         (clk),
    .rst         (rst),
    .flush       (flush),
    .req         (req),
    .req_index   (req_index),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .ld_re       (ld_re),
    .ld_addr     (ld_addr),
    .ld_rvalid   (ld_rvalid),
    .ld_rdata    (ld_rdata),
    .table_index (table_index),
    .table_data  (table_data)
  );

endmodule
