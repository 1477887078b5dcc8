// ----------------------------------------------------------------------
// ccal_clock_gate.v    Integrated clock gate of the kit
// ----------------------------------------------------------------------

module ccal_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
