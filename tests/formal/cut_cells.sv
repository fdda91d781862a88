// Clock gate cut out of the gated flop search

// Use it only to find the flops behind clock gates, never in a proof.
// With one clock, a flop on a black box's free gclk loads every cycle,
// which is neither the design nor a superset of it.
(* blackbox *)
module dm_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);
endmodule
