// Top arbiter request checks

// Bound to every dm_top_arbiter. Lanes raise a top request at most one per
// cycle, and no request ever waits for another lane's, so the round-robin
// pick and the late-response state of the inverse packer are never used.
module top_arbiter_check #(
  parameter int LANES = 12
) (
  input logic             clk,
  input logic             rst,
  input logic             flush,
  input logic             ld_re,
  input logic [LANES-1:0] req,
  input logic [LANES-1:0] eligible
);

  logic [LANES-1:0] req_before;
  logic [LANES-1:0] new_req;
  logic             started = 1'b0;

  assign new_req = req & ~req_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    req_before <= req;
  end

  // Check one new request per cycle and one eligible request at most
  always_ff @(posedge clk) begin
    if (started && !rst && !flush && !ld_re) begin
      assert ((new_req & (new_req - 1'b1)) == '0)
        else $error("top arbiter: more than one new request in one cycle");
      assert ((eligible & (eligible - 1'b1)) == '0)
        else $error("top arbiter: more than one request waits");
    end
  end

endmodule

bind dm_top_arbiter top_arbiter_check #(.LANES (LANES)) u_request_check (
  .clk      (clk),
  .rst      (rst),
  .flush    (flush),
  .ld_re    (ld_re),
  .req      (req),
  .eligible (eligible)
);
