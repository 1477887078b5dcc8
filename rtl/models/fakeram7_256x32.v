// ----------------------------------------------------------------------
// fakeram7_256x32.v    Simulation model of the 256x32 SRAM macro
// ----------------------------------------------------------------------

// A write replaces the word. Read data changes only on a read and is held
// otherwise, also while ce_in is low.
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
