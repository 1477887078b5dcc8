// ----------------------------------------------------------------------
// scan_tb.sv    Shift test of the scan chains on a netlist
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int WINDOW = 512;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         sts_busy;
  wire  [3:0]  sts_group;
  wire  [3:0]  sts_error;
  wire         sts_irq;

  ccal dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b0),
    .sts_busy      (sts_busy),
    .sts_group     (sts_group),
    .sts_error     (sts_error),
    .sts_irq       (sts_irq),
    .sts_irq_clear (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ======================================================================
  // Chain table
  // ======================================================================

  real period_ps;
  int  scan_flops;
  int  length [CHAINS];
  int  invert [CHAINS];
  int  longest;
  int  chained;
  int  faults;

  initial begin
    if (!$value$plusargs("period_ps=%f", period_ps) || !$value$plusargs("scan_flops=%d", scan_flops))
      $fatal(1, "period_ps and scan_flops must be given");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "no length or polarity for chain %0d", chain);
      longest = (length[chain] > longest) ? length[chain] : longest;
      chained += length[chain];
    end
  end

  // ======================================================================
  // Shift
  // ======================================================================

  // Each chain gets its own pseudo-random stream, so that a chain which
  // ends at another chain's output, or one flop short or long, shows
  // within a few bits.
  logic [31:0] pattern [CHAINS];
  bit          sent    [CHAINS][$];
  int          checked [CHAINS];
  int          wrong   [CHAINS];

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++)
      pattern[chain] = 32'h1234_5679 * (chain + 1);

    for (int edge_count = 1; edge_count <= longest + WINDOW; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
        sent[chain].push_back(pattern[chain][0]);
        pattern[chain] = (pattern[chain] >> 1) ^ (pattern[chain][0] ? 32'h8020_0003 : 32'h0);
      end

      #(period_ps / 2) clk = 1'b1;
      #(period_ps / 2) clk = 1'b0;

      // After edge k the last of L flops holds the bit sent before edge
      // k - L + 1, inverted once for every inverting stage on the way.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 || edge_count < length[chain]) continue;
        checked[chain]++;
        if (scan_out[chain] !== (sent[chain][edge_count - length[chain]] ^ invert[chain][0]))
          wrong[chain]++;
      end
    end

    // ======================================================================
    // Verdict
    // ======================================================================

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  %5d flops  %4d bits  %4d wrong  %s", chain, length[chain],
               checked[chain], wrong[chain], invert[chain] ? "inverting" : "non-inverting");
      if (length[chain] == 0 || wrong[chain] != 0) faults++;
    end
    if (chained != scan_flops) begin
      $display("%0d of %0d scan flops are on the chains", chained, scan_flops);
      faults++;
    end

    if (faults) $error("SCAN FAIL");
    else        $display("SCAN PASS");
    $finish;
  end

endmodule
