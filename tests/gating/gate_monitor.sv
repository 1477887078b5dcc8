// ----------------------------------------------------------------------
// gate_monitor.sv    Open share of each clock gate over a bench run
// ----------------------------------------------------------------------

// Bound into every ccal_clock_gate. A gate whose enable never falls in
// a run of the workload clocks its registers at every edge, which the
// bench cannot tell from a working gate.
module gate_monitor (
  input clk,
  input enable
);

  longint edges;
  longint open_edges;
  longint unknown_edges;

  initial begin
    edges         = 0;
    open_edges    = 0;
    unknown_edges = 0;
  end

  always @(posedge clk) begin
    edges = edges + 1;
    if (enable === 1'b1)
      open_edges = open_edges + 1;
    else if (enable !== 1'b0)
      unknown_edges = unknown_edges + 1;
  end

  final begin
    if (edges == 0)
      $display("gate %m: FAIL no clock edge");
    else if (open_edges + unknown_edges == edges)
      $display("gate %m: FAIL never closed in %0d edges", edges);
    else
      $display("gate %m: open %0.2f %% of %0d edges", 100.0 * open_edges / edges, edges);
  end

endmodule

bind ccal_clock_gate gate_monitor u_gate_monitor (
  .clk    (clk),
  .enable (enable)
);
