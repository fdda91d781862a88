// Table loader

module dm_table_loader #(
  parameter int LANES = 12
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  input  logic [3:0]            lane_sel,
  input  logic                  table_req,
  input  logic                  table_write,
  input  logic [1:0]            table_target,
  input  logic [7:0]            table_index,
  input  logic                  table_high,
  input  logic [31:0]           table_wdata,
  output logic                  table_done,
  output logic [31:0]           table_rdata,

  output logic                  ld_fwd_we,
  output logic                  ld_fwd_re,
  output logic                  ld_inv_we,
  output logic                  ld_inv_re,
  output logic [7:0]            ld_addr,
  output logic [63:0]           ld_wdata,
  input  logic [LANES-1:0]      ld_rvalid,
  input  logic [64*LANES-1:0]   ld_rdata,

  output logic                  top_fwd_ld_we,
  output logic                  top_fwd_ld_re,
  output logic [7:0]            top_fwd_ld_addr,
  output logic [7:0]            top_fwd_ld_wdata,
  input  logic [7:0]            top_fwd_ld_rdata,

  output logic                  top_inv_ld_we,
  output logic                  top_inv_ld_re,
  output logic [7:0]            top_inv_ld_addr,
  output logic [8:0]            top_inv_ld_wdata,
  input  logic [8:0]            top_inv_ld_rdata
);

  localparam logic [1:0] TARGET_TOP_FWD = 2'd0;
  localparam logic [1:0] TARGET_TOP_INV = 2'd1;
  localparam logic [1:0] TARGET_FWD_RAM = 2'd2;
  localparam logic [1:0] TARGET_INV_RAM = 2'd3;

  logic              to_top_fwd;
  logic              to_top_inv;
  logic              to_fwd_ram;
  logic              to_inv_ram;
  logic              stage_low;
  logic              load_bus;
  logic              load_top;
  logic              stage_clk;
  logic              bus_clk;
  logic              top_clk;
  logic [31:0]       staged_low;

  logic              write_issued;
  logic              top_wait_first;
  logic              top_wait_second;
  logic              lane_waiting;
  logic [LANES-1:0]  lane_onehot;
  logic              lane_rvalid_selected;
  logic [63:0]       lane_rdata_selected;
  logic              lane_rvalid_q;
  logic [63:0]       lane_rdata_q;
  logic              lane_read_clk;
  logic [8:0]        top_rdata_q;

  // Decode the target
  assign to_top_fwd = table_req && table_target == TARGET_TOP_FWD;
  assign to_top_inv = table_req && table_target == TARGET_TOP_INV;
  assign to_fwd_ram = table_req && table_target == TARGET_FWD_RAM;
  assign to_inv_ram = table_req && table_target == TARGET_INV_RAM;
  assign stage_low = to_inv_ram && table_write && !table_high;

  // Stage the low half of an inverse word
  dm_clock_gate u_gate_stage (
    .clk     (clk),
    .en      (stage_low),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_low <= table_wdata;
  end

  // Drive the lane bus
  assign load_bus = to_fwd_ram || (to_inv_ram && !stage_low);

  dm_clock_gate u_gate_bus (
    .clk     (clk),
    .en      (load_bus),
    .test_en (test_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    ld_addr <= table_index;
    ld_wdata[63:32] <= table_wdata;
    if (to_inv_ram) begin
      ld_wdata[31:0] <= staged_low;
    end else begin
      ld_wdata[31:0] <= table_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_fwd_we <= 1'b0;
      ld_fwd_re <= 1'b0;
      ld_inv_we <= 1'b0;
      ld_inv_re <= 1'b0;
    end else begin
      ld_fwd_we <= to_fwd_ram && table_write;
      ld_fwd_re <= to_fwd_ram && !table_write;
      ld_inv_we <= to_inv_ram && table_write && table_high;
      ld_inv_re <= to_inv_ram && !table_write;
    end
  end

  // Drive both top table ports
  assign load_top = to_top_fwd || to_top_inv;

  dm_clock_gate u_gate_top (
    .clk     (clk),
    .en      (load_top),
    .test_en (test_en),
    .gclk    (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_fwd_ld_addr <= table_index;
    top_fwd_ld_wdata <= table_wdata[7:0];
    top_inv_ld_addr <= table_index;
    top_inv_ld_wdata <= table_wdata[8:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      top_fwd_ld_we <= 1'b0;
      top_fwd_ld_re <= 1'b0;
      top_inv_ld_we <= 1'b0;
      top_inv_ld_re <= 1'b0;
    end else begin
      top_fwd_ld_we <= to_top_fwd && table_write;
      top_fwd_ld_re <= to_top_fwd && !table_write;
      top_inv_ld_we <= to_top_inv && table_write;
      top_inv_ld_re <= to_top_inv && !table_write;
    end
  end

  // Wait for the top table read
  // The table returns its entry exactly two cycles after the cycle of ld_re.
  always_ff @(posedge clk) begin
    if (rst) begin
      top_wait_first <= 1'b0;
      top_wait_second <= 1'b0;
    end else begin
      top_wait_first <= top_fwd_ld_re || top_inv_ld_re;
      top_wait_second <= top_wait_first;
    end
  end

  always_ff @(posedge clk) begin
    if (top_wait_second) begin
      if (table_target == TARGET_TOP_FWD) begin
        top_rdata_q <= {1'b0, top_fwd_ld_rdata};
      end else begin
        top_rdata_q <= top_inv_ld_rdata;
      end
    end
  end

  // Select the lane that table reads come from
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_onehot[lane] <= lane_sel == lane[3:0];
    end
  end

  always_comb begin
    lane_rvalid_selected = 1'b0;
    lane_rdata_selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rvalid_selected = lane_rvalid_selected | (ld_rvalid[lane] & lane_onehot[lane]);
      lane_rdata_selected = lane_rdata_selected | (ld_rdata[64*lane +: 64] & {64{lane_onehot[lane]}});
    end
  end

  // Capture the lane read data
  dm_clock_gate u_gate_lane_read (
    .clk     (clk),
    .en      (lane_rvalid_selected),
    .test_en (test_en),
    .gclk    (lane_read_clk)
  );

  always_ff @(posedge lane_read_clk) begin
    lane_rdata_q <= lane_rdata_selected;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_rvalid_q <= 1'b0;
      lane_waiting <= 1'b0;
    end else begin
      lane_rvalid_q <= lane_rvalid_selected;
      if ((to_fwd_ram || to_inv_ram) && !table_write) begin
        lane_waiting <= 1'b1;
      end else if (lane_rvalid_q) begin
        lane_waiting <= 1'b0;
      end
    end
  end

  // Answer the register block
  always_ff @(posedge clk) begin
    if (rst) begin
      write_issued <= 1'b0;
      table_done <= 1'b0;
    end else begin
      write_issued <= table_req && table_write;
      table_done <= write_issued || top_wait_second || (lane_waiting && lane_rvalid_q);
    end
  end

  always_comb begin
    case (table_target)
      TARGET_TOP_FWD: table_rdata = {23'd0, top_rdata_q};
      TARGET_TOP_INV: table_rdata = {23'd0, top_rdata_q};
      TARGET_FWD_RAM: table_rdata = lane_rdata_q[31:0];
      default: table_rdata = table_high ? lane_rdata_q[63:32] : lane_rdata_q[31:0];
    endcase
  end

endmodule
