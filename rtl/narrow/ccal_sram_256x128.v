// ----------------------------------------------------------------------
// ccal_sram_256x128.v    256x128 SRAM wrapper on four 256x32 macros
// ----------------------------------------------------------------------

module ccal_sram_256x128 (
  input          clk,
  input          ce,
  input          we,
  input  [7:0]   addr,
  input  [127:0] wdata,
  output [127:0] rdata
);

  // One complex Q1.15 entry a macro
  fakeram7_256x32 u_macro_0 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[31:0]),
    .rd_out  (rdata[31:0])
  );

  fakeram7_256x32 u_macro_1 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[63:32]),
    .rd_out  (rdata[63:32])
  );

  fakeram7_256x32 u_macro_2 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[95:64]),
    .rd_out  (rdata[95:64])
  );

  fakeram7_256x32 u_macro_3 (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[127:96]),
    .rd_out  (rdata[127:96])
  );

endmodule
