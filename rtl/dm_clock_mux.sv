// Test clock mux

module dm_clock_mux (
  input  logic clk,
  input  logic divided_clk,
  input  logic test_mode,
  output logic out_clk
);

  logic test_mode_n;

  // Invert the static select
  INVx1_ASAP7_75t_L u_select_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  // Select the core clock in test mode. The kit has no clock mux, so an AO22
  // instance gives the generated clock a fixed leaf pin (Y).
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (divided_clk),
    .B2 (test_mode_n),
    .Y  (out_clk)
  );

endmodule
