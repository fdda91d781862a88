// ICGx2_ASAP7_75t_L simulation model

// Same pins and function as the kit cell: the enable is captured by a latch
// that is open while CLK is low.
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
