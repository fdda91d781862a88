// ASAP7 sequential cell models for netlist simulation

// The kit's own models of these cells are built on user-defined primitives,
// which Verilator does not take. These keep the kit's pins and function, in
// every threshold flavour that synthesis and repair use.

`define DM_FLOP(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define DM_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define DM_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`DM_FLOP(DFFHQNx1_ASAP7_75t_L)
`DM_FLOP(DFFHQNx1_ASAP7_75t_R)
`DM_FLOP(DFFHQNx1_ASAP7_75t_SL)
`DM_FLOP(DFFHQNx2_ASAP7_75t_L)
`DM_FLOP(DFFHQNx2_ASAP7_75t_R)
`DM_FLOP(DFFHQNx2_ASAP7_75t_SL)
`DM_FLOP(DFFHQNx3_ASAP7_75t_L)
`DM_FLOP(DFFHQNx3_ASAP7_75t_R)
`DM_FLOP(DFFHQNx3_ASAP7_75t_SL)

`DM_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`DM_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`DM_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`DM_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`DM_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`DM_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`DM_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`DM_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`DM_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`DM_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`DM_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`DM_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

`DM_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`DM_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`DM_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`DM_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`DM_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`DM_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`DM_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`DM_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`DM_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`DM_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`DM_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`DM_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`DM_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`DM_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`DM_CLOCK_GATE(ICGx5_ASAP7_75t_SL)

`undef DM_FLOP
`undef DM_SCAN_FLOP
`undef DM_CLOCK_GATE
