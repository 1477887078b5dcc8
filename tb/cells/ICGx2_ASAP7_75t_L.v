// ----------------------------------------------------------------------
// ICGx2_ASAP7_75t_L.v    Behavioural model of the kit clock gate
// ----------------------------------------------------------------------

// The enable latch is transparent while CLK is low, so GCLK cannot glitch
// when ENA or SE changes during the high phase.
module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
