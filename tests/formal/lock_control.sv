// Register lock property

module lock_control #(
  parameter int LANES = 12
) (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 axil_rst_n,

  input logic                 req_valid,
  input logic                 req_write,
  input logic [15:0]          req_addr,
  input logic [31:0]          req_wdata,
  input logic [1:0]           req_tag,

  input logic [LANES-1:0]     lane_tx_busy,
  input logic [LANES-1:0]     lane_rx_busy,
  input logic                 path_busy,
  input logic [6:0]           tx_residue,
  input logic [6:0]           rx_residue,
  input logic [4*48-1:0]      tx_hist_snapshot,
  input logic [4*48-1:0]      rx_count_snapshot,

  input logic [LANES-1:0]     ld_rvalid,
  input logic [64*LANES-1:0]  ld_rdata,
  input logic [7:0]           top_fwd_ld_rdata,
  input logic [8:0]           top_inv_ld_rdata,

  input logic                 work
);

  logic rst;
  logic por;
  logic axil_high;

  /* verilator lint_off UNUSEDSIGNAL */
  logic axil_clk;
  logic axil_aclk;
  logic axil_rst;
  logic axil_core_rst;
  logic axil_quiet;
  logic [1:0] rsp_tag;
  logic [31:0] rsp_data;
  logic rsp_error;
  logic rx_flush;
  logic count_snapshot;
  logic count_clear;
  logic [3:0] fmt_top_width;
  logic [39:0] fmt_mid_base;
  logic [15:0] fmt_mid_width;
  logic [27:0] fmt_mid_span;
  logic [39:0] fmt_bot_base;
  logic [15:0] fmt_bot_width;
  logic [7:0] ld_addr;
  logic [63:0] ld_wdata;
  logic [7:0] top_fwd_ld_addr;
  logic [7:0] top_fwd_ld_wdata;
  logic [7:0] top_inv_ld_addr;
  logic [8:0] top_inv_ld_wdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic run;
  logic flush;
  logic [6:0] fmt_payload_bits;
  logic [3:0] lane_sel;
  logic table_req;
  logic table_write;
  logic [1:0] table_target;
  logic [7:0] table_index;
  logic table_high;
  logic [31:0] table_wdata;
  logic table_done;
  logic [31:0] table_rdata;
  logic ld_fwd_we;
  logic ld_fwd_re;
  logic ld_inv_we;
  logic ld_inv_re;
  logic top_fwd_ld_we;
  logic top_fwd_ld_re;
  logic top_inv_ld_we;
  logic top_inv_ld_re;

  // Clocks, registers and loader as at the top level
  dm_clock_reset u_clock_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .axil_rst_n    (axil_rst_n),
    .test_mode     (1'b0),
    .rst           (rst),
    .por           (por),
    .axil_clk      (axil_clk),
    .axil_aclk     (axil_aclk),
    .axil_rst      (axil_rst),
    .axil_quiet    (axil_quiet),
    .axil_core_rst (axil_core_rst),
    .axil_high     (axil_high)
  );

  dm_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk               (clk),
    .rst               (rst),
    .por               (por),
    .test_en           (1'b0),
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

  dm_table_loader #(
    .LANES (LANES)
  ) u_loader (
    .clk              (clk),
    .rst              (rst),
    .test_en          (1'b0),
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

  // Hold both resets from power-on
  logic [3:0] age = 4'd0;

  always @(posedge clk) begin
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  // Keep the last cycles of the datapath's state and of its control
  logic       work_q;
  logic       rst_q;
  logic       flush_q;
  logic       run_q;
  logic       run_q2;
  logic [6:0] payload_q;
  logic       load_last;
  logic       load_now;
  logic       busy_seen;

  always @(posedge clk) begin
    work_q <= work;
    rst_q <= rst;
    flush_q <= flush;
    run_q <= run;
    run_q2 <= run_q;
    payload_q <= fmt_payload_bits;
  end

  // Follow the lanes' registered copies of the loader's enables
  // A core reset clears them, so a load cut by it reaches no lane.
  always @(posedge clk) begin
    load_last <= load_now && !rst;
  end

  assign load_now = ld_fwd_we || ld_fwd_re || ld_inv_we || ld_inv_re
                 || top_fwd_ld_we || top_fwd_ld_re || top_inv_ld_we || top_inv_ld_re;
  assign busy_seen = |lane_tx_busy || |lane_rx_busy || path_busy;

  always @* begin
    if (age < 4'd4) begin
      assume (!rst_n && !axil_rst_n);
    end

    if (age >= 4'd4) begin
      // Let work start only from a beat taken under run or a new word size
      assume (!work || work_q || run_q2 || fmt_payload_bits != payload_q);

      // Empty the datapath on a reset or flush
      if (rst_q || flush_q) begin
        assume (!work);
      end

      // Show work on the busy inputs one cycle later
      if (work_q && !rst_q) begin
        assume (busy_seen);
      end
    end

    // Keep the datapath empty while the loader and the lanes' copies of its
    // enables drive a port
    if (age >= 4'd10 && (load_now || load_last)) begin
      assert (!work);
    end

    // Check the word size range that the path proof assumes
    if (age >= 4'd10) begin
      assert (fmt_payload_bits >= 7'd43 && fmt_payload_bits <= 7'd112);
    end

    // Reach a lane read and a top table read
    if (age >= 4'd10) begin
      cover (ld_fwd_re);
      cover (top_inv_ld_re);
    end
  end

endmodule
