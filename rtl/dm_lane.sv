// Matcher lane

module dm_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         test_en,

  input  logic [6:0]   fmt_payload_bits,
  input  logic [3:0]   fmt_top_width,
  input  logic [39:0]  fmt_mid_base,
  input  logic [15:0]  fmt_mid_width,
  input  logic [27:0]  fmt_mid_span,
  input  logic [39:0]  fmt_bot_base,
  input  logic [15:0]  fmt_bot_width,

  input  logic         tx_in_valid,
  input  logic [111:0] tx_in_data,
  output logic         tx_in_ready,

  output logic         tx_out_valid,
  output logic [127:0] tx_out_data,
  input  logic         tx_out_ready,

  input  logic         rx_in_valid,
  input  logic [127:0] rx_in_data,
  output logic         rx_in_ready,

  output logic         rx_out_valid,
  output logic [111:0] rx_out_data,
  output logic [4:0]   rx_out_inv_bot,
  output logic [2:0]   rx_out_inv_mid,
  output logic         rx_out_inv_top,
  output logic         rx_out_len_err,
  input  logic         rx_out_ready,

  output logic         tx_busy,
  output logic         rx_busy,

  output logic         top_fwd_req,
  output logic [7:0]   top_fwd_index,
  input  logic         top_fwd_rsp_valid,
  input  logic [7:0]   top_fwd_rsp_data,

  output logic         top_inv_req,
  output logic [7:0]   top_inv_pattern,
  input  logic         top_inv_rsp_valid,
  input  logic [8:0]   top_inv_rsp_data,

  input  logic         ld_fwd_we,
  input  logic         ld_fwd_re,
  input  logic         ld_inv_we,
  input  logic         ld_inv_re,
  input  logic [7:0]   ld_addr,
  input  logic [63:0]  ld_wdata,
  output logic         ld_rvalid,
  output logic [63:0]  ld_rdata
);

  logic        fwd_we;
  logic        fwd_re;
  logic        inv_we;
  logic        inv_re;
  logic [7:0]  table_addr;
  logic [63:0] table_wdata;
  logic        load_clk;
  logic        engine_tx_busy;
  logic        engine_rx_busy;
  logic        fwd_rvalid;
  logic [31:0] fwd_rdata;
  logic        inv_rvalid;
  logic [63:0] inv_rdata;

  // Register the loader bus at the lane edge
  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_we <= 1'b0;
      fwd_re <= 1'b0;
      inv_we <= 1'b0;
      inv_re <= 1'b0;
    end else begin
      fwd_we <= ld_fwd_we;
      fwd_re <= ld_fwd_re;
      inv_we <= ld_inv_we;
      inv_re <= ld_inv_re;
    end
  end

  dm_clock_gate u_load_gate (
    .clk     (clk),
    .en      (ld_fwd_we | ld_fwd_re | ld_inv_we | ld_inv_re),
    .test_en (test_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    table_addr <= ld_addr;
    table_wdata <= ld_wdata;
  end

  // Forward engine with its SRAM
  dm_fwd_engine u_fwd (
    .clk               (clk),
    .rst               (rst),
    .flush             (flush),
    .test_en           (test_en),
    .fmt_top_width     (fmt_top_width),
    .fmt_mid_base      (fmt_mid_base),
    .fmt_mid_width     (fmt_mid_width),
    .fmt_mid_span      (fmt_mid_span),
    .fmt_bot_base      (fmt_bot_base),
    .fmt_bot_width     (fmt_bot_width),
    .tx_in_valid       (tx_in_valid),
    .tx_in_data        (tx_in_data),
    .tx_in_ready       (tx_in_ready),
    .tx_out_valid      (tx_out_valid),
    .tx_out_data       (tx_out_data),
    .tx_out_ready      (tx_out_ready),
    .tx_busy           (engine_tx_busy),
    .top_fwd_req       (top_fwd_req),
    .top_fwd_index     (top_fwd_index),
    .top_fwd_rsp_valid (top_fwd_rsp_valid),
    .top_fwd_rsp_data  (top_fwd_rsp_data),
    .ld_fwd_we         (fwd_we),
    .ld_fwd_re         (fwd_re),
    .ld_addr           (table_addr),
    .ld_wdata          (table_wdata[31:0]),
    .ld_fwd_rvalid     (fwd_rvalid),
    .ld_fwd_rdata      (fwd_rdata)
  );

  // Inverse engine with its SRAM
  dm_inv_engine u_inv (
    .clk               (clk),
    .rst               (rst),
    .flush             (flush),
    .test_en           (test_en),
    .fmt_payload_bits  (fmt_payload_bits),
    .fmt_top_width     (fmt_top_width),
    .fmt_mid_width     (fmt_mid_width),
    .fmt_mid_span      (fmt_mid_span),
    .fmt_bot_width     (fmt_bot_width),
    .rx_in_valid       (rx_in_valid),
    .rx_in_data        (rx_in_data),
    .rx_in_ready       (rx_in_ready),
    .rx_out_valid      (rx_out_valid),
    .rx_out_data       (rx_out_data),
    .rx_out_inv_bot    (rx_out_inv_bot),
    .rx_out_inv_mid    (rx_out_inv_mid),
    .rx_out_inv_top    (rx_out_inv_top),
    .rx_out_len_err    (rx_out_len_err),
    .rx_out_ready      (rx_out_ready),
    .rx_busy           (engine_rx_busy),
    .top_inv_req       (top_inv_req),
    .top_inv_pattern   (top_inv_pattern),
    .top_inv_rsp_valid (top_inv_rsp_valid),
    .top_inv_rsp_data  (top_inv_rsp_data),
    .ld_inv_we         (inv_we),
    .ld_inv_re         (inv_re),
    .ld_addr           (table_addr),
    .ld_wdata          (table_wdata),
    .ld_inv_rvalid     (inv_rvalid),
    .ld_inv_rdata      (inv_rdata)
  );

  // Merge the read data, which comes from one engine at a time
  assign ld_rvalid = fwd_rvalid | inv_rvalid;
  assign ld_rdata = ({32'd0, fwd_rdata} & {64{fwd_rvalid}}) | (inv_rdata & {64{inv_rvalid}});

  // Register busy to line up with the path's registered busy
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_busy <= 1'b0;
      rx_busy <= 1'b0;
    end else begin
      tx_busy <= engine_tx_busy;
      rx_busy <= engine_rx_busy;
    end
  end

endmodule
