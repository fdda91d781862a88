// RX top request properties

module rx_top_requests #(
  parameter int LANES = 12
) (
  input logic             clk,
  input logic             rst,
  input logic             flush,
  input logic             run,
  input logic             amp_valid,
  input logic [127:0]     amp_data,
  input logic             word_ready,
  input logic             word_ready_next,
  input logic [6:0]       fmt_payload_bits,
  input logic [3:0]       fmt_top_width,
  input logic [15:0]      fmt_mid_width,
  input logic [27:0]      fmt_mid_span,
  input logic [15:0]      fmt_bot_width,
  input logic [8:0]       table_data
);

  logic                 amp_ready;
  logic [LANES-1:0]     lane_valid;
  logic [127:0]         lane_data;
  logic [LANES-1:0]     lane_ready;
  logic                 dispatch_busy;
  logic [LANES-1:0]     out_valid;
  logic [112*LANES-1:0] out_data;
  logic [5*LANES-1:0]   out_inv_bot;
  logic [3*LANES-1:0]   out_inv_mid;
  logic [LANES-1:0]     out_inv_top;
  logic [LANES-1:0]     out_len_err;
  logic [LANES-1:0]     out_ready;
  logic [LANES-1:0]     req;
  logic [8*LANES-1:0]   req_index;
  logic [LANES-1:0]     rsp_valid;
  logic [8:0]           rsp_data;
  logic [7:0]           table_index;

  /* verilator lint_off UNUSEDSIGNAL */
  logic                 word_valid;
  logic [111:0]         word_data;
  logic                 count_valid;
  logic [4:0]           inv_bot;
  logic [2:0]           inv_mid;
  logic                 inv_top;
  logic                 len_err;
  logic                 collector_busy;
  logic                 ld_rvalid;
  logic [8:0]           ld_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Dispatch, lanes, collector and arbiter wired as at the top level. The
  // RX gearbox is left out: its readies are free inputs, which covers every
  // way in which it can take words.
  dm_rx_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk        (clk),
    .rst        (rst),
    .flush      (flush),
    .test_en    (1'b0),
    .run        (run),
    .amp_valid  (amp_valid),
    .amp_ready  (amp_ready),
    .amp_data   (amp_data),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .lane_ready (lane_ready),
    .busy       (dispatch_busy)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        busy;
    logic        ld_inv_rvalid;
    logic [63:0] ld_inv_rdata;

    dm_inv_engine u_inv (
      .clk               (clk),
      .rst               (rst),
      .flush             (flush),
      .test_en           (1'b0),
      .fmt_payload_bits  (fmt_payload_bits),
      .fmt_top_width     (fmt_top_width),
      .fmt_mid_width     (fmt_mid_width),
      .fmt_mid_span      (fmt_mid_span),
      .fmt_bot_width     (fmt_bot_width),
      .rx_in_valid       (lane_valid[l]),
      .rx_in_data        (lane_data),
      .rx_in_ready       (lane_ready[l]),
      .rx_out_valid      (out_valid[l]),
      .rx_out_data       (out_data[112*l +: 112]),
      .rx_out_inv_bot    (out_inv_bot[5*l +: 5]),
      .rx_out_inv_mid    (out_inv_mid[3*l +: 3]),
      .rx_out_inv_top    (out_inv_top[l]),
      .rx_out_len_err    (out_len_err[l]),
      .rx_out_ready      (out_ready[l]),
      .rx_busy           (busy),
      .top_inv_req       (req[l]),
      .top_inv_pattern   (req_index[8*l +: 8]),
      .top_inv_rsp_valid (rsp_valid[l]),
      .top_inv_rsp_data  (rsp_data),
      .ld_inv_we         (1'b0),
      .ld_inv_re         (1'b0),
      .ld_addr           (8'd0),
      .ld_wdata          (64'd0),
      .ld_inv_rvalid     (ld_inv_rvalid),
      .ld_inv_rdata      (ld_inv_rdata)
    );
  end

  dm_rx_collector #(
    .LANES (LANES)
  ) u_collector (
    .clk             (clk),
    .rst             (rst),
    .flush           (flush),
    .test_en         (1'b0),
    .lane_valid      (out_valid),
    .lane_data       (out_data),
    .lane_inv_bot    (out_inv_bot),
    .lane_inv_mid    (out_inv_mid),
    .lane_inv_top    (out_inv_top),
    .lane_len_err    (out_len_err),
    .lane_ready      (out_ready),
    .word_valid      (word_valid),
    .word_ready      (word_ready),
    .word_ready_next (word_ready_next),
    .word_data       (word_data),
    .count_valid     (count_valid),
    .inv_bot         (inv_bot),
    .inv_mid         (inv_mid),
    .inv_top         (inv_top),
    .len_err         (len_err),
    .busy            (collector_busy)
  );

  // The loader reads the top table only while the lanes are idle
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
    .ld_re       (1'b0),
    .ld_addr     (8'd0),
    .ld_rvalid   (ld_rvalid),
    .ld_rdata    (ld_rdata),
    .table_index (table_index),
    .table_data  (table_data)
  );

  // Start from a reset
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (rst);
    end
  end

  // Leave the invariants out for long bounded runs from reset, which they slow down
`ifdef REQUESTS_ONLY

  // Reach a word that waits for its packer and two words that wait to start
  // reading in one lane, about 50 cycles after reset
  logic [LANES-1:0] pending;
  logic [LANES-1:0] queued;

  for (genvar l = 0; l < LANES; l++) begin : g_view
    assign pending[l] = g_lane[l].u_inv.place_pending;
    assign queued[l] = &g_lane[l].u_inv.buffer_valid && !g_lane[l].u_inv.read_active;
  end

  always @* begin
    if (started && !(rst | flush)) begin
      cover (pending != '0);
      cover (queued != '0);
    end
  end

`else

  // Lane state seen by the invariants
  localparam logic [2:0] BODY_EMPTY = 3'd0;
  localparam logic [2:0] BODY_PLACE1 = 3'd1;
  localparam logic [2:0] BODY_PLACE2 = 3'd2;
  localparam logic [2:0] BODY_PLACE3 = 3'd3;
  localparam logic [2:0] BODY_NO_TOP = 3'd4;
  localparam logic [2:0] BODY_FULL = 3'd5;

  logic             clear;
  logic [LANES-1:0] start;
  logic [LANES-1:0] reading;
  logic [LANES-1:0] live_valid;
  logic [LANES-1:0] data_valid;
  logic [LANES-1:0] live_last;
  logic [LANES-1:0] data_last;
  logic [LANES-1:0] pending;
  logic [LANES-1:0] awaiting;
  logic [LANES-1:0] hold;
  logic [LANES-1:0] buffered;
  logic [LANES-1:0] buffer_full;
  logic [LANES-1:0] read_illegal;
  logic [LANES-1:0] live_illegal;
  logic [LANES-1:0] data_illegal;
  logic [LANES-1:0] pointers_match;
  logic [LANES-1:0] in_ready;
  logic [4:0]       slot [LANES];
  logic [4:0]       decoded_slot [LANES];
  logic [4:0]       live_slot [LANES];
  logic [4:0]       data_slot [LANES];
  logic [2:0]       body_state [LANES];
  logic [2:0]       unstarted [LANES];
  logic [2:0]       uncollected [LANES];

  assign clear = rst | flush;

  // Give the slot of a read from its table and entry
  function automatic logic [4:0] slot_of(input logic middle, input logic [3:0] index);
    if (middle) begin
      case (index[1:0])
        2'd0: slot_of = 5'd5;
        2'd1: slot_of = 5'd10;
        2'd2: slot_of = 5'd18;
        default: slot_of = 5'd19;
      endcase
    end else if (index < 4'd5) begin
      slot_of = {1'b0, index};
    end else if (index < 4'd9) begin
      slot_of = {1'b0, index} + 5'd1;
    end else begin
      slot_of = {1'b0, index} + 5'd2;
    end
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : g_view
    assign start[l] = g_lane[l].u_inv.start_word;
    assign reading[l] = g_lane[l].u_inv.read_active;
    assign live_valid[l] = g_lane[l].u_inv.live_valid;
    assign data_valid[l] = g_lane[l].u_inv.data_valid;
    assign slot[l] = g_lane[l].u_inv.read_slot;
    assign live_slot[l] = slot_of(g_lane[l].u_inv.live_middle, g_lane[l].u_inv.live_index);
    assign data_slot[l] = slot_of(g_lane[l].u_inv.data_middle, g_lane[l].u_inv.data_index);
    assign live_last[l] = g_lane[l].u_inv.live_final;
    assign data_last[l] = g_lane[l].u_inv.final_event;
    assign pending[l] = g_lane[l].u_inv.place_pending;
    assign awaiting[l] = g_lane[l].u_inv.awaiting_place;
    assign hold[l] = g_lane[l].u_inv.top_hold_valid;
    assign body_state[l] = g_lane[l].u_inv.body_state;
    assign buffer_full[l] = &g_lane[l].u_inv.buffer_valid;
    assign buffered[l] = g_lane[l].u_inv.buffer_valid[g_lane[l].u_inv.read_pointer];
    assign in_ready[l] = g_lane[l].u_inv.rx_in_ready;
    assign decoded_slot[l] = slot_of(g_lane[l].u_inv.read_middle, g_lane[l].u_inv.read_index);
    assign read_illegal[l] = g_lane[l].u_inv.read_middle && g_lane[l].u_inv.read_index > 4'd3;
    assign live_illegal[l] = g_lane[l].u_inv.live_middle && g_lane[l].u_inv.live_index > 4'd3;
    assign data_illegal[l] = g_lane[l].u_inv.data_middle && g_lane[l].u_inv.data_index > 4'd3;

    // Check that the buffer pointers agree with the entries held
    assign pointers_match[l] = g_lane[l].u_inv.buffer_valid[0] == g_lane[l].u_inv.buffer_valid[1]
                               ? g_lane[l].u_inv.write_pointer == g_lane[l].u_inv.read_pointer
                               : g_lane[l].u_inv.write_pointer != g_lane[l].u_inv.read_pointer && buffered[l];

    // Count the words a lane holds that have not started reading, and those
    // that have started but not left for the collector
    assign unstarted[l] = 3'(g_lane[l].u_inv.buffer_valid[0]) + 3'(g_lane[l].u_inv.buffer_valid[1])
                          + 3'(lane_valid[l]) - 3'(reading[l] && slot[l] <= 5'd16);
    assign uncollected[l] = 3'(body_state[l] != BODY_EMPTY) + 3'(pending[l]) + 3'(live_last[l])
                            + 3'(data_last[l]) + 3'(reading[l]);
  end

  // Track which lane starts a word next, the cycles since each lane's last
  // start and last final middle entry, and last cycle's hand-overs
  logic [LANES-1:0] start_pointer;
  logic [4:0]       age [LANES];
  logic [4:0]       final_age [LANES];
  logic [LANES-1:0] delivered;
  logic [LANES-1:0] transferred;

  always @(posedge clk) begin
    if (clear) begin
      start_pointer <= LANES'(1);
      delivered <= '0;
      transferred <= '0;
      for (int l = 0; l < LANES; l++) begin
        age[l] <= 5'd31;
        final_age[l] <= 5'd31;
      end
    end else begin
      if (start & start_pointer) begin
        start_pointer <= {start_pointer[LANES-2:0], start_pointer[LANES-1]};
      end
      delivered <= lane_valid;
      transferred <= out_valid & out_ready;
      for (int l = 0; l < LANES; l++) begin
        if (start[l]) begin
          age[l] <= 5'd0;
        end else if (age[l] != 5'd31) begin
          age[l] <= age[l] + 5'd1;
        end
        if (data_last[l]) begin
          final_age[l] <= 5'd1;
        end else if (final_age[l] != 5'd31) begin
          final_age[l] <= final_age[l] + 5'd1;
        end
      end
    end
  end

  // Find the index of a one-hot pointer
  function automatic int index_of(input logic [LANES-1:0] pointer);
    index_of = 0;
    for (int l = 0; l < LANES; l++) begin
      if (pointer[l]) begin
        index_of = l;
      end
    end
  endfunction

  // Tell whether a lane lies from first up to before last, going round
  function automatic logic in_range(input int lane, input int first, input int last);
    if (first <= last) begin
      in_range = lane >= first && lane < last;
    end else begin
      in_range = lane >= first || lane < last;
    end
  endfunction

  function automatic logic one_hot(input logic [LANES-1:0] value);
    one_hot = value != '0 && (value & (value - 1'b1)) == '0;
  endfunction

  int start_index;
  int dispatch_index;
  int collector_index;

  assign start_index = index_of(start_pointer);
  assign dispatch_index = index_of(u_dispatch.pointer);
  assign collector_index = index_of(u_collector.pointer);

  // Check the invariants that close the induction
  always @* begin
    if (started) begin
      // Pointers of the dispatch, collector, arbiter and start order
      assert (one_hot(u_dispatch.pointer));
      assert (lane_valid == '0 || {lane_valid[LANES-2:0], lane_valid[LANES-1]} == u_dispatch.pointer);
      assert (one_hot(u_collector.pointer));
      assert (out_ready == '0 || out_ready == u_collector.pointer);
      assert (one_hot(start_pointer));
      assert ((start & ~start_pointer) == '0);

      for (int l = 0; l < LANES; l++) begin
        // Read pipeline of each lane
        assert (!reading[l] || slot[l] <= 5'd19);
        assert (!reading[l] || (decoded_slot[l] == slot[l] && !read_illegal[l]));
        assert (!live_valid[l] || !live_illegal[l]);
        assert (!data_valid[l] || !data_illegal[l]);
        assert (!(reading[l] && slot[l] != 5'd0) || (live_valid[l] && live_slot[l] == slot[l] - 5'd1));
        assert (!(live_valid[l] && live_slot[l] != 5'd19) || (reading[l] && slot[l] == live_slot[l] + 5'd1));
        assert (!(live_valid[l] && live_slot[l] == 5'd19) || !reading[l] || slot[l] == 5'd0);
        assert (!(live_valid[l] && live_slot[l] != 5'd0) || (data_valid[l] && data_slot[l] == live_slot[l] - 5'd1));
        assert (!(data_valid[l] && data_slot[l] != 5'd19) || (live_valid[l] && live_slot[l] == data_slot[l] + 5'd1));
        assert (!(data_valid[l] && data_slot[l] == 5'd19) || !live_valid[l] || live_slot[l] == 5'd0);
        assert ((age[l] <= 5'd19) == reading[l]);
        assert (!reading[l] || slot[l] == age[l]);
        assert (age[l] != 5'd20 || live_valid[l]);
        assert (age[l] != 5'd21 || (data_valid[l] && !live_valid[l]));
        assert (age[l] <= 5'd21 || (!live_valid[l] && !data_valid[l]));

        // Input buffer of each lane, and the dispatch's view of it
        assert (pointers_match[l]);
        assert (!buffer_full[l] || !in_ready[l]);
        assert (!(reading[l] && slot[l] <= 5'd16) || buffered[l]);
        assert (!lane_valid[l] || !buffer_full[l]);
        assert (!(u_dispatch.ready_seen[l] && (u_dispatch.pointer[l] || u_dispatch.pointer[(l + LANES - 1) % LANES]))
                || !buffer_full[l]);
        assert (!(u_dispatch.ready_held && u_dispatch.pointer[l]) || !buffer_full[l]);

        // Words waiting to start and waiting for the collector, in turn
        assert (unstarted[l] - 3'(in_range(l, start_index, dispatch_index))
                == unstarted[0] - 3'(in_range(0, start_index, dispatch_index)));
        assert (uncollected[l] - 3'(in_range(l, collector_index, start_index))
                == uncollected[0] - 3'(in_range(0, collector_index, start_index)));
        assert (!(!reading[l] && buffered[l]) || (awaiting[l] && body_state[l] != BODY_EMPTY)
                || delivered[l] || transferred[l]);

        // Packer and top entry of each lane
        assert (body_state[l] <= BODY_FULL);
        assert (!pending[l] || (final_age[l] != 5'd0 && !reading[l] && !live_valid[l] && !data_valid[l]
                                && (body_state[l] == BODY_EMPTY || body_state[l] == BODY_FULL)));
        assert (!((live_last[l] || data_last[l]) && reading[l]) || body_state[l] <= BODY_PLACE2);
        assert (req[l] == (data_last[l] || final_age[l] == 5'd1 || final_age[l] == 5'd2));
        assert (u_arbiter.grant_q[l] == (final_age[l] == 5'd1));
        assert (u_arbiter.rsp_valid_q[l] == (final_age[l] == 5'd2));
        assert (hold[l] == (final_age[l] >= 5'd3
                            && (pending[l] || (body_state[l] >= BODY_PLACE1 && body_state[l] <= BODY_PLACE3))));
        assert (!(final_age[l] == 5'd1 || final_age[l] == 5'd2)
                || pending[l] || body_state[l] == BODY_PLACE1 || body_state[l] == BODY_PLACE2);
        assert (body_state[l] != BODY_PLACE1 || final_age[l] >= 5'd1);
        assert (body_state[l] != BODY_PLACE2 || final_age[l] >= 5'd2);
        assert (body_state[l] != BODY_PLACE3 || final_age[l] >= 5'd3);
        assert (!(body_state[l] >= BODY_PLACE1 && body_state[l] <= BODY_PLACE3)
                || (!live_last[l] && !data_last[l] && (!reading[l] || age[l] <= 5'(body_state[l]) + 5'd1)));
        assert (!live_last[l] || final_age[l] >= 5'd19);
        assert (!data_last[l] || final_age[l] >= 5'd20);
        assert (!(reading[l] && age[l] >= 5'd2) || 6'(final_age[l]) + 6'd1 >= 6'(age[l]));

        // Reads of different lanes started in turn
        for (int k = 0; k < LANES; k++) begin
          if (k != l) begin
            if ((start_index - l + LANES - 1) % LANES < (start_index - k + LANES - 1) % LANES) begin
              assert (age[l] < age[k] || (age[l] == 5'd31 && age[k] == 5'd31));
            end
            assert (!(live_valid[l] && live_valid[k]) || live_slot[l] != live_slot[k]);
            assert (!(data_valid[l] && data_valid[k]) || data_slot[l] != data_slot[k]);
          end
        end
      end
    end
  end

  // Reach a start at the last slot, a start after the collector takes a
  // word, and two requests open at once
  always @* begin
    if (started && !clear) begin
      cover ((start & reading) != '0);
      cover ((start & transferred) != '0);
      cover ((req & (req - 1'b1)) != '0);
    end
  end

  // The late-response state of the inverse packer is never entered
  always @* begin
    if (started) begin
      for (int l = 0; l < LANES; l++) begin
        assert (body_state[l] != BODY_NO_TOP);
      end
    end
  end

`endif

endmodule
