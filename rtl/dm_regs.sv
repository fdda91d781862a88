// Control and format registers

module dm_regs #(
  parameter int LANES = 12
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 por,
  input  logic                 test_en,
  input  logic                 axil_high,

  input  logic                 req_valid,
  input  logic                 req_write,
  input  logic [15:0]          req_addr,
  input  logic [31:0]          req_wdata,
  input  logic [1:0]           req_tag,
  output logic [1:0]           rsp_tag,
  output logic [31:0]          rsp_data,
  output logic                 rsp_error,

  input  logic [LANES-1:0]     lane_tx_busy,
  input  logic [LANES-1:0]     lane_rx_busy,
  input  logic                 path_busy,
  input  logic [6:0]           tx_residue,
  input  logic [6:0]           rx_residue,
  input  logic [4*48-1:0]      tx_hist_snapshot,
  input  logic [4*48-1:0]      rx_count_snapshot,

  output logic                 run,
  output logic                 flush,
  output logic                 rx_flush,
  output logic                 count_snapshot,
  output logic                 count_clear,

  output logic [6:0]           fmt_payload_bits,
  output logic [3:0]           fmt_top_width,
  output logic [39:0]          fmt_mid_base,
  output logic [15:0]          fmt_mid_width,
  output logic [27:0]          fmt_mid_span,
  output logic [39:0]          fmt_bot_base,
  output logic [15:0]          fmt_bot_width,

  output logic [3:0]           lane_sel,
  output logic                 table_req,
  output logic                 table_write,
  output logic [1:0]           table_target,
  output logic [7:0]           table_index,
  output logic                 table_high,
  output logic [31:0]          table_wdata,
  input  logic                 table_done,
  input  logic [31:0]          table_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h444D_0001;
  localparam logic [6:0] PAYLOAD_MIN = 7'd43;
  localparam logic [6:0] PAYLOAD_MAX = 7'd112;
  localparam logic [6:0] SPAN_MAX = 7'd112;
  localparam logic [3:0] WIDTH_MAX = 4'd8;
  localparam logic [3:0] LANE_COUNT = LANES[3:0];
  localparam logic [1:0] TARGET_TOP_FWD = 2'd0;
  localparam logic [1:0] TARGET_TOP_INV = 2'd1;
  localparam logic [1:0] TARGET_FWD_RAM = 2'd2;
  localparam logic [1:0] TARGET_INV_RAM = 2'd3;
  localparam int SETTLE_CYCLES = 7;
  localparam int SOFT_RESET_CYCLES = 4;

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_DECODE,
    OP_EXECUTE,
    OP_TABLE,
    OP_ANSWER
  } op_state_t;

  typedef enum logic [3:0] {
    SEL_NONE,
    SEL_ID,
    SEL_PARAMS,
    SEL_CTRL,
    SEL_STATUS,
    SEL_CMD,
    SEL_LANE_SEL,
    SEL_PAYLOAD,
    SEL_TOP_WIDTH,
    SEL_MID,
    SEL_BOT,
    SEL_COUNT,
    SEL_TABLE
  } select_t;

  op_state_t       op_state;
  logic            take;
  logic            op_write;
  logic [15:0]     op_addr;
  logic [31:0]     op_wdata;
  logic [1:0]      op_tag;
  logic            op_clk;

  select_t         decode_select;
  select_t         select;
  logic            value_ok;
  logic            value_ok_q;
  logic [1:0]      target_q;
  logic [7:0]      target_index_q;
  logic            target_high_q;
  logic [1:0]      class_index;
  logic [2:0]      counter_index;
  logic            counter_high;
  logic [1:0]      target;
  logic [7:0]      target_index;

  logic [LANES-1:0] lane_tx_busy_q;
  logic [LANES-1:0] lane_rx_busy_q;
  logic            path_busy_q;
  logic            any_busy;
  logic [2:0]      stop_count;
  logic            idle;
  logic [6:0]      tx_residue_q;
  logic [6:0]      rx_residue_q;

  logic            executing;
  logic            locked;
  logic            is_read_only;
  logic            is_format;
  logic            flush_refused;
  logic            error;
  logic            write_ok;
  logic            cmd_write;
  logic            table_go;
  logic            publish;
  logic            answer_error;
  logic [31:0]     read_value;
  logic [383:0]    counters;
  logic [47:0]     count_value;
  logic            format_load;
  logic            format_clk;
  logic            response_load;
  logic            response_clk;
  logic            table_clk;

  logic            flush_pending;
  logic            soft_pending;
  logic [2:0]      soft_count;

  // Take a new request from the AXI domain
  // A request is new while its tag differs from the tag of the last response.
  assign take = op_state == OP_IDLE && req_valid && req_tag != rsp_tag;

  dm_clock_gate u_gate_op (
    .clk     (clk),
    .en      (take),
    .test_en (test_en),
    .gclk    (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_write <= req_write;
    op_addr <= req_addr;
    op_wdata <= req_wdata;
    op_tag <= req_tag;
  end

  // Sequence the request
  always_ff @(posedge clk) begin
    if (rst) begin
      op_state <= OP_IDLE;
    end else begin
      case (op_state)
        OP_IDLE: begin
          if (take) begin
            op_state <= OP_DECODE;
          end
        end
        OP_DECODE: begin
          if (!axil_high) begin
            op_state <= OP_EXECUTE;
          end
        end
        OP_EXECUTE: begin
          if (table_go) begin
            op_state <= OP_TABLE;
          end else begin
            op_state <= OP_ANSWER;
          end
        end
        OP_TABLE: begin
          if (table_done) begin
            op_state <= OP_ANSWER;
          end
        end
        OP_ANSWER: begin
          if (axil_high) begin
            op_state <= OP_IDLE;
          end
        end
        default: begin
          op_state <= OP_IDLE;
        end
      endcase
    end
  end

  // Decode the address
  always_comb begin
    decode_select = SEL_NONE;
    target = TARGET_TOP_FWD;
    target_index = op_addr[9:2];
    if (op_addr[1:0] != 2'b00) begin
      decode_select = SEL_NONE;
    end else if (op_addr[15:8] == 8'h00) begin
      case (op_addr[7:2])
        6'd0: decode_select = SEL_ID;
        6'd1: decode_select = SEL_PARAMS;
        6'd2: decode_select = SEL_CTRL;
        6'd3: decode_select = SEL_STATUS;
        6'd4: decode_select = SEL_CMD;
        6'd5: decode_select = SEL_LANE_SEL;
        6'd8: decode_select = SEL_PAYLOAD;
        6'd9: decode_select = SEL_TOP_WIDTH;
        6'd12, 6'd13, 6'd14, 6'd15: decode_select = SEL_MID;
        6'd16, 6'd17, 6'd18, 6'd19: decode_select = SEL_BOT;
        default: decode_select = SEL_NONE;
      endcase
    end else if (op_addr[15:6] == 10'h004) begin
      decode_select = SEL_COUNT;
    end else if (op_addr[15:10] == 6'b000100) begin
      decode_select = SEL_TABLE;
      target = TARGET_TOP_FWD;
    end else if (op_addr[15:10] == 6'b000101) begin
      decode_select = SEL_TABLE;
      target = TARGET_TOP_INV;
    end else if (op_addr[15:10] == 6'b001000) begin
      decode_select = SEL_TABLE;
      target = TARGET_FWD_RAM;
    end else if (op_addr[15:11] == 5'b01000) begin
      decode_select = SEL_TABLE;
      target = TARGET_INV_RAM;
      target_index = op_addr[10:3];
    end
  end

  // Check the written value against its range
  always_comb begin
    case (decode_select)
      SEL_LANE_SEL: value_ok = op_wdata[3:0] < LANE_COUNT;
      SEL_PAYLOAD: value_ok = op_wdata[6:0] >= PAYLOAD_MIN && op_wdata[6:0] <= PAYLOAD_MAX;
      SEL_TOP_WIDTH: value_ok = op_wdata[3:0] <= WIDTH_MAX;
      SEL_MID: value_ok = op_wdata[19:16] <= WIDTH_MAX && op_wdata[30:24] <= SPAN_MAX;
      SEL_BOT: value_ok = op_wdata[19:16] <= WIDTH_MAX;
      default: value_ok = 1'b1;
    endcase
  end

  // Register the decode
  always_ff @(posedge clk) begin
    select <= decode_select;
    value_ok_q <= value_ok;
    class_index <= op_addr[3:2];
    counter_index <= op_addr[5:3];
    counter_high <= op_addr[2];
    target_q <= target;
    target_index_q <= target_index;
    target_high_q <= op_addr[2];
  end

  // Check the access
  assign executing = op_state == OP_EXECUTE;
  assign locked = run || !idle;

  assign is_read_only = select == SEL_ID
                     || select == SEL_PARAMS
                     || select == SEL_STATUS
                     || select == SEL_COUNT;

  assign is_format = select == SEL_PAYLOAD
                  || select == SEL_TOP_WIDTH
                  || select == SEL_MID
                  || select == SEL_BOT;

  assign flush_refused = select == SEL_CMD && op_wdata[1] && (locked || op_wdata[0]);

  assign error = select == SEL_NONE
              || (op_write && is_read_only)
              || (op_write && !value_ok_q)
              || (op_write && is_format && locked)
              || (op_write && flush_refused)
              || (select == SEL_TABLE && locked);

  assign write_ok = executing && op_write && !error;
  assign table_go = executing && select == SEL_TABLE && !error;
  assign response_load = (executing && !table_go) || (op_state == OP_TABLE && table_done);
  assign publish = op_state == OP_ANSWER && axil_high;

  // Select the read value
  assign counters = {rx_count_snapshot, tx_hist_snapshot};
  assign count_value = counters[48*counter_index +: 48];

  always_comb begin
    case (select)
      SEL_ID: read_value = ID_VALUE;
      SEL_PARAMS: read_value = {28'd0, LANE_COUNT};
      SEL_CTRL: read_value = {31'd0, run};
      SEL_STATUS: read_value = {9'd0, rx_residue_q, 1'b0, tx_residue_q, 6'd0, run, idle};
      SEL_LANE_SEL: read_value = {28'd0, lane_sel};
      SEL_PAYLOAD: read_value = {25'd0, fmt_payload_bits};
      SEL_TOP_WIDTH: read_value = {28'd0, fmt_top_width};
      SEL_MID: read_value = {1'b0, fmt_mid_span[7*class_index +: 7], 4'd0, fmt_mid_width[4*class_index +: 4], 6'd0, fmt_mid_base[10*class_index +: 10]};
      SEL_BOT: read_value = {12'd0, fmt_bot_width[4*class_index +: 4], 6'd0, fmt_bot_base[10*class_index +: 10]};
      SEL_COUNT: read_value = counter_high ? {16'd0, count_value[47:32]} : count_value[31:0];
      default: read_value = 32'd0;
    endcase
  end

  // Return the response
  // The tag and error change only at the end of a cycle with the AXI clock
  // high, so that the slave never samples them on the edge where they change.
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_error <= 1'b0;
    end else if (executing) begin
      answer_error <= error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_tag <= 2'd0;
      rsp_error <= 1'b0;
    end else if (publish) begin
      rsp_tag <= op_tag;
      rsp_error <= answer_error;
    end
  end

  dm_clock_gate u_gate_response (
    .clk     (clk),
    .en      (response_load),
    .test_en (test_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (executing) begin
      rsp_data <= read_value;
    end else begin
      rsp_data <= table_rdata;
    end
  end

  // Hold the run bit
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else if (write_ok && select == SEL_CTRL) begin
      run <= op_wdata[0];
    end
  end

  // Load the format registers and lane select
  assign format_load = por || (write_ok && (is_format || select == SEL_LANE_SEL));

  dm_clock_gate u_gate_format (
    .clk     (clk),
    .en      (format_load),
    .test_en (test_en),
    .gclk    (format_clk)
  );

  always_ff @(posedge format_clk) begin
    if (por) begin
      lane_sel <= 4'd0;
      fmt_payload_bits <= PAYLOAD_MAX;
      fmt_top_width <= 4'd0;
      fmt_mid_base <= '0;
      fmt_mid_width <= '0;
      fmt_mid_span <= '0;
      fmt_bot_base <= '0;
      fmt_bot_width <= '0;
    end else begin
      case (select)
        SEL_LANE_SEL: begin
          lane_sel <= op_wdata[3:0];
        end
        SEL_PAYLOAD: begin
          fmt_payload_bits <= op_wdata[6:0];
        end
        SEL_TOP_WIDTH: begin
          fmt_top_width <= op_wdata[3:0];
        end
        SEL_MID: begin
          for (int c = 0; c < 4; c++) begin
            if (class_index == 2'(c)) begin
              fmt_mid_base[10*c +: 10] <= op_wdata[9:0];
              fmt_mid_width[4*c +: 4] <= op_wdata[19:16];
              fmt_mid_span[7*c +: 7] <= op_wdata[30:24];
            end
          end
        end
        SEL_BOT: begin
          for (int c = 0; c < 4; c++) begin
            if (class_index == 2'(c)) begin
              fmt_bot_base[10*c +: 10] <= op_wdata[9:0];
              fmt_bot_width[4*c +: 4] <= op_wdata[19:16];
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Hand table accesses to the loader
  dm_clock_gate u_gate_table (
    .clk     (clk),
    .en      (table_go),
    .test_en (test_en),
    .gclk    (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_write <= op_write;
    table_target <= target_q;
    table_index <= target_index_q;
    table_high <= target_high_q;
    table_wdata <= op_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_req <= 1'b0;
    end else begin
      table_req <= table_go;
    end
  end

  // Issue commands
  // Snapshot and clear act at the same edge, so that the counters copy and
  // restart together and each event lands in exactly one of the two.
  assign cmd_write = write_ok && select == SEL_CMD;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_snapshot <= 1'b0;
      count_clear <= 1'b0;
      flush_pending <= 1'b0;
      soft_pending <= 1'b0;
      rx_flush <= 1'b0;
    end else begin
      count_snapshot <= cmd_write && op_wdata[2];
      count_clear <= cmd_write && op_wdata[3];
      flush_pending <= cmd_write && op_wdata[1];
      soft_pending <= cmd_write && op_wdata[0];
      rx_flush <= flush_pending;
    end
  end

  // Hold the datapath flush
  always_ff @(posedge clk) begin
    if (rst) begin
      soft_count <= 3'd0;
    end else if (soft_pending) begin
      soft_count <= SOFT_RESET_CYCLES[2:0];
    end else if (soft_count != 3'd0) begin
      soft_count <= soft_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    flush <= rst || soft_count != 3'd0;
  end

  // Register the datapath status
  always_ff @(posedge clk) begin
    lane_tx_busy_q <= lane_tx_busy;
    lane_rx_busy_q <= lane_rx_busy;
    path_busy_q <= path_busy;
    tx_residue_q <= tx_residue;
    rx_residue_q <= rx_residue;
    any_busy <= |lane_tx_busy_q || |lane_rx_busy_q || path_busy_q;
  end

  // Derive idle
  // Idle waits SETTLE_CYCLES after run falls, because a beat taken just
  // before the datapath saw run = 0 reaches the busy inputs a few cycles late.
  // A core reset empties the datapath, so idle may rise right after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      stop_count <= SETTLE_CYCLES[2:0];
    end else if (run) begin
      stop_count <= 3'd0;
    end else if (stop_count != SETTLE_CYCLES[2:0]) begin
      stop_count <= stop_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
    end else begin
      idle <= !run && stop_count == SETTLE_CYCLES[2:0] && !any_busy;
    end
  end

endmodule
