// ----------------------------------------------------------------------
// reset_tb.sv    Reset from X, reset edges and port window
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module reset_tb;

  localparam realtime PERIOD     = 1000;
  localparam int      STREAM_MAX = 4096;
  localparam int      RESULT_MAX = 1024;
  localparam int      CYCLE_MAX  = 60000;

  // Edges after E, the first edge that samples rst_n low, and after R, the
  // first that samples it high
  localparam int      HOLD_EDGE   = 2;
  localparam int      CLOSE_EDGE  = 3;
  localparam int      STATUS_EDGE = 4;
  localparam int      OPEN_EDGE   = 3;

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

  wire [1:0] handshakes = {s_axis_tready, m_axis_tvalid};
  wire [9:0] status     = {m_axis_tlast, sts_busy, sts_group, sts_error, sts_irq};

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
  // +output_reset resets the block again as the first beat after the
  // first whole result is offered, and +input_reset=N after the N-th
  // stream beat, each fall_at ps after that rising edge. +late=fall or
  // +late=release has the first synchronizer stage sample every fall or
  // every rise of rst_n one edge late, as a metastable stage may resolve.
  // +fault=tready or +fault=tvalid opens that port in reset, +fault=close
  // closes both ports as rst_n falls, +fault=open_early releases the
  // synchronizer one edge early, +fault=status holds sts_busy high one
  // edge too long in the second reset, +fault=port_hold closes both ports
  // for two edges as the first result beat comes up, and +fault=store
  // writes a coupler store in reset.
  bit          early;
  bit          output_reset;
  int          input_reset;
  realtime     fall_at = PERIOD / 4;
  string       late;
  string       fault;

  initial begin
    int fall_ps;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("late=%s", late));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("input_reset=%d", input_reset));
    if ($value$plusargs("fall_at=%d", fall_ps))
      fall_at = fall_ps;
    early        = $test$plusargs("early");
    output_reset = $test$plusargs("output_reset");
    if (late != "" && late != "fall" && late != "release")
      $fatal(1, "late=%s: expected fall or release", late);
    if (fault != "" && fault != "tready" && fault != "tvalid" && fault != "close" && fault != "open_early" &&
        fault != "status" && fault != "port_hold" && fault != "store")
      $fatal(1, "fault=%s: expected tready, tvalid, close, open_early, status, port_hold or store", fault);
    if (fall_at < 1 || fall_at > PERIOD - 1)
      $fatal(1, "fall_at=%0t: expected 1 to %0t ps", fall_at, PERIOD - 1);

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
  // Late sampling
  // ======================================================================

  // A forced first stage keeps its value after the release until its
  // next edge, so holding it over one edge moves E or R one edge later.
  always @(negedge rst_n) begin
    if (late == "fall") begin
      force dut.u_reset.meta = 1'b0;
      @(posedge clk);
      #1 release dut.u_reset.meta;
    end
  end

  always @(posedge rst_n) begin
    if (late == "release") begin
      force dut.u_reset.meta = 1'b1;
      @(posedge clk);
      #1 release dut.u_reset.meta;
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

  always @(negedge rst_n) begin
    if (fault == "close" && released) begin
      force dut.s_axis_tready = 1'b0;
      force dut.m_axis_tvalid = 1'b0;
      wait (dut.rst === 1'b1);
      wait (dut.rst === 1'b0);
      release dut.s_axis_tready;
      release dut.m_axis_tvalid;
    end
    if (fault == "status" && released) begin
      wait (dut.rst === 1'b1);
      @(posedge clk);
      #1 force dut.sts_busy = 1'b1;
      @(posedge clk);
      #1 release dut.sts_busy;
    end
  end

  // The second stage cleared at R releases the synchronizer one edge
  // early.
  always @(posedge rst_n) begin
    if (fault == "open_early") begin
      @(posedge clk);
      #1 force dut.u_reset.sync = 1'b0;
      @(posedge clk);
      #1 release dut.u_reset.sync;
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

  // The second reset falls fall_at after the rising edge at which
  // m_axis_tvalid rises for the first beat after the first whole result,
  // or at which the input_reset-th beat is taken.
  logic valid_at_second;

  initial begin
    wait (released);
    if (output_reset) begin
      wait (results == 1);
      wait (m_axis_tvalid === 1'b1);
      #(fall_at);
      valid_at_second = m_axis_tvalid;
      $display("reset again after %0d result beats, m_axis_tvalid %b", out_beats, m_axis_tvalid);
    end
    else if (input_reset > 0) begin
      wait (sent == input_reset);
      #(fall_at);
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

  // Every check counts edges from E and R as this bench samples rst_n,
  // one edge later where the first stage is held. rise is 0 from a fall
  // to the next rise.
  int unsigned cycle;
  int unsigned fall;
  int unsigned rise;
  int          resets;
  bit          was_low;

  function automatic bit after_fall(input int edges);
    return resets > 0 && cycle >= fall + edges;
  endfunction

  function automatic bit up_to_rise(input int edges);
    return rise == 0 || cycle <= rise + edges;
  endfunction

  int         cycles;
  int         unknown;
  int         quiet;
  logic [3:0] error_end;
  logic [3:0] group_end;
  int         ready_in_reset;
  int         valid_in_reset;
  int         status_in_reset;
  int         window_in;
  int         window_out;
  int         hold_high;
  int         rst_high;
  int         hold_low;
  int         rst_low;
  int         ready_high;
  int         order_wrong;
  int         releases;
  bit         ready_waited;
  logic       rst_seen;
  int         writes_in_reset;
  int         writes_at_close;
  int         in_disagree;
  int         out_disagree;
  int         compared;
  int         mismatches;
  bit         status_wrong;
  bit         flag_wrong;
  bit         window_wrong;
  logic       irq_cleared;
  logic [3:0] error_cleared;

  always @(posedge clk) begin
    // Reset edges
    cycle++;
    if (rst_n === 1'b0 && !was_low) begin
      fall   = cycle + (late == "fall" ? 1 : 0);
      rise   = 0;
      resets++;
    end
    if (rst_n === 1'b1 && was_low)
      rise = cycle + (late == "release" ? 1 : 0);
    was_low = rst_n === 1'b0;

    // Outputs known from E + 3 (handshakes) and E + 4 (status) of the
    // power-up reset, and the synchronizer's outputs with them
    if (after_fall(CLOSE_EDGE)) begin
      cycles++;
      if ($isunknown({handshakes, dut.rst, dut.port_hold}) || (after_fall(STATUS_EDGE) && $isunknown(status))) begin
        unknown++;
        if (unknown <= 10)
          $display("edge %0d: tready %b tvalid %b tlast %b busy %b group %b error %b irq %b rst %b port_hold %b",
                   cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, sts_busy, sts_group, sts_error, sts_irq,
                   dut.rst, dut.port_hold);
      end
    end

    // Both handshake outputs low from E + 3 to R + 2 and at every edge at
    // which the logic takes the reset, the status outputs 0 from E + 4 to
    // R + 3
    if ((after_fall(CLOSE_EDGE) && up_to_rise(OPEN_EDGE - 1)) || dut.rst === 1'b1) begin
      if (s_axis_tready !== 1'b0) begin
        ready_in_reset++;
        if (ready_in_reset <= 5)
          $display("edge %0d: s_axis_tready %b in reset, rst %b", cycle, s_axis_tready, dut.rst);
      end
      if (m_axis_tvalid !== 1'b0) begin
        valid_in_reset++;
        if (valid_in_reset <= 5)
          $display("edge %0d: m_axis_tvalid %b in reset, rst %b", cycle, m_axis_tvalid, dut.rst);
      end
    end
    if (after_fall(STATUS_EDGE) && up_to_rise(OPEN_EDGE) && {sts_busy, sts_group, sts_error, sts_irq} !== 10'd0) begin
      status_in_reset++;
      if (status_in_reset <= 5)
        $display("edge %0d: busy %b group %b error %b irq %b in reset", cycle, sts_busy, sts_group, sts_error, sts_irq);
    end

    // Transfers at E to E + 2 of the second reset
    if (released && after_fall(0) && !after_fall(CLOSE_EDGE)) begin
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        window_in++;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        window_out++;
    end

    // The synchronizer's hold rises at E + 2 and its reset at E + 3, both
    // fall at R + 2, and s_axis_tready rises at R + 3 when a beat waits.
    // An entry is the first edge at which the value seen is the one named.
    if (resets > 0 && cycle == fall) begin
      hold_high = 0;
      rst_high  = 0;
    end
    if (after_fall(0) && rise == 0) begin
      if (hold_high == 0 && dut.port_hold === 1'b1)
        hold_high = cycle - fall;
      if (rst_high == 0 && dut.rst === 1'b1)
        rst_high = cycle - fall;
    end
    if (rise != 0 && cycle == rise) begin
      hold_low     = 0;
      rst_low      = 0;
      ready_high   = 0;
      ready_waited = 1'b0;
      releases++;
    end
    if (rise != 0 && cycle >= rise && cycle <= rise + OPEN_EDGE) begin
      if (hold_low == 0 && dut.port_hold === 1'b0)
        hold_low = cycle - rise;
      if (rst_low == 0 && dut.rst === 1'b0)
        rst_low = cycle - rise;
      if (ready_high == 0 && s_axis_tready === 1'b1)
        ready_high = cycle - rise;
      if (cycle == rise + OPEN_EDGE) begin
        ready_waited = s_axis_tvalid === 1'b1;
        $display("reset %0d (late %s): port_hold high at E + %0d and rst at E + %0d, low at R + %0d and R + %0d, s_axis_tready %s%s",
                 releases, late == "" ? "none" : late, hold_high, rst_high, hold_low, rst_low,
                 ready_high == 0 ? "low up to R + 3" : $sformatf("high at R + %0d", ready_high),
                 ready_waited ? " with a beat waiting" : "");
        if (hold_high != HOLD_EDGE || rst_high != CLOSE_EDGE || hold_low != OPEN_EDGE - 1 || rst_low != OPEN_EDGE - 1 ||
            (ready_waited && ready_high != OPEN_EDGE) || (ready_high != 0 && ready_high < OPEN_EDGE))
          order_wrong++;
      end
    end

    // A store may take a write at E + 3, from a beat taken before, and none
    // at a later edge until the reset ends
    if (rst_seen === 1'b1 || (after_fall(CLOSE_EDGE + 1) && up_to_rise(1))) begin
      for (int store = 0; store < 6; store++) begin
        if (store_writes[store] === 1'b1) begin
          writes_in_reset++;
          if (writes_in_reset <= 5)
            $display("edge %0d: store %0d written in reset", cycle, store);
        end
      end
    end
    if (resets > 0 && cycle == fall + CLOSE_EDGE)
      for (int store = 0; store < 6; store++)
        if (store_writes[store] === 1'b1)
          writes_at_close++;
    rst_seen <= dut.rst;

    // Out of reset, the logic takes or gives a beat exactly when its port
    // transfers one. The ingest takes a beat when its ready register is
    // set, and the output moves on when its valid register is set.
    if (dut.rst === 1'b0) begin
      if (s_axis_tvalid === 1'b1 && (dut.u_ingest.ready_q === 1'b1) != (s_axis_tready === 1'b1)) begin
        in_disagree++;
        if (in_disagree <= 5)
          $display("edge %0d: ingest ready %b, s_axis_tready %b, port_hold %b",
                   cycle, dut.u_ingest.ready_q, s_axis_tready, dut.port_hold);
      end
      if (m_axis_tready === 1'b1 && (dut.u_output.tvalid_q === 1'b1) != (m_axis_tvalid === 1'b1)) begin
        out_disagree++;
        if (out_disagree <= 5)
          $display("edge %0d: output valid %b, m_axis_tvalid %b, port_hold %b",
                   cycle, dut.u_output.tvalid_q, m_axis_tvalid, dut.port_hold);
      end
    end

    // Result beats against the reference model, up to E + 2 of a second
    // reset
    if (expected_file != "" && !(second && after_fall(CLOSE_EDGE)) && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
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
    // idle_cycles.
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
    window_wrong = (output_reset && window_out == 0) || (input_reset > 0 && window_in == 0);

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
    $display("reset status: outputs not 0 at %0d edges in reset", status_in_reset);
    $display("reset window: %0d s_axis and %0d m_axis transfers at E to E + 2%s",
             window_in, window_out, window_wrong ? ", expected at least one on the stream of the second reset" : "");
    $display("reset transfers: logic and port disagree at %0d s_axis and %0d m_axis edges",
             in_disagree, out_disagree);
    $display("reset stores: %0d writes in reset after E + 3, %0d at E + 3", writes_in_reset, writes_at_close);
    if (order_wrong != 0)
      $display("reset order: %0d of %0d releases not at the edges asked for", order_wrong, releases);
    if (output_reset)
      $display("reset second: m_axis_tvalid %b as rst_n fell", valid_at_second);
    if (expected_file != "")
      $display("reset results: %0d of %0d beats compared%s, %0d mismatches",
               compared, expected_beats, second ? " up to E + 2 of the second reset" : "", mismatches);
    if (plan_file != "")
      $display("reset final: sts_error %b sts_group %0d, expected %b and %0d%s",
               error_end, group_end, plan[3][3:0], plan[4][3:0], second ? " (not compared)" : "");
    $display("reset flag: sts_irq %b and sts_error %b after a clear, %b and %b after %0d beats without sync",
             irq_cleared, error_cleared, sts_irq, sts_error, sent - beats);
    if (unknown != 0 || cycles >= CYCLE_MAX || (beats != 0 && results == 0 && input_reset == 0) ||
        ready_in_reset != 0 || valid_in_reset != 0 || status_in_reset != 0 || in_disagree != 0 || out_disagree != 0 ||
        writes_in_reset != 0 || mismatches != 0 || status_wrong || flag_wrong || window_wrong || order_wrong != 0 ||
        releases == 0 || (output_reset && valid_at_second !== 1'b1))
      $error("RESET FAIL");
    else
      $display("RESET PASS");
    $finish;
  end

endmodule
