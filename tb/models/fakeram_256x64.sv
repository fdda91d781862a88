// fakeram_256x64 simulation model

// Same pins as the kit macro. A write replaces the word, where the kit model
// ORs it into the old one. Read data is unknown after a cycle without a
// read, as in the kit model.
module fakeram_256x64 (
  output logic [64-1:0] rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [64-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [64-1:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
