// ----------------------------------------------------------------------
// ccal_status.v    Error flags, last group, busy and interrupt
// ----------------------------------------------------------------------

module ccal_status (
  input         clk,
  input         rst,

  input         flag_malformed,
  input         flag_dropped,
  input         beat_sent,
  input  [15:0] beat_tag,
  input         beat_last,

  input         irq_done_en,
  input         irq_error_en,
  input  [3:0]  irq_error_mask,
  input         irq_clear_only,
  input  [3:0]  error_clear,
  input         sts_irq_clear,

  input         busy_ingest,
  input         busy_corr,
  input         busy_neq,
  input         busy_solver,
  input         busy_output,

  output        sts_busy,
  output [3:0]  sts_group,
  output [3:0]  sts_error,
  output        sts_irq
);

  reg         busy_q;
  reg  [3:0]  group_q;
  reg  [3:0]  error_q;
  reg         irq_q;

  // ======================================================================
  // Events
  // ======================================================================

  wire [3:0]  event_flags;

  assign event_flags[0] = flag_malformed;
  assign event_flags[1] = flag_dropped;
  assign event_flags[2] = beat_sent & beat_tag[5];
  assign event_flags[3] = beat_sent & (|beat_tag[3:0]);

  wire        unused_tag = beat_tag[4];

  wire        group_done = beat_sent & beat_last & (beat_tag[11:9] == 3'd7) & (beat_tag[8:6] == 3'd7);

  // The flags that error_clear leaves stay one net each through
  // synthesis, so that a metal-only change can take them from spare cells
  // in front of the clear's gates, whose path from the port is unchanged.
  (* keep *)
  wire [3:0]  error_left     = error_q & ~error_clear;

  // sts_irq_clear acts at the edge where it is high, so it meets the flag
  // registers directly; an event at the same edge still sets its flag.
  // The mask is applied to the events ahead of that gate, to keep the
  // clear's path from the port as short as before the mask.
  wire [3:0]  event_unmasked = event_flags & ~irq_error_mask;
  wire [3:0]  error_kept     = sts_irq_clear ? 4'd0 : error_left;
  wire [3:0]  error_rise     = event_unmasked & ~error_kept;
  wire        irq_kept       = ~sts_irq_clear & irq_q;
  wire        irq_set        = ((|error_rise) & irq_error_en) | (group_done & irq_done_en);

  // A flag named by error_clear is cleared as sts_irq_clear clears it, so
  // an event at that edge rises again. Only the flag registers see the
  // clear gated by irq_clear_only. The flags that they keep stay one net
  // each too, so that the gate sits just ahead of the flag's own gate.
  wire        flag_clear     = sts_irq_clear & ~irq_clear_only;

  (* keep *)
  wire [3:0]  error_held     = flag_clear ? 4'd0 : error_left;

  // ======================================================================
  // Registers
  // ======================================================================

  always @(posedge clk) begin
    if (rst) begin
      busy_q  <= 1'b0;
      group_q <= 4'd0;
      error_q <= 4'd0;
      irq_q   <= 1'b0;
    end else begin
      busy_q  <= busy_ingest | busy_corr | busy_neq | busy_solver | busy_output;
      error_q <= error_held | event_flags;
      irq_q   <= irq_kept | irq_set;
      if (beat_sent && beat_last)
        group_q <= beat_tag[15:12];
    end
  end

  assign sts_busy  = busy_q;
  assign sts_group = group_q;
  assign sts_error = error_q;
  assign sts_irq   = irq_q;

endmodule
