// ----------------------------------------------------------------------
// ccal_sram_256x64.v    256x64 SRAM wrapper on two 256x32 macros
// ----------------------------------------------------------------------

module ccal_sram_256x64 (
  input         clk,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  // Bits 31:0
  fakeram7_256x32 u_macro_0 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[31:0]),
    .rd_out  (rdata[31:0])
  );

  // Bits 63:32
  fakeram7_256x32 u_macro_1 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:32]),
    .rd_out  (rdata[63:32])
  );

endmodule
