// ----------------------------------------------------------------------
// reset_tb.sv    Known control outputs after reset from X
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module reset_tb;

  localparam realtime PERIOD     = 1000;
  localparam int      STREAM_MAX = 4096;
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

  // ======================================================================
  // Options
  // ======================================================================

  int          reset_cycles = 8;
  int          idle_cycles  = 400;
  string       stream_file;
  logic [67:0] stream [0:STREAM_MAX];
  int          beats;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    if ($value$plusargs("stream=%s", stream_file)) begin
      $readmemh(stream_file, stream);
      beats = int'(stream[0][31:0]);
      if ($isunknown(stream[0]) || beats < 1 || beats >= STREAM_MAX)
        $fatal(1, "cannot read %s", stream_file);
    end
  end

  // ======================================================================
  // Reset from X
  // ======================================================================

  // Inputs and state start unknown. The inputs go idle as rst_n falls,
  // and rst_n rises between edges after reset_cycles rising edges.
  logic released = 1'b0;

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
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n    = 1'b1;
    released = 1'b1;
  end

  // ======================================================================
  // Stream
  // ======================================================================

  int sent;
  int results;

  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) sent <= sent + 1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1) results <= results + 1;
  end

  always @(negedge clk) begin
    if (released && sent < beats) begin
      s_axis_tvalid <= 1'b1;
      {s_axis_tlast, s_axis_tdata} <= stream[sent + 1][64:0];
    end
    else begin
      s_axis_tvalid <= 1'b0;
      {s_axis_tlast, s_axis_tdata} <= '0;
    end
  end

  // ======================================================================
  // Checks
  // ======================================================================

  // Sampled before every rising edge from the one after release.
  int cycles;
  int unknown;
  int quiet;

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

  initial begin
    // The run ends once the stream is in and the block has been idle for
    // idle_cycles. sts_busy can fall for a cycle between two units.
    wait (released);
    do begin
      @(posedge clk);
      quiet = (sent == beats && sts_busy === 1'b0) ? quiet + 1 : 0;
    end while (quiet < idle_cycles && cycles < CYCLE_MAX);
    #1;

    $display("reset %0d cycles, %0d cycles checked, %0d beats in, %0d results out, %0d with unknown outputs",
             reset_cycles, cycles, sent, results, unknown);
    if (unknown != 0 || cycles >= CYCLE_MAX || (beats != 0 && results == 0))
      $error("RESET FAIL");
    else
      $display("RESET PASS");
    $finish;
  end

endmodule
