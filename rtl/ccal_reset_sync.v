// ----------------------------------------------------------------------
// ccal_reset_sync.v    Block reset synchronizer
// ----------------------------------------------------------------------

// Assertion and release are both synchronous. The port hold rises one
// edge before the internal reset, so the stream ports close before the
// logic behind them takes the reset, and both fall at the same edge on
// release.
module ccal_reset_sync (
  input  clk,
  input  rst_n,
  output rst,
  output port_hold
);

  reg meta;
  reg sync;
  reg late;

  always @(posedge clk) begin
    meta <= ~rst_n;
    sync <= meta;
    late <= sync;
  end

  assign rst       = sync & late;
  assign port_hold = sync;

endmodule
