// ----------------------------------------------------------------------
// ccal_tb.sv    Self-checking top-level testbench of ccal
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module ccal_tb;

  // ====================================================================
  // Sizes and limits
  // ====================================================================
  localparam int STREAM_MAX    = 65536;
  localparam int RESULT_MAX    = 8192;
  localparam int SHOW_MAX      = 8;
  localparam int REPORT_MAX    = 24;
  localparam int TAIL_CYCLES   = 300;
  localparam int IDLE_LIMIT    = 20000;
  localparam int HOLD_CYCLES   = 1500;
  localparam int RESUME_CYCLES = 400;
  localparam int RESUME_LIMIT  = 300;
  localparam int HELD_BEATS    = 24;
  localparam int HELD_SOLVES   = 4;
  localparam int SOLVE_LIMIT   = 1500;
  localparam int SETTLE_EDGES  = 4;
  localparam int QUIET_AFTER   = 3;
  localparam int READY_EDGE    = 5;
  localparam int DEFAULT_RESET = 12;
  localparam int MIN_RESET     = 8;
  localparam int ENABLE_SLACK  = 4;
  localparam int FILL_BEATS    = 200;
  localparam int STEP_MAX      = 24;
  localparam int COPY_MAX      = 2048;
  localparam int CLEAR_EDGES   = 3;
  localparam int CLEAR_PAUSE   = 4;
  localparam int STEP_LEAD     = 2;
  localparam int STEP_HOLD     = 1000;
  localparam int RESET_IDLE    = 16;

  // Edges from the transfer of a control packet's last beat to the commit of
  // its values, since the ingest registers each beat first (interface 3.2).
  localparam int COMMIT_LAG    = 1;

  localparam logic [15:0] SYNC_WORD = 16'hCA1B;
  localparam logic [31:0] NO_RESET  = 32'hFFFF_FFFF;

  // ====================================================================
  // Ports
  // ====================================================================
  logic        clk = 1'b0;
  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        sts_busy;
  logic [3:0]  sts_group;
  logic [3:0]  sts_error;
  logic        sts_irq;
  logic        sts_irq_clear;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  ccal dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .sts_busy      (sts_busy),
    .sts_group     (sts_group),
    .sts_error     (sts_error),
    .sts_irq       (sts_irq),
    .sts_irq_clear (sts_irq_clear),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ====================================================================
  // Case data
  // ====================================================================
  logic [67:0] stream_mem   [0:STREAM_MAX];
  logic [67:0] expected_mem [0:RESULT_MAX];
  logic [67:0] pre_mem      [0:RESULT_MAX];
  logic [31:0] plan_mem     [0:4];

  string       test;
  string       case_name;
  string       case_dir;
  real         period_ns;
  int          seed;

  int          beat_total;
  int          expected_total;
  int          pre_total;
  logic [31:0] reset_beat;
  int          reset_delay;
  int          reset_len;
  logic [3:0]  final_error;
  logic [3:0]  final_group;
  bit          mid_reset;
  int          first_reset_len;

  // Run settings
  int          s_gap_pct;
  int          m_ready_pct;
  bit          m_hold_run;
  bit          irq_play;
  bit          ingest_masks;
  bit          result_steps;
  bit          measure;

  // Bench-added beats: a payload held for a result step, a lone clear after the beat
  bit          beat_gate  [0:STREAM_MAX];
  bit          beat_clear [0:STREAM_MAX];
  logic [67:0] copy_mem   [0:COPY_MAX];

  // Reset before beat tail_reset, once tail_results have left
  int          tail_reset;
  int          tail_results;
  bit          tail_reset_done;

  // ====================================================================
  // Checking state
  // ====================================================================
  int unsigned cycle;
  int          errors;
  int          mismatches;
  bit          loaded;
  bit          finished;

  int          low_edges;
  int          since_release;
  bit          released_once;

  int          s_index;
  bit          s_taken;
  int          results_post;
  int          results_pre;
  bit          mid_reset_begun;
  bit          mid_reset_done;

  bit          m_pending;
  logic [63:0] m_pending_data;
  logic        m_pending_last;

  bit          p_valid_sample;
  bit          p_fire;
  logic [63:0] p_data;
  logic        p_last_sample;
  bit          q_fire;
  logic [63:0] q_data;
  logic        q_last_sample;
  logic        p_m_valid;
  logic [3:0]  p_error;
  logic [3:0]  p_group;
  logic        p_irq;
  logic        p_clear;

  bit          en_done;
  bit          en_error;
  bit          en_done_old;
  bit          en_error_old;
  int unsigned en_change_cycle;

  int          parse_state;
  logic [3:0]  parse_kind;
  int          parse_len;
  int          parse_count;
  bit          first_set_in;
  int          sets_in;

  int unsigned last_progress;
  int unsigned cycle_limit;
  int unsigned tail_start;
  int unsigned busy_low_since;
  bit          busy_seen;
  bit          clear_used;
  logic [3:0]  error_union;

  int unsigned solve_first;
  int unsigned solve_last;
  int          solve_count;

  int unsigned hold_start;
  bit          hold_done;
  bit          hold_active;
  int          hold_stall;

  int unsigned resume_start;
  int          resume_beats;
  bit          resume_open;
  int          resume_latency;

  int          event_count;
  int          irq_tests;
  int          done_rises;
  int          error_rises;
  int          irq_clears;
  int          groups_done;
  int          gate_beat;

  // Error mask as committed, and as it stood one to three edges back
  logic [3:0]  mask_now;
  logic [3:0]  mask_seen [0:2];
  int unsigned commit_edge [0:1];
  logic [3:0]  commit_old  [0:1];
  logic [3:0]  commit_new  [0:1];
  bit          prev_masked;
  bit          prev_open;
  bit          prev_clear;

  // Mask cases reached
  int          masked_rises [0:3];
  int          open_rises   [0:3];
  int          disabled_rises;
  int          commit_next;
  int          commit_same;
  int          adjacent_events;
  int          masked_meets;
  int          unmask_held;
  int          mask_held;
  int          done_masked;
  int          control_short;
  int          control_long;
  bit          mask_reset;
  logic [3:0]  reset_rises;

  // ====================================================================
  // Functions
  // ====================================================================
  function automatic void report(input string message);
    errors++;
    if (errors <= REPORT_MAX)
      $display("bench: error at cycle %0d: %s", cycle, message);
    else if (errors == REPORT_MAX + 1)
      $display("bench: further errors not shown");
  endfunction

  function automatic string describe(input logic [64:0] beat);
    logic [15:0] tag;
    logic signed [23:0] x_i;
    logic signed [23:0] x_q;
    tag = beat[63:48];
    x_i = beat[23:0];
    x_q = beat[47:24];
    return $sformatf("g%0d s%0d k%0d piv %b/%b sat i%b q%b f%b s%b  x_i %0d x_q %0d  last %b  (%h)",
                     tag[15:12], tag[11:9], tag[8:6], tag[5], tag[4], tag[3], tag[2], tag[1], tag[0],
                     x_i, x_q, beat[64], beat[63:0]);
  endfunction

  function automatic int required_length(input logic [3:0] kind);
    case (kind)
      4'd1:    return 1;
      4'd2:    return 512;
      4'd3:    return 256;
      4'd4:    return 256;
      default: return 0;
    endcase
  endfunction

  // Deterministic generator, the same in every simulator
  int unsigned rng;

  function automatic int unsigned next_random();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic int percent();
    return int'(next_random() % 100);
  endfunction

  function automatic bit event_beat(input logic [63:0] data);
    return (data[56:54] == 3'd7 && data[59:57] == 3'd7) || data[53] || (data[51:48] != 4'd0);
  endfunction

  // ====================================================================
  // Bench-added packets
  // ====================================================================
  // A control packet that the bench adds repeats the pivot shift and pilot seed committed before it, so no
  // result changes. A header counts only after a tlast beat, because the malformed case hides a control
  // packet in a discard.
  function automatic bit control_at(input int k);
    return k > 0 && stream_mem[k][64] && stream_mem[k + 1][63:48] == SYNC_WORD && stream_mem[k + 1][47:44] == 4'd1 &&
           stream_mem[k + 1][15:0] == 16'd1 && !stream_mem[k + 1][64] && stream_mem[k + 2][64];
  endfunction

  function automatic logic [16:0] settings_before(input int limit);
    logic [16:0] settings;
    settings = {9'h1FF, 4'd0, 4'd10};
    for (int k = 0; k + 1 < limit; k++)
      if (control_at(k))
        settings = stream_mem[k + 2][16:0];
    return settings;
  endfunction

  function automatic int packet_start(input int packet);
    int found;
    found = 0;
    for (int k = 0; k < beat_total; k++) begin
      if (found == packet)
        return k;
      if (stream_mem[k + 1][64])
        found++;
    end
    return beat_total;
  endfunction

  task automatic open_beats(input int at, input int count);
    for (int k = beat_total - 1; k >= at; k--) begin
      stream_mem[k + count + 1] = stream_mem[k + 1];
      beat_gate[k + count]      = beat_gate[k];
      beat_clear[k + count]     = beat_clear[k];
    end
    for (int k = at; k < at + count; k++) begin
      beat_gate[k]  = 1'b0;
      beat_clear[k] = 1'b0;
    end
    beat_total += count;
    if (tail_reset >= at)
      tail_reset += count;
  endtask

  // Form 0 is a correct control packet, 1 ends on its header and 2 runs one beat past its length. A gated
  // payload waits for its result step, and a clear after the packet starts the next error from clear flags.
  task automatic add_control(input int at, input bit done_en, input bit error_en, input logic [3:0] mask = 4'd0,
                             input int form = 0, input bit clear = 1'b0, input bit gate = 1'b0);
    logic [63:0] payload;
    payload = {26'd0, mask, error_en, done_en, 15'd0, settings_before(at)};
    open_beats(at, form == 2 ? 3 : 2);
    stream_mem[at + 1] = {3'd0, form == 1, SYNC_WORD, 4'd1, 28'd0, 16'd1};
    stream_mem[at + 2] = {3'd0, form != 2, payload};
    if (form == 2)
      stream_mem[at + 3] = {3'd0, 1'b1, payload};
    beat_gate[at + 1] = gate;
    beat_clear[at + (form == 2 ? 2 : 1)] = clear;
  endtask

  task automatic add_beat(input int at, input logic [63:0] data, input bit clear);
    open_beats(at, 1);
    stream_mem[at + 1] = {3'd0, 1'b1, data};
    beat_clear[at]     = clear;
  endtask

  // The stream from here on follows a reset, once every result so far has left. No result is expected after
  // it unless added.
  task automatic add_tail_reset();
    add_beat(beat_total, 64'd0, 1'b0);
    tail_reset   = beat_total - 1;
    tail_results = expected_total;
    final_group  = 4'd0;
  endtask

  task automatic add_copy(input int at, input int count, input bit clear);
    open_beats(at, count);
    for (int k = 0; k < count; k++)
      stream_mem[at + k + 1] = copy_mem[k];
    beat_clear[at + count - 1] = clear;
  endtask

  // ====================================================================
  // Interrupt enables in the irq run
  // ====================================================================
  // The error interrupt is off from the flush beat to the end of the packet of unknown type, and the group
  // interrupt is turned off once the first group has left.
  task automatic add_enable_changes();
    int unknown;
    int after;
    unknown = -1;
    for (int k = 0; k < beat_total && unknown < 0; k++)
      if (stream_mem[k + 1][63:48] == SYNC_WORD && required_length(stream_mem[k + 1][47:44]) == 0)
        unknown = k;
    if (unknown >= 0) begin
      after = unknown;
      while (after < beat_total - 1 && !stream_mem[after + 1][64])
        after++;
      add_control(after + 1, 1'b1, 1'b1);
      add_control(1, 1'b1, 1'b0);
    end
    gate_beat = beat_total;
    add_control(beat_total, 1'b0, 1'b1);
  endtask

  // ====================================================================
  // Error masks against the ingest flags
  // ====================================================================
  // The mask_ingest run plays the malformed case, whose packets are counted here by their tlast beats:
  // 1 coupler cut short, 2 to 4 group 1, 5 coupler too long, 8 wrong length field, 11 unknown type, 12 no
  // sync, 14 reference truncated, 16 header with tlast, 21 reference of the wrong group. Additions are made
  // from the last to the first, so that the counts hold. The run opens with a beat without sync and with a
  // coupler followed by a loopback capture, which raise flags 0 and 1 alone under the reset mask.
  localparam int INGEST_PACKETS = 26;

  task automatic add_ingest_masks();
    int start [0:INGEST_PACKETS - 1];
    int copied;

    for (int n = 0; n < INGEST_PACKETS; n++)
      start[n] = packet_start(n);
    if (start[INGEST_PACKETS - 1] >= beat_total || start[3] - start[2] + start[5] - start[4] > COPY_MAX) begin
      $display("bench: case %s does not hold the packets of the %s run", case_name, test);
      $display("BENCH FAIL");
      $finish;
    end

    // Coupler of group 1, then its loopback capture
    copied = 0;
    for (int k = start[2]; k < start[3]; k++)
      copy_mem[copied++] = stream_mem[k + 1];
    for (int k = start[4]; k < start[5]; k++)
      copy_mem[copied++] = stream_mem[k + 1];

    //          before          done  error  mask     form  clear
    add_control(beat_total,     1'b1, 1'b1,  4'b1111, 0,    1'b1);
    add_control(start[21],      1'b1, 1'b1,  4'b0000, 1,    1'b1);
    add_control(start[16],      1'b1, 1'b1,  4'b0010, 0,    1'b1);
    add_control(start[13],      1'b1, 1'b0,  4'b1010, 0,    1'b1);
    add_control(start[12],      1'b1, 1'b1,  4'b1110, 0,    1'b1);
    add_control(start[11],      1'b1, 1'b1,  4'b0000, 2,    1'b1);
    add_control(start[8],       1'b1, 1'b1,  4'b0001, 0,    1'b1);
    add_control(start[6],       1'b1, 1'b1,  4'b1111, 0,    1'b0);
    add_control(start[5],       1'b1, 1'b1,  4'b1101, 0,    1'b1);
    add_control(start[2],       1'b1, 1'b1,  4'b0001, 0,    1'b0);
    add_control(start[1],       1'b1, 1'b1,  4'b0011, 0,    1'b1);
    add_copy(start[1], copied, 1'b1);
    add_beat(start[1], 64'd1, 1'b1);

    // The same after a reset that follows the full mask
    add_tail_reset();
    add_beat(beat_total, 64'd1, 1'b1);
    add_copy(beat_total, copied, 1'b0);
  endtask

  // ====================================================================
  // Error masks against the result flags
  // ====================================================================
  // The mask_result run plays the numerics case. Results 16 to 23 and 32 to 39 raise flag 2 alone, 24 to 31
  // flags 2 and 3, 40 to 47 flag 3 alone, and 63 and 127 end a group. A step holds its result at the head of
  // the stream for STEP_HOLD cycles, so that the next solve is in the output buffer and a burst across two
  // solves leaves on adjacent edges. It may then raise a lone clear, and it sends the last beat of its control
  // packet and takes its burst of results at phases set by its offset: at 0 the first event falls on the first
  // edge after the commit, a positive offset moves the commit that many edges later, and a negative one moves
  // the results. A meet of 0 or 1 raises sts_irq_clear at the edge of the first or second event. The control
  // packets stand after the case's own, whose payload waits for the first step so that result 16 meets the
  // reset mask. After a reset that follows the full mask, group 0 is played again and its results 16 and 40
  // raise flags 2 and 3 alone.
  int          step_total;
  int          step_result  [0:STEP_MAX - 1];
  int          step_kind    [0:STEP_MAX - 1];
  logic [3:0]  step_mask    [0:STEP_MAX - 1];
  bit          step_error   [0:STEP_MAX - 1];
  int          step_offset  [0:STEP_MAX - 1];
  bit          step_clear   [0:STEP_MAX - 1];
  int          step_meet    [0:STEP_MAX - 1];
  int          step_burst   [0:STEP_MAX - 1];
  int          step_payload [0:STEP_MAX - 1];

  task automatic add_step(input int result, input int kind, input logic [3:0] mask, input bit error_en,
                          input int offset, input bit clear, input int meet, input int burst);
    step_result[step_total] = result;
    step_kind[step_total]   = kind;
    step_mask[step_total]   = mask;
    step_error[step_total]  = error_en;
    step_offset[step_total] = offset;
    step_clear[step_total]  = clear;
    step_meet[step_total]   = meet;
    step_burst[step_total]  = burst;
    step_total++;
  endtask

  task automatic add_result_steps();
    int control;
    int next;

    control = -1;
    for (int k = 0; k + 1 < beat_total && control < 0; k++)
      if (control_at(k))
        control = k;
    if (control < 0 || expected_total < 128) begin
      $display("bench: case %s does not hold the control packet and results of the %s run", case_name, test);
      $display("BENCH FAIL");
      $finish;
    end

    // Kind 1 adds a control packet, 2 holds the case's own
    //       result  kind  mask     error  offset  clear  meet  burst
    add_step(16,     2,    4'b0000, 1'b1,   2,     1'b0,  -1,   1);
    add_step(17,     1,    4'b0100, 1'b1,   0,     1'b1,  -1,   3);
    add_step(20,     1,    4'b1011, 1'b1,  -4,     1'b0,  -1,   3);
    add_step(23,     0,    4'b0000, 1'b1,   0,     1'b0,   0,   2);
    add_step(25,     1,    4'b1100, 1'b1,   1,     1'b1,  -1,   1);
    add_step(26,     1,    4'b0000, 1'b1,  -4,     1'b1,  -1,   1);
    add_step(27,     1,    4'b0101, 1'b1,  -4,     1'b0,  -1,   1);
    add_step(28,     1,    4'b0101, 1'b0,  -8,     1'b1,  -1,   3);
    add_step(31,     1,    4'b0100, 1'b1,  -8,     1'b1,   1,   2);
    add_step(33,     1,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);
    add_step(34,     1,    4'b0100, 1'b1,  -4,     1'b0,  -1,   5);
    add_step(39,     0,    4'b0000, 1'b1,   0,     1'b0,   0,   2);
    add_step(41,     1,    4'b1000, 1'b1,  -4,     1'b1,  -1,   1);
    add_step(42,     1,    4'b0111, 1'b1,  -4,     1'b0,  -1,   1);
    add_step(43,     0,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);
    add_step(63,     1,    4'b1111, 1'b1,  -4,     1'b1,  -1,   1);
    add_step(127,    0,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);
    add_step(168,    0,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);

    // Group 0 again after a reset
    for (int k = 0; k < packet_start(4) - 1; k++)
      copy_mem[k] = stream_mem[k + 2];
    add_tail_reset();
    add_copy(beat_total, packet_start(4) - 1, 1'b0);
    for (int k = 0; k < 64; k++)
      expected_mem[expected_total + k + 1] = expected_mem[k + 1];
    expected_total += 64;

    beat_gate[control + 1] = 1'b1;
    for (int n = step_total - 1; n >= 0; n--)
      if (step_kind[n] == 1)
        add_control(control + 2, 1'b1, step_error[n], step_mask[n], 0, 1'b0, 1'b1);

    // Payloads in stream order, one to each step that has one
    next = 0;
    for (int n = 0; n < step_total; n++) begin
      step_payload[n] = -1;
      if (step_kind[n] != 0) begin
        while (next < beat_total && !beat_gate[next])
          next++;
        step_payload[n] = next++;
      end
    end
  endtask

  // ====================================================================
  // Clock
  // ====================================================================
  realtime half_period;

  initial begin
    real period;
    period = 0.8138;
    void'($value$plusargs("period_ns=%f", period));
    half_period = period / 2.0;
    forever #(half_period) clk = ~clk;
  end

  // ====================================================================
  // Case loading and run settings
  // ====================================================================
  // Power-up: rst_n falls just after time 0, so that the reset is seen as
  // an edge from any start state
  initial begin
    #(0.1);
    rst_n = 1'b0;
  end

  initial begin
    int fd;

    rst_n         = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = 64'd0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b0;
    sts_irq_clear = 1'b0;
    scan_en       = 1'b0;
    scan_in       = 8'd0;

    cycle          = 0;
    errors         = 0;
    mismatches     = 0;
    loaded         = 1'b0;
    finished       = 1'b0;
    low_edges      = 0;
    since_release  = 0;
    released_once  = 1'b0;
    s_index        = 0;
    s_taken        = 1'b0;
    results_post   = 0;
    results_pre    = 0;
    mid_reset_begun = 1'b0;
    mid_reset_done = 1'b0;
    m_pending      = 1'b0;
    m_pending_data = 64'd0;
    m_pending_last = 1'b0;
    p_valid_sample = 1'b0;
    p_fire         = 1'b0;
    p_data         = 64'd0;
    p_last_sample  = 1'b0;
    q_fire         = 1'b0;
    q_data         = 64'd0;
    q_last_sample  = 1'b0;
    p_m_valid      = 1'b0;
    p_error        = 4'd0;
    p_group        = 4'd0;
    p_irq          = 1'b0;
    p_clear        = 1'b0;
    en_done        = 1'b1;
    en_error       = 1'b1;
    en_done_old    = 1'b1;
    en_error_old   = 1'b1;
    en_change_cycle = 0;
    parse_state    = 0;
    parse_kind     = 4'd0;
    parse_len      = 0;
    parse_count    = 0;
    first_set_in   = 1'b0;
    sets_in        = 0;
    last_progress  = 0;
    tail_start     = 0;
    busy_low_since = 0;
    busy_seen      = 1'b0;
    clear_used     = 1'b0;
    error_union    = 4'd0;
    solve_first    = 0;
    solve_last     = 0;
    solve_count    = 0;
    hold_start     = 0;
    hold_done      = 1'b0;
    hold_active    = 1'b0;
    hold_stall     = 0;
    resume_start   = 0;
    resume_beats   = 0;
    resume_open    = 1'b0;
    resume_latency = -1;
    event_count    = 0;
    irq_tests      = 0;
    done_rises     = 0;
    error_rises    = 0;
    irq_clears     = 0;
    groups_done    = 0;
    gate_beat      = -1;
    tail_reset     = -1;
    tail_results   = 0;
    tail_reset_done = 1'b0;
    mask_reset     = 1'b0;
    reset_rises    = 4'd0;
    mask_now       = 4'd0;
    prev_masked    = 1'b0;
    prev_open      = 1'b0;
    prev_clear     = 1'b0;
    for (int h = 0; h < 3; h++)
      mask_seen[h] = 4'd0;
    for (int h = 0; h < 2; h++) begin
      commit_edge[h] = 0;
      commit_old[h]  = 4'd0;
      commit_new[h]  = 4'd0;
    end

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 0.8138;
    void'($value$plusargs("period_ns=%f", period_ns));
    case (test)
      "mask_ingest": case_name = "malformed";
      "mask_result": case_name = "numerics";
      default:       case_name = test;
    endcase
    case_dir = {"tests/cases/", case_name, "/"};

    // Case files
    fd = $fopen({case_dir, "stream.hex"}, "r");
    if (fd == 0) begin
      $display("bench: cannot open %sstream.hex", case_dir);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(fd);
    fd = $fopen({case_dir, "expected.hex"}, "r");
    if (fd == 0) begin
      $display("bench: cannot open %sexpected.hex", case_dir);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(fd);
    fd = $fopen({case_dir, "plan.hex"}, "r");
    if (fd == 0) begin
      $display("bench: cannot open %splan.hex", case_dir);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(fd);

    stream_mem[0]   = '1;
    expected_mem[0] = '1;
    plan_mem[4]     = '1;
    $readmemh({case_dir, "stream.hex"}, stream_mem);
    $readmemh({case_dir, "expected.hex"}, expected_mem);
    $readmemh({case_dir, "plan.hex"}, plan_mem);

    beat_total     = int'(stream_mem[0][31:0]);
    expected_total = int'(expected_mem[0][31:0]);
    reset_beat     = plan_mem[0];
    reset_delay    = int'(plan_mem[1]);
    reset_len      = int'(plan_mem[2]);
    final_error    = plan_mem[3][3:0];
    final_group    = plan_mem[4][3:0];

    if ($isunknown(stream_mem[0]) || stream_mem[0][67:32] != 0 || beat_total < 1 || beat_total > STREAM_MAX - 8 ||
        $isunknown(expected_mem[0]) || expected_mem[0][67:32] != 0 || expected_total > RESULT_MAX ||
        $isunknown(plan_mem[4]) || plan_mem[4] == '1) begin
      $display("bench: case files of %s are missing or malformed", test);
      $display("BENCH FAIL");
      $finish;
    end

    // The mid-solve reset runs at the minimum length, whatever its plan gives
    if (test == "reset_solve")
      reset_len = MIN_RESET;
    mid_reset       = (reset_beat != NO_RESET) && (reset_beat != 0);
    first_reset_len = (reset_beat == 0) ? reset_len : DEFAULT_RESET;
    if (reset_beat != NO_RESET && (reset_len < MIN_RESET || reset_beat > beat_total)) begin
      $display("bench: reset plan of %s is out of range", test);
      $display("BENCH FAIL");
      $finish;
    end

    pre_total = 0;
    if (mid_reset) begin
      fd = $fopen({case_dir, "expected_pre.hex"}, "r");
      if (fd == 0) begin
        $display("bench: cannot open %sexpected_pre.hex", case_dir);
        $display("BENCH FAIL");
        $finish;
      end
      $fclose(fd);
      pre_mem[0] = '1;
      $readmemh({case_dir, "expected_pre.hex"}, pre_mem);
      pre_total = int'(pre_mem[0][31:0]);
      if ($isunknown(pre_mem[0]) || pre_mem[0][67:32] != 0 || pre_total > RESULT_MAX) begin
        $display("bench: expected_pre.hex of %s is malformed", test);
        $display("BENCH FAIL");
        $finish;
      end
    end

    // Traffic of each run
    s_gap_pct    = 10;
    m_ready_pct  = 75;
    m_hold_run   = 1'b0;
    irq_play     = 1'b0;
    ingest_masks = 1'b0;
    result_steps = 1'b0;
    measure      = 1'b0;
    case (test)
      "workload": begin
        s_gap_pct   = 0;
        m_ready_pct = 100;
        measure     = 1'b1;
      end
      "backpressure": begin
        s_gap_pct   = 20;
        m_ready_pct = 50;
        m_hold_run  = 1'b1;
      end
      "malformed":    s_gap_pct = 5;
      "numerics":     m_ready_pct = 90;
      "control":      s_gap_pct = 30;
      "reset_first": begin
        s_gap_pct   = 0;
        m_ready_pct = 100;
      end
      "irq": begin
        s_gap_pct   = 0;
        m_ready_pct = 100;
        irq_play    = 1'b1;
      end
      "mask_ingest": begin
        s_gap_pct    = 5;
        ingest_masks = 1'b1;
      end
      "mask_result": begin
        s_gap_pct    = 0;
        result_steps = 1'b1;
      end
      default: ;
    endcase

    if (irq_play)
      add_enable_changes();
    if (ingest_masks)
      add_ingest_masks();
    if (result_steps)
      add_result_steps();

    rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    for (int i = 0; i < test.len(); i++)
      rng = (rng ^ {24'd0, test[i]}) * 32'h0100_0193;
    if (rng == 0)
      rng = 1;

    cycle_limit = 20000 + 3 * beat_total + SOLVE_LIMIT * ((expected_total + pre_total) / 8)
                  + (m_hold_run ? HOLD_CYCLES : 0) + (irq_play || result_steps ? 64 * expected_total : 0);

    $display("bench: test %s, %0d beats, %0d results (%0d before reset), period %0.4f ns",
             test, beat_total, expected_total, pre_total, period_ns);
    if (mid_reset)
      $display("bench: reset before beat %0d after %0d cycles, %0d cycles low", reset_beat, reset_delay, reset_len);
    loaded = 1'b1;
  end

  // ====================================================================
  // Monitor: every check reads the values present at the rising edge
  // ====================================================================
  always @(posedge clk) begin
    bit          live;
    bit          quiet;
    bit          model;
    bit          fire_s;
    bit          fire_m;
    bit          done_event;
    logic [3:0]  kept;
    logic [3:0]  expect_error;
    logic [3:0]  rise;
    logic [3:0]  rise_open;
    logic [3:0]  rise_masked;
    logic [3:0]  mask_other;
    logic [3:0]  mask_used;
    logic [3:0]  expect_group;
    logic        expect_irq;
    logic        expect_irq_old;
    logic        irq_kept;
    logic [64:0] got;
    logic [64:0] want;

    cycle++;

    // Reset windows
    // Outputs are judged from the fourth edge of a reset, once the two synchronizer stages and the register that
    // takes the reset have acted, until the third edge after its release, the first that the released
    // registers can act on.
    if (rst_n !== 1'b1) begin
      low_edges++;
      since_release = 0;
      parse_state   = 0;
      first_set_in  = 1'b0;
      en_done       = 1'b1;
      en_error      = 1'b1;
      en_done_old   = 1'b1;
      en_error_old  = 1'b1;
      if (mask_now != 4'd0)
        mask_reset  = 1'b1;
      mask_now      = 4'd0;
      for (int h = 0; h < 3; h++)
        mask_seen[h] = 4'd0;
    end else begin
      if (low_edges > 0) begin
        since_release = 1;
        released_once = 1'b1;
      end else if (since_release < 1000000)
        since_release++;
      low_edges = 0;
    end
    quiet = (rst_n !== 1'b1 && low_edges >= SETTLE_EDGES) || (rst_n === 1'b1 && since_release <= QUIET_AFTER);
    live  = rst_n === 1'b1 && since_release > QUIET_AFTER;
    model = live && p_valid_sample;

    // The stream handshakes close as soon as rst_n falls, so no edge with
    // rst_n low may see a transfer
    if (rst_n !== 1'b1 && s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b0)
      report($sformatf("s_axis_tready is %b while rst_n is low", s_axis_tready));
    if (rst_n !== 1'b1 && m_axis_tvalid !== 1'b0)
      report($sformatf("m_axis_tvalid is %b while rst_n is low", m_axis_tvalid));

    if (quiet) begin
      if (s_axis_tready !== 1'b0)
        report($sformatf("s_axis_tready is %b in reset", s_axis_tready));
      if (m_axis_tvalid !== 1'b0)
        report($sformatf("m_axis_tvalid is %b in reset", m_axis_tvalid));
      if (sts_busy !== 1'b0 || sts_irq !== 1'b0 || sts_group !== 4'd0 || sts_error !== 4'd0)
        report($sformatf("status not cleared in reset: busy %b irq %b group %h error %b",
                         sts_busy, sts_irq, sts_group, sts_error));
    end
    if (live && since_release == READY_EDGE && s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1)
      report("s_axis_tready not high by the fourth edge after reset");

    // Until the first loopback capture after a reset is in, no set can be
    // complete, so no store is held and no header may wait for one
    if (live && since_release >= READY_EDGE && !first_set_in && s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1)
      report("s_axis_tready low before the first set after reset is in");

    // Input stream
    fire_s = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    if (fire_s && !live)
      report("s_axis transfer accepted in reset or within three edges of its release");
    if (fire_s && live) begin
      if (s_index >= beat_total || s_axis_tdata !== stream_mem[s_index + 1][63:0] ||
          s_axis_tlast !== stream_mem[s_index + 1][64])
        report("stream driver out of step");

      // Framing, to follow the interrupt enables
      case (parse_state)
        0: if (s_axis_tlast)
             parse_state = 1;
        1: begin
          if (s_axis_tdata[63:48] == SYNC_WORD && s_axis_tdata[47:44] == 4'd1 && s_axis_tlast)
            control_short++;
          if (s_axis_tdata[63:48] != SYNC_WORD || required_length(s_axis_tdata[47:44]) == 0 ||
              int'(s_axis_tdata[15:0]) != required_length(s_axis_tdata[47:44]) || s_axis_tlast)
            parse_state = s_axis_tlast ? 1 : 0;
          else begin
            parse_kind  = s_axis_tdata[47:44];
            parse_len   = int'(s_axis_tdata[15:0]);
            parse_count = 0;
            parse_state = 2;
          end
        end
        default: begin
          parse_count++;
          if (s_axis_tlast) begin
            if (parse_count == parse_len && parse_kind == 4'd4) begin
              first_set_in = 1'b1;
              sets_in++;
            end
            if (parse_count == parse_len && parse_kind == 4'd1 && s_axis_tdata[37:34] != mask_now) begin
              if ((mask_now & ~s_axis_tdata[37:34] & sts_error) != 4'd0 && sts_irq === 1'b0 && s_axis_tdata[33])
                unmask_held++;
              if ((~mask_now & s_axis_tdata[37:34] & sts_error) != 4'd0 && sts_irq === 1'b1)
                mask_held++;
              commit_edge[1] = commit_edge[0];
              commit_old[1]  = commit_old[0];
              commit_new[1]  = commit_new[0];
              commit_edge[0] = cycle;
              commit_old[0]  = mask_now;
              commit_new[0]  = s_axis_tdata[37:34];
              mask_now       = s_axis_tdata[37:34];
            end
            if (parse_count == parse_len && parse_kind == 4'd1 &&
                (en_done != s_axis_tdata[32] || en_error != s_axis_tdata[33])) begin
              en_done_old     = en_done;
              en_error_old    = en_error;
              en_done         = s_axis_tdata[32];
              en_error        = s_axis_tdata[33];
              en_change_cycle = cycle;
            end
            parse_state = 1;
          end else if (parse_count == parse_len) begin
            if (parse_kind == 4'd1)
              control_long++;
            parse_state = 0;
          end
        end
      endcase

      s_index++;
      s_taken = 1'b1;
      last_progress = cycle;
    end

    // Result stream protocol
    if (rst_n !== 1'b1)
      m_pending = 1'b0;
    if (m_pending && live &&
        (m_axis_tvalid !== 1'b1 || m_axis_tdata !== m_pending_data || m_axis_tlast !== m_pending_last))
      report($sformatf("m_axis beat changed before its transfer: valid %b, %s, was %s",
                       m_axis_tvalid, describe({m_axis_tlast, m_axis_tdata}),
                       describe({m_pending_last, m_pending_data})));

    // Results
    fire_m = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;
    got    = {m_axis_tlast, m_axis_tdata};
    if (fire_m && !quiet) begin
      last_progress = cycle;
      if (mid_reset && (!mid_reset_begun || rst_n !== 1'b1)) begin
        if (results_pre >= pre_total || got !== pre_mem[results_pre + 1][64:0]) begin
          mismatches++;
          if (mismatches <= SHOW_MAX) begin
            if (results_pre >= pre_total)
              report($sformatf("result %0d before reset is extra: %s", results_pre, describe(got)));
            else
              report($sformatf("result %0d before reset: got %s, expected %s",
                               results_pre, describe(got), describe(pre_mem[results_pre + 1][64:0])));
          end
        end
        results_pre++;
      end else begin
        want = expected_mem[results_post + 1][64:0];
        if (results_post >= expected_total || got !== want) begin
          mismatches++;
          if (mismatches <= SHOW_MAX) begin
            if (results_post >= expected_total)
              report($sformatf("result %0d is extra: %s", results_post, describe(got)));
            else if (got[63:0] === want[63:0])
              report($sformatf("result %0d: m_axis_tlast %b, expected %b, %s",
                               results_post, got[64], want[64], describe(got)));
            else
              report($sformatf("result %0d: got %s, expected %s", results_post, describe(got), describe(want)));
          end
        end
        results_post++;
        if (m_axis_tlast === 1'b1) begin
          if (solve_count == 0)
            solve_first = cycle;
          solve_last = cycle;
          solve_count++;
        end
      end
      if (irq_play && event_beat(m_axis_tdata))
        event_count++;
      if (m_axis_tdata[56:54] == 3'd7 && m_axis_tdata[59:57] == 3'd7)
        groups_done++;
    end
    m_pending      = live && m_axis_tvalid === 1'b1 && !fire_m;
    m_pending_data = m_axis_tdata;
    m_pending_last = m_axis_tlast;

    // Solver pace after the long stall
    // The stall leaves two solves in the output buffer and a third in the solver, with the next Gram matrix
    // drained, so the fourth solve after it depends on the solver alone. Its first beat is timed from the first
    // edge with m_axis_tready high, and at least four solves must have been waiting on complete sets.
    if (m_hold_run && hold_done && resume_start == 0 && m_axis_tready === 1'b1) begin
      resume_start = cycle;
      resume_open  = 1'b1;
      if (8 * sets_in - solve_count < HELD_SOLVES)
        report($sformatf("only %0d solves wait on complete sets when the long stall ends", 8 * sets_in - solve_count));
    end
    if (resume_open) begin
      if (resume_beats == HELD_BEATS && m_axis_tvalid === 1'b1) begin
        resume_latency = int'(cycle - resume_start);
        resume_open    = 1'b0;
      end else if (cycle - resume_start >= RESUME_LIMIT) begin
        report($sformatf("first beat of the fourth solve after the stall not valid within %0d cycles (%0d beats taken)",
                         RESUME_LIMIT, resume_beats));
        resume_open = 1'b0;
      end
      if (fire_m)
        resume_beats++;
    end

    // Status: group, flags and interrupt
    // A result transferred at one edge acts on the status at the next edge, the cycle after the transfer, so a
    // clear at that next edge meets it.
    if (model) begin
      done_event   = q_fire && q_data[56:54] == 3'd7 && q_data[59:57] == 3'd7;
      expect_group = q_fire && q_last_sample ? q_data[63:60] : p_group;
      kept         = p_error & ~{4{p_clear}};
      expect_error[3] = kept[3] | (q_fire && q_data[51:48] != 4'd0);
      expect_error[2] = kept[2] | (q_fire && q_data[53]);
      expect_error[1:0] = sts_error[1:0];
      if ((sts_error[1:0] & kept[1:0]) !== kept[1:0])
        report($sformatf("sts_error %b lost a flag without a clear (was %b)", sts_error, p_error));
      if (sts_error[3:2] !== expect_error[3:2])
        report($sformatf("sts_error %b, expected flags 3:2 = %b after the last result", sts_error, expect_error[3:2]));
      if (sts_group !== expect_group)
        report($sformatf("sts_group %0d, expected %0d", sts_group, expect_group));

      // A flag that rises under its bit of the error mask, as committed before the edge, sets no interrupt
      mask_used      = mask_seen[1 + COMMIT_LAG];
      rise           = expect_error & ~kept;
      rise_open      = rise & ~mask_used;
      rise_masked    = rise & mask_used;
      irq_kept       = p_irq && !p_clear;
      expect_irq     = irq_kept || ((rise_open != 4'd0) && en_error) || (done_event && en_done);
      expect_irq_old = irq_kept || ((rise_open != 4'd0) && en_error_old) || (done_event && en_done_old);
      if (sts_irq !== expect_irq && !(cycle - en_change_cycle <= ENABLE_SLACK && sts_irq === expect_irq_old))
        report($sformatf("sts_irq %b, expected %b (clear %b, flags %b to %b, mask %b, done %b)",
                         sts_irq, expect_irq, p_clear, p_error, sts_error, mask_used, done_event));

      if (sts_irq === 1'b1 && !(p_irq === 1'b1 && !p_clear)) begin
        if (done_event && en_done)
          done_rises++;
        if (rise != 4'd0 && en_error)
          error_rises++;
      end
      if (p_irq === 1'b1 && p_clear === 1'b1 && sts_irq === 1'b0)
        irq_clears++;

      // Mask cases reached, each counted only where a wrong mask would change the interrupt
      for (int i = 0; i < 4; i++) begin
        if (en_error && rise_masked[i] && !expect_irq)
          masked_rises[i]++;
        if (en_error && rise_open == 4'(1 << i) && mask_used != 4'd0 && !irq_kept && !(done_event && en_done))
          open_rises[i]++;
      end
      if (!en_error && cycle - en_change_cycle > ENABLE_SLACK && rise != 4'd0 && mask_used != 4'd0 && !expect_irq)
        disabled_rises++;
      for (int h = 0; h < 2; h++)
        if (cycle == commit_edge[h] + COMMIT_LAG + 1 || cycle == commit_edge[h] + COMMIT_LAG + 2) begin
          mask_other = cycle == commit_edge[h] + COMMIT_LAG + 2 ? commit_old[h] : commit_new[h];
          if (expect_irq != (irq_kept || ((rise & ~mask_other) != 4'd0 && en_error) || (done_event && en_done))) begin
            if (cycle == commit_edge[h] + COMMIT_LAG + 2)
              commit_next++;
            else
              commit_same++;
          end
        end
      if ((p_clear || prev_clear) && en_error &&
          ((prev_masked && rise_open != 4'd0) || (prev_open && rise_masked != 4'd0)))
        adjacent_events++;
      if (en_error && rise_masked != 4'd0 && rise_open == 4'd0 && p_clear && p_irq === 1'b1 && !(done_event && en_done))
        masked_meets++;
      if (done_event && en_done && mask_used == 4'hF && !irq_kept)
        done_masked++;
      for (int i = 0; i < 4; i++)
        if (mask_reset && en_error && rise_open == 4'(1 << i) && !irq_kept && !(done_event && en_done))
          reset_rises[i] = 1'b1;
      prev_masked = en_error && rise_masked != 4'd0;
      prev_open   = en_error && rise_open != 4'd0;
      prev_clear  = p_clear;

      if (m_axis_tvalid === 1'b1 && p_m_valid === 1'b1 && sts_busy !== 1'b1)
        report("sts_busy low while a result waits");
    end
    if (live) begin
      if (sts_busy === 1'b1)
        busy_seen = 1'b1;
      if (sts_busy !== 1'b0)
        busy_low_since = cycle;
      error_union = error_union | sts_error;
    end

    p_valid_sample = live || quiet;
    q_fire         = p_fire;
    q_data         = p_data;
    q_last_sample  = p_last_sample;
    p_fire         = fire_m && !quiet;
    p_data         = m_axis_tdata;
    p_last_sample  = m_axis_tlast === 1'b1;
    p_m_valid      = m_axis_tvalid;
    p_error        = sts_error;
    p_group        = sts_group;
    p_irq          = sts_irq;
    p_clear        = sts_irq_clear;
    mask_seen[2]   = mask_seen[1];
    mask_seen[1]   = mask_seen[0];
    mask_seen[0]   = mask_now;
    if (!model) begin
      prev_masked  = 1'b0;
      prev_open    = 1'b0;
      prev_clear   = 1'b0;
    end
    if (sts_irq_clear === 1'b1 && live)
      clear_used = 1'b1;

    // Mid-traffic reset bookkeeping
    if (mid_reset && !mid_reset_begun && rst_n !== 1'b1 && released_once)
      mid_reset_begun = 1'b1;
    if (mid_reset_begun && !mid_reset_done && rst_n === 1'b1)
      mid_reset_done = 1'b1;

    // Long hold of m_axis_tready
    if (hold_active) begin
      if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1)
        hold_stall++;
      last_progress = cycle;
    end

    // Watchdog
    if (loaded && !finished && (cycle - last_progress > IDLE_LIMIT || cycle > cycle_limit)) begin
      report($sformatf("watchdog: %0d of %0d beats sent, %0d of %0d results (%0d before reset), %0d cycles since a transfer",
                       s_index, beat_total, results_post, expected_total, results_pre, cycle - last_progress));
      finish_run();
    end

    // End of the run
    if (loaded && !finished && tail_start == 0 && s_index == beat_total && results_post >= expected_total &&
        (!mid_reset || mid_reset_done) && live)
      tail_start = cycle;
    if (!finished && tail_start != 0 && cycle - tail_start >= TAIL_CYCLES)
      finish_run();
  end

  // ====================================================================
  // Final checks
  // ====================================================================
  task automatic finish_run();
    finished = 1'b1;

    if (s_index != beat_total)
      report($sformatf("only %0d of %0d beats were accepted", s_index, beat_total));
    if (results_post != expected_total)
      report($sformatf("%0d results, expected %0d", results_post, expected_total));
    if (mid_reset && !mid_reset_done)
      report("the planned reset was not applied");
    if (mismatches > 0)
      report($sformatf("%0d result beats differ from the reference", mismatches));

    if (tail_start != 0) begin
      if (sts_busy !== 1'b0 || cycle - busy_low_since < TAIL_CYCLES / 2)
        report($sformatf("sts_busy is %b at the end, low for %0d cycles", sts_busy, cycle - busy_low_since));
      if (!busy_seen)
        report("sts_busy never rose");
      if (sts_group !== final_group)
        report($sformatf("sts_group %0d at the end, expected %0d", sts_group, final_group));
      if (clear_used) begin
        if (error_union !== final_error || (sts_error & ~final_error) != 4'd0)
          report($sformatf("sts_error flags seen %b, final %b, expected %b", error_union, sts_error, final_error));
      end else if (sts_error !== final_error)
        report($sformatf("sts_error %b at the end, expected %b", sts_error, final_error));
    end

    if (m_hold_run) begin
      $display("bench: m_axis_tready held low %0d cycles from cycle %0d, s_axis stalled %0d of them",
               HOLD_CYCLES, hold_start, hold_stall);
      if (resume_latency >= 0)
        $display("bench: fourth solve after the stall valid %0d cycles after its end (limit %0d)",
                 resume_latency, RESUME_LIMIT);
      else if (resume_start == 0)
        report("the long stall of m_axis_tready did not end");
    end
    if (ingest_masks || result_steps) begin
      $display("bench: flags 0 to 3 rose masked %0d %0d %0d %0d times, alone unmasked under a mask %0d %0d %0d %0d, %0d with irq_error_en at 0",
               masked_rises[0], masked_rises[1], masked_rises[2], masked_rises[3],
               open_rises[0], open_rises[1], open_rises[2], open_rises[3], disabled_rises);
      $display("bench: events met a mask commit at the next edge %0d and at its own edge %0d times",
               commit_next, commit_same);
      $display("bench: masked and unmasked events on adjacent edges at a clear %0d, masked events at a clear %0d",
               adjacent_events, masked_meets);
      $display("bench: set flags unmasked %0d and masked %0d times, groups ended under a full mask %0d",
               unmask_held, mask_held, done_masked);
      $display("bench: control packets ended on the header %0d, too long %0d; flags %b rose alone after the reset",
               control_short, control_long, reset_rises);
      if (ingest_masks &&
          (masked_rises[0] == 0 || masked_rises[1] == 0 || open_rises[0] == 0 || open_rises[1] == 0 ||
           disabled_rises == 0 || unmask_held == 0 || mask_held == 0 || done_masked == 0 ||
           control_short == 0 || control_long == 0 || reset_rises[1:0] != 2'b11))
        report("the mask cases of the ingest flags were not all reached");
      if (result_steps &&
          (masked_rises[2] == 0 || masked_rises[3] == 0 || open_rises[2] == 0 || open_rises[3] == 0 ||
           disabled_rises == 0 || commit_next == 0 || commit_same == 0 || adjacent_events == 0 ||
           masked_meets == 0 || unmask_held == 0 || mask_held == 0 || done_masked == 0 || step < step_total ||
           reset_rises[3:2] != 2'b11))
        report("the mask cases of the result flags were not all reached");
    end
    if (irq_play) begin
      $display("bench: sts_irq rose %0d times on a group, %0d on a flag, cleared %0d times; %0d events met a clear",
               done_rises, error_rises, irq_clears, irq_tests);
      if (done_rises == 0 || error_rises == 0 || irq_clears == 0 || irq_tests == 0)
        report("the interrupt cases were not all reached");
    end
    if (measure && solve_count > 1)
      $display("FIGURE solve_cycles %0d", (solve_last - solve_first + (solve_count - 1) / 2) / (solve_count - 1));
    $display("bench: %0d cycles, %0d beats in, %0d results out (%0d before reset), %0d errors",
             cycle, s_index, results_post, results_pre, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ====================================================================
  // Driver: inputs change on the falling edge
  // ====================================================================
  int  delay_count;
  int  idle_left;
  int  ready_left;
  bit  ready_level;
  int  play_state;
  int  play_wait;
  int  pause_left;
  int  last_event_seen;
  int unsigned clear_edge;
  int  step;
  int  step_phase;
  bit  step_ready;
  bit  step_clears;
  bit  payload_go;
  int  step_held;

  initial begin
    delay_count     = 0;
    idle_left       = 0;
    ready_left      = 0;
    ready_level     = 1'b1;
    play_state      = 0;
    play_wait       = 0;
    pause_left      = 0;
    last_event_seen = -1;
    clear_edge      = 0;
    step            = 0;
    step_phase      = -1;
    step_ready      = 1'b1;
    step_clears     = 1'b0;
    payload_go      = 1'b0;
    step_held       = 0;
  end

  always @(negedge clk) begin
    bit send;
    if (loaded && !finished) begin
      if (s_taken && beat_clear[s_index - 1]) begin
        pause_left = CLEAR_PAUSE;
        clear_edge = cycle + CLEAR_EDGES;
      end
      if (result_steps)
        play_steps();
      if (s_taken) begin
        s_axis_tvalid = 1'b0;
        s_taken       = 1'b0;
      end

      // Reset sequence
      if (rst_n !== 1'b1) begin
        if (low_edges >= (mid_reset_begun ? reset_len : first_reset_len))
          rst_n = 1'b1;
      end else if (mid_reset && !mid_reset_begun && s_index == int'(reset_beat)) begin
        if (delay_count >= reset_delay)
          rst_n = 1'b0;
        delay_count++;
      end else if (s_index == tail_reset && !tail_reset_done && results_post >= tail_results &&
                   s_axis_tvalid !== 1'b1 && cycle - last_progress > RESET_IDLE) begin
        rst_n           = 1'b0;
        tail_reset_done = 1'b1;
      end

      // Input stream
      if (s_axis_tvalid !== 1'b1 && s_index < beat_total) begin
        send = 1'b1;
        if (rst_n !== 1'b1)
          send = low_edges >= SETTLE_EDGES - 1;
        else if (mid_reset && !mid_reset_begun && s_index == int'(reset_beat))
          send = 1'b0;
        else if (pause_left > 0 || (s_index == gate_beat && groups_done == 0))
          send = 1'b0;
        else if ((beat_gate[s_index] && !payload_go) || (s_index == tail_reset && !tail_reset_done))
          send = 1'b0;
        else if (since_release >= 16) begin
          if (idle_left > 0) begin
            idle_left--;
            send = 1'b0;
          end else if (percent() < s_gap_pct) begin
            idle_left = int'(next_random() % 8);
            send = 1'b0;
          end
        end
        if (send) begin
          s_axis_tvalid = 1'b1;
          s_axis_tdata  = stream_mem[s_index + 1][63:0];
          s_axis_tlast  = stream_mem[s_index + 1][64];
        end else begin
          s_axis_tvalid = 1'b0;
          s_axis_tdata  = {next_random(), next_random()};
          s_axis_tlast  = next_random() % 2 == 0;
        end
      end
      if (pause_left > 0)
        pause_left--;

      // Result stream
      if (tail_start != 0)
        m_axis_tready = 1'b1;
      else if (m_hold_run && !hold_done && (hold_active || results_post >= expected_total / 4)) begin
        if (!hold_active) begin
          hold_active = 1'b1;
          hold_start  = cycle;
        end
        if (cycle - hold_start >= HOLD_CYCLES) begin
          hold_active = 1'b0;
          hold_done   = 1'b1;
        end
        m_axis_tready = hold_done;
      end else if (m_hold_run && hold_done && cycle - hold_start < HOLD_CYCLES + RESUME_CYCLES)
        m_axis_tready = 1'b1;
      else if (mid_reset && !mid_reset_begun && s_index + FILL_BEATS >= int'(reset_beat))
        m_axis_tready = 1'b0;
      else if (irq_play)
        play_interrupt();
      else if (result_steps)
        m_axis_tready = step_ready;
      else begin
        if (ready_left == 0) begin
          ready_level = percent() < m_ready_pct;
          ready_left  = 1 + int'(next_random() % 12);
        end
        ready_left--;
        m_axis_tready = ready_level;
      end
      if (ingest_masks || result_steps)
        sts_irq_clear = cycle + 1 == clear_edge || step_clears;
    end else if (finished) begin
      m_axis_tready = 1'b1;
      s_axis_tvalid = 1'b0;
    end
  end

  // Result steps of the mask_result run
  task automatic play_steps();
    int payload_at;
    int release_at;
    int meet_at;

    step_ready  = 1'b1;
    step_clears = 1'b0;
    payload_go  = 1'b0;
    if (step < step_total && step_phase < 0 && results_post > step_result[step]) begin
      report($sformatf("result %0d of step %0d left before its step", step_result[step], step));
      step++;
    end
    if (step < step_total && step_phase < 0 && results_post == step_result[step]) begin
      step_ready = 1'b0;
      step_held++;
      if (m_axis_tvalid === 1'b1 && step_held >= STEP_HOLD &&
          (step_payload[step] < 0 || (s_index == step_payload[step] && s_axis_tvalid !== 1'b1)))
        step_phase = 0;
    end

    if (step < step_total && step_phase >= 0) begin
      payload_at  = STEP_LEAD + (step_offset[step] > 0 ? step_offset[step] : 0);
      release_at  = STEP_LEAD + COMMIT_LAG + (step_offset[step] < 0 ? -step_offset[step] : 0);
      meet_at     = step_meet[step] >= 0 ? release_at + 1 + step_meet[step] : 0;
      step_ready  = step_phase >= release_at && step_phase < release_at + step_burst[step];
      step_clears = (step_phase == 0 && step_clear[step]) || (step_meet[step] >= 0 && step_phase == meet_at);
      payload_go  = step_payload[step] >= 0 && step_phase == payload_at;
      if (step_phase >= payload_at && step_phase >= release_at + step_burst[step] - 1 && step_phase >= meet_at) begin
        step_held = 0;
        step++;
        step_phase = -1;
      end else
        step_phase++;
    end
  endtask

  // Interrupt run: every other event beat is taken at an edge where sts_irq_clear is also high, and the beats
  // of unknown 7 of subband 7 in between follow a lone clear, so that the interrupt must rise again
  bit play_meet;

  task automatic play_interrupt();
    case (play_state)
      0: begin
        m_axis_tready = 1'b1;
        sts_irq_clear = 1'b0;
        if (rst_n === 1'b1 && since_release > 16 && m_axis_tvalid === 1'b1 && event_beat(m_axis_tdata) &&
            event_count != last_event_seen) begin
          last_event_seen = event_count;
          play_meet = event_count % 2 == 1;
          if ((play_meet && irq_tests < 8) || (m_axis_tdata[56:54] == 3'd7 && m_axis_tdata[59:57] == 3'd7)) begin
            m_axis_tready = 1'b0;
            pause_left    = 12;
            play_wait     = 0;
            play_state    = 1;
          end
        end else if (rst_n === 1'b1 && since_release > 16 && percent() == 0 && next_random() % 4 == 0)
          sts_irq_clear = 1'b1;
      end
      1: begin
        play_wait++;
        m_axis_tready = 1'b0;
        sts_irq_clear = play_meet ? play_wait >= 9 : play_wait == 6;
        if (play_wait == 10) begin
          m_axis_tready = 1'b1;
          if (play_meet)
            irq_tests++;
        end
        if (play_wait == 11)
          play_state = 2;
      end
      default: begin
        m_axis_tready = 1'b1;
        sts_irq_clear = 1'b0;
        play_state = 0;
      end
    endcase
  endtask

endmodule
