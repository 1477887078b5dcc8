// ----------------------------------------------------------------------
// ccal_reset_sync.v    Block reset synchronizer
// ----------------------------------------------------------------------

// Assertion is asynchronous, so the stream ports close as soon as rst_n
// falls; release is synchronous, two edges after rst_n rises. These two
// flops are the only ones with an asynchronous set, and no kit scan flop
// has one, so they stay out of the scan chains.
module ccal_reset_sync (
  input  clk,
  input  rst_n,
  output rst
);

  reg meta;
  reg sync;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
      sync <= 1'b1;
    end
    else begin
      meta <= 1'b0;
      sync <= meta;
    end
  end

  assign rst = sync;

endmodule
