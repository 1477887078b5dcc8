// ----------------------------------------------------------------------
// reset_tb.sv    Reset from X and synchronizer release order
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module reset_tb;

  localparam realtime PERIOD     = 1000;
  localparam int      STREAM_MAX = 4096;
  localparam int      RESULT_MAX = 1024;
  localparam int      CYCLE_MAX  = 60000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        m_axis_tready;
  logic        sts_irq_clear;
  logic        scan_en;
  logic [7:0]  scan_in;

  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         sts_busy;
  wire  [3:0]  sts_group;
  wire  [3:0]  sts_error;
  wire         sts_irq;
  wire  [7:0]  scan_out;

  ccal dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  wire [10:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, sts_busy, sts_group, sts_error, sts_irq};

  // Write strobes of the six stores: capture, coupler, correlation, workspace
  wire [5:0] store_writes = {dut.u_cap0.ce & dut.u_cap0.we, dut.u_cap1.ce & dut.u_cap1.we,
                             dut.u_cpl0.ce & dut.u_cpl0.we, dut.u_cpl1.ce & dut.u_cpl1.we,
                             dut.u_corr.ce & dut.u_corr.we, dut.u_ws.ce & dut.u_ws.we};

  // ======================================================================
  // Options
  // ======================================================================

  int          reset_cycles = 8;
  int          idle_cycles  = 400;
  string       stream_file;
  logic [67:0] stream [0:STREAM_MAX];
  int          beats;
  string       expected_file;
  logic [67:0] expected [0:RESULT_MAX];
  int          expected_beats;
  string       plan_file;
  logic [31:0] plan [0:4];

  // +early offers the stream from the first cycle, through the reset.
  // +output_reset resets the block again while the first result leaves,
  // and +input_reset=N a quarter period after the N-th stream beat.
  // +late=rst or +late=port_hold releases that pair late_edges edges late.
  // +fault=tready or +fault=tvalid opens that port while rst is high, and
  // +fault=port_hold closes both ports for two edges as the first result
  // beat comes up, and +fault=store writes a coupler store in reset.
  bit          early;
  bit          output_reset;
  int          input_reset;
  string       late;
  int          late_edges = 1;
  string       fault;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("late=%s", late));
    void'($value$plusargs("late_edges=%d", late_edges));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("input_reset=%d", input_reset));
    early        = $test$plusargs("early");
    output_reset = $test$plusargs("output_reset");
    if ((late != "" && late != "rst" && late != "port_hold") || late_edges < 1)
      $fatal(1, "late=%s late_edges=%0d: expected rst or port_hold and at least 1 edge", late, late_edges);
    if (fault != "" && fault != "tready" && fault != "tvalid" && fault != "port_hold" && fault != "store")
      $fatal(1, "fault=%s: expected tready, tvalid, port_hold or store", fault);

    if ($value$plusargs("stream=%s", stream_file)) begin
      $readmemh(stream_file, stream);
      beats = int'(stream[0][31:0]);
      if ($isunknown(stream[0]) || beats < 1 || beats >= STREAM_MAX)
        $fatal(1, "cannot read %s", stream_file);
    end
    if ($value$plusargs("expected=%s", expected_file)) begin
      $readmemh(expected_file, expected);
      expected_beats = int'(expected[0][31:0]);
      if ($isunknown(expected[0]) || expected_beats < 1 || expected_beats >= RESULT_MAX)
        $fatal(1, "cannot read %s", expected_file);
    end
    if ($value$plusargs("plan=%s", plan_file)) begin
      $readmemh(plan_file, plan);
      if ($isunknown({plan[3], plan[4]}))
        $fatal(1, "cannot read %s", plan_file);
    end
  end

  // ======================================================================
  // Reset from X
  // ======================================================================

  // Inputs and state start unknown. The inputs go idle as rst_n falls,
  // or offer the first beat with +early, and rst_n rises between edges
  // after reset_cycles rising edges.
  logic released = 1'b0;
  logic second   = 1'b0;

  initial begin
    #(PERIOD / 4);
    rst_n         = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b1;
    sts_irq_clear = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    if (early && beats > 0) begin
      s_axis_tvalid = 1'b1;
      {s_axis_tlast, s_axis_tdata} = stream[1][64:0];
    end
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n    = 1'b1;
    released = 1'b1;
  end

  // ======================================================================
  // Release order
  // ======================================================================

  // Each pair of the synchronizer resolves a release of rst_n on its own,
  // so one pair can release an edge after the other. Holding a first
  // stage set for extra edges gives that order; the flop keeps the forced
  // value after the release until its next edge.
  always @(posedge rst_n) begin
    if (late == "rst") begin
      force dut.u_reset.meta = 1'b1;
      repeat (late_edges) @(posedge clk);
      #1 release dut.u_reset.meta;
    end
    else if (late == "port_hold") begin
      force dut.u_reset.port_meta = 1'b1;
      repeat (late_edges) @(posedge clk);
      #1 release dut.u_reset.port_meta;
    end
  end

  // Rising edges counted from the rise of rst_n, 1 being the first. An
  // entry is the first edge at which the value seen is the one named.
  int releases;
  int order_wrong;
  int edge_index;
  int rst_low;
  int hold_low;
  int ready_high;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      edge_index = 0;
      rst_low    = 0;
      hold_low   = 0;
      ready_high = 0;
    end
    else begin
      edge_index++;
      if (edge_index == 1)
        releases++;
      if (rst_low == 0 && dut.rst === 1'b0)
        rst_low = edge_index;
      if (hold_low == 0 && dut.port_hold === 1'b0)
        hold_low = edge_index;
      if (ready_high == 0 && s_axis_tready === 1'b1)
        ready_high = edge_index;
      if (edge_index == 16) begin
        $display("reset release %0d (late %s): rst low from edge %0d, port_hold low from edge %0d, s_axis_tready high from edge %0d",
                 releases, late == "" ? "none" : late, rst_low, hold_low, ready_high);
        if (rst_low == 0 || hold_low == 0 ||
            rst_low - hold_low != (late == "rst" ? late_edges : late == "port_hold" ? -late_edges : 0))
          order_wrong++;
      end
    end
  end

  // ======================================================================
  // Faults
  // ======================================================================

  // Bad inputs for the checks below
  initial begin
    if (fault == "tready") force dut.s_axis_tready = 1'b1;
    if (fault == "tvalid") force dut.m_axis_tvalid = 1'b1;
    if (fault == "store") begin
      force dut.u_cpl0.ce = 1'b1;
      force dut.u_cpl0.we = 1'b1;
    end
    wait (dut.rst === 1'b0);
    release dut.s_axis_tready;
    release dut.m_axis_tvalid;
    release dut.u_cpl0.ce;
    release dut.u_cpl0.we;
  end

  initial begin
    if (fault == "port_hold") begin
      wait (dut.rst === 1'b0 && dut.u_output.tvalid_q === 1'b1);
      force dut.port_hold = 1'b1;
      repeat (2) @(posedge clk);
      #1 release dut.port_hold;
    end
  end

  // ======================================================================
  // Stream
  // ======================================================================

  int sent;
  int results;
  int out_beats;
  bit flag_beats;

  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) sent <= sent + 1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) out_beats <= out_beats + 1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1) results <= results + 1;
  end

  always @(negedge clk) begin
    if ((released || early) && sent < beats) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tlast, s_axis_tdata} <= stream[sent + 1][64:0];
    end
    else if (flag_beats && sent < beats + 2) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tlast, s_axis_tdata} <= {1'b1, 64'd0};
    end
    else begin
      s_axis_tvalid <= 1'b0;
      {s_axis_tlast, s_axis_tdata} <= '0;
    end
  end

  // The second reset falls a quarter period after m_axis_tvalid rises
  // for the first beat after the first whole result.
  logic valid_at_second;

  initial begin
    wait (released);
    if (output_reset) begin
      wait (results == 1);
      wait (m_axis_tvalid === 1'b1);
      #(PERIOD / 4);
      valid_at_second = m_axis_tvalid;
      $display("reset again after %0d result beats, m_axis_tvalid %b", out_beats, m_axis_tvalid);
    end
    else if (input_reset > 0) begin
      wait (sent == input_reset);
      #(PERIOD / 4);
      $display("reset again after %0d stream beats", sent);
    end
    if (output_reset || input_reset > 0) begin
      rst_n  = 1'b0;
      second = 1'b1;
      repeat (reset_cycles) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end
  end

  // ======================================================================
  // Checks
  // ======================================================================

  // Sampled before every rising edge from the one after release.
  int cycles;
  int unknown;
  int quiet;
  logic [3:0] error_end;
  logic [3:0] group_end;

  always @(posedge clk) begin
    if (released) begin
      cycles++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 10)
          $display("cycle %0d after release: tready %b tvalid %b tlast %b busy %b group %b error %b irq %b",
                   cycles, s_axis_tready, m_axis_tvalid, m_axis_tlast, sts_busy, sts_group, sts_error, sts_irq);
      end
    end
  end

  // No port may offer a transfer at an edge where the logic behind it
  // takes the reset.
  int ready_in_reset;
  int valid_in_reset;

  always @(posedge clk) begin
    if (dut.rst !== 1'b0) begin
      if (s_axis_tready !== 1'b0) begin
        ready_in_reset++;
        if (ready_in_reset <= 5)
          $display("at %0t: s_axis_tready %b while rst %b", $time, s_axis_tready, dut.rst);
      end
      if (m_axis_tvalid !== 1'b0) begin
        valid_in_reset++;
        if (valid_in_reset <= 5)
          $display("at %0t: m_axis_tvalid %b while rst %b", $time, m_axis_tvalid, dut.rst);
      end
    end
  end

  // A store may take a write at the first edge of a reset, from a beat
  // accepted before it, and at no later edge until the reset ends.
  logic rst_seen;
  int   writes_in_reset;

  always @(posedge clk) begin
    if (rst_seen === 1'b1) begin
      for (int store = 0; store < 6; store++) begin
        if (store_writes[store] === 1'b1) begin
          writes_in_reset++;
          if (writes_in_reset <= 5)
            $display("at %0t: store %0d written at an edge after one in reset", $time, store);
        end
      end
    end
    rst_seen <= dut.rst;
  end

  // Out of reset, the logic takes or gives a beat exactly when its port
  // transfers one. The ingest takes a beat when its ready register is set,
  // and the output moves on when its valid register is set.
  int in_disagree;
  int out_disagree;

  always @(posedge clk) begin
    if (dut.rst === 1'b0) begin
      if (s_axis_tvalid === 1'b1 && (dut.u_ingest.ready_q === 1'b1) != (s_axis_tready === 1'b1)) begin
        in_disagree++;
        if (in_disagree <= 5)
          $display("at %0t: ingest ready %b, s_axis_tready %b, port_hold %b",
                   $time, dut.u_ingest.ready_q, s_axis_tready, dut.port_hold);
      end
      if (m_axis_tready === 1'b1 && (dut.u_output.tvalid_q === 1'b1) != (m_axis_tvalid === 1'b1)) begin
        out_disagree++;
        if (out_disagree <= 5)
          $display("at %0t: output valid %b, m_axis_tvalid %b, port_hold %b",
                   $time, dut.u_output.tvalid_q, m_axis_tvalid, dut.port_hold);
      end
    end
  end

  // Result beats against the reference model, up to a second reset
  int compared;
  int mismatches;
  bit status_wrong;
  bit flag_wrong;
  logic irq_cleared;
  logic [3:0] error_cleared;

  always @(posedge clk) begin
    if (expected_file != "" && !second && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      compared++;
      if (compared > expected_beats || {m_axis_tlast, m_axis_tdata} !== expected[compared][64:0]) begin
        mismatches++;
        if (mismatches <= 5)
          $display("result beat %0d: got %b %h, expected %s", compared, m_axis_tlast, m_axis_tdata,
                   compared > expected_beats ? "none" : $sformatf("%b %h", expected[compared][64], expected[compared][63:0]));
      end
    end
  end

  initial begin
    // The run ends once the stream is in and the block has been idle for
    // idle_cycles. sts_busy can fall for a cycle between two units.
    wait (released);
    do begin
      @(posedge clk);
      quiet = (sent == beats && sts_busy === 1'b0 && rst_n === 1'b1) ? quiet + 1 : 0;
    end while (quiet < idle_cycles && cycles < CYCLE_MAX);
    #1;

    if (expected_file != "" && !second && compared != expected_beats)
      mismatches++;
    error_end = sts_error;
    group_end = sts_group;
    if (plan_file != "" && !second && {error_end, group_end} !== {plan[3][3:0], plan[4][3:0]})
      status_wrong = 1'b1;

    // Flag 0 from the reset values of the error mask and enable
    // A clear, then two beats without sync, each with tlast. The first ends
    // the discard after a reset, or is itself the error after a packet, so
    // flag 0 rises exactly once and sts_irq must follow it.
    @(negedge clk);
    sts_irq_clear = 1'b1;
    @(negedge clk);
    sts_irq_clear = 1'b0;
    irq_cleared   = sts_irq;
    error_cleared = sts_error;
    flag_beats    = 1'b1;
    for (int edges = 0; edges < 40 && sent < beats + 2; edges++)
      @(posedge clk);
    repeat (3) @(posedge clk);
    #1;
    if (sent != beats + 2 || irq_cleared !== 1'b0 || error_cleared !== 4'd0 || sts_irq !== 1'b1 || sts_error !== 4'b0001)
      flag_wrong = 1'b1;

    $display("reset %0d cycles, %0d cycles checked, %0d beats in, %0d results out, %0d with unknown outputs",
             reset_cycles, cycles, sent, results, unknown);
    $display("reset ports: s_axis_tready high at %0d and m_axis_tvalid high at %0d edges in reset",
             ready_in_reset, valid_in_reset);
    $display("reset transfers: logic and port disagree at %0d s_axis and %0d m_axis edges",
             in_disagree, out_disagree);
    $display("reset stores: %0d writes after the first edge of a reset", writes_in_reset);
    if (order_wrong != 0)
      $display("reset order: %0d of %0d releases not in the order asked for", order_wrong, releases);
    if (output_reset)
      $display("reset second: m_axis_tvalid %b as rst_n fell", valid_at_second);
    if (expected_file != "")
      $display("reset results: %0d of %0d beats compared%s, %0d mismatches",
               compared, expected_beats, second ? " before the second reset" : "", mismatches);
    if (plan_file != "")
      $display("reset status: sts_error %b sts_group %0d, expected %b and %0d%s",
               error_end, group_end, plan[3][3:0], plan[4][3:0], second ? " (not compared)" : "");
    $display("reset flag: sts_irq %b and sts_error %b after a clear, %b and %b after %0d beats without sync",
             irq_cleared, error_cleared, sts_irq, sts_error, sent - beats);
    if (unknown != 0 || cycles >= CYCLE_MAX || (beats != 0 && results == 0 && input_reset == 0) ||
        ready_in_reset != 0 || valid_in_reset != 0 || in_disagree != 0 || out_disagree != 0 || writes_in_reset != 0 ||
        mismatches != 0 || status_wrong || flag_wrong || order_wrong != 0 || releases == 0 ||
        (output_reset && valid_at_second !== 1'b1))
      $error("RESET FAIL");
    else
      $display("RESET PASS");
    $finish;
  end

endmodule
