// ----------------------------------------------------------------------
// ccal_reset_sync.v    Block reset synchronizer
// ----------------------------------------------------------------------

// Assertion is asynchronous, so the stream ports close as soon as rst_n
// falls; release is synchronous, two edges after rst_n rises. The second
// pair is a low-fanout copy that gates the two stream handshake outputs,
// so that path does not wait on the reset tree. These four flops are the
// only ones with an asynchronous set, and no kit scan flop has one, so
// they stay out of the scan chains.
module ccal_reset_sync (
  input  clk,
  input  rst_n,
  output rst,
  output port_hold
);

  reg meta;
  reg sync;
  reg port_meta;
  reg port_sync;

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

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_meta <= 1'b1;
      port_sync <= 1'b1;
    end
    else begin
      port_meta <= 1'b0;
      port_sync <= port_meta;
    end
  end

  assign rst       = sync;
  assign port_hold = port_sync;

endmodule
