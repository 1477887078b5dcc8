Release 1.1 bench: the runs mask_ingest and mask_result follow irq_error_mask exactly, and the reset
simulation raises flag 0 after a clear. Applied with patch -p1 to a copy of the tree by make eco-src.

diff --git a/tb/ccal_tb.sv b/tb/ccal_tb.sv
index b91482f..a11d4a3 100644
--- a/tb/ccal_tb.sv
+++ b/tb/ccal_tb.sv
@@ -28,6 +28,17 @@ module ccal_tb;
   localparam int MIN_RESET     = 8;
   localparam int ENABLE_SLACK  = 4;
   localparam int FILL_BEATS    = 200;
+  localparam int STEP_MAX      = 24;
+  localparam int COPY_MAX      = 2048;
+  localparam int CLEAR_EDGES   = 3;
+  localparam int CLEAR_PAUSE   = 4;
+  localparam int STEP_LEAD     = 2;
+  localparam int STEP_HOLD     = 1000;
+  localparam int RESET_IDLE    = 16;
+
+  // Edges from the transfer of a control packet's last beat to the commit of
+  // its values, since the ingest registers each beat first (interface 3.2).
+  localparam int COMMIT_LAG    = 1;
 
   localparam logic [15:0] SYNC_WORD = 16'hCA1B;
   localparam logic [31:0] NO_RESET  = 32'hFFFF_FFFF;
@@ -84,6 +95,7 @@ module ccal_tb;
   logic [31:0] plan_mem     [0:4];
 
   string       test;
+  string       case_name;
   string       case_dir;
   real         period_ns;
   int          seed;
@@ -104,8 +116,20 @@ module ccal_tb;
   int          m_ready_pct;
   bit          m_hold_run;
   bit          irq_play;
+  bit          ingest_masks;
+  bit          result_steps;
   bit          measure;
 
+  // Bench-added beats: a payload held for a result step, a lone clear after the beat
+  bit          beat_gate  [0:STREAM_MAX];
+  bit          beat_clear [0:STREAM_MAX];
+  logic [67:0] copy_mem   [0:COPY_MAX];
+
+  // Reset before beat tail_reset, once tail_results have left
+  int          tail_reset;
+  int          tail_results;
+  bit          tail_reset_done;
+
   // ====================================================================
   // Checking state
   // ====================================================================
@@ -186,6 +210,32 @@ module ccal_tb;
   int          groups_done;
   int          gate_beat;
 
+  // Error mask as committed, and as it stood one to three edges back
+  logic [3:0]  mask_now;
+  logic [3:0]  mask_seen [0:2];
+  int unsigned commit_edge [0:1];
+  logic [3:0]  commit_old  [0:1];
+  logic [3:0]  commit_new  [0:1];
+  bit          prev_masked;
+  bit          prev_open;
+  bit          prev_clear;
+
+  // Mask cases reached
+  int          masked_rises [0:3];
+  int          open_rises   [0:3];
+  int          disabled_rises;
+  int          commit_next;
+  int          commit_same;
+  int          adjacent_events;
+  int          masked_meets;
+  int          unmask_held;
+  int          mask_held;
+  int          done_masked;
+  int          control_short;
+  int          control_long;
+  bit          mask_reset;
+  logic [3:0]  reset_rises;
+
   // ====================================================================
   // Functions
   // ====================================================================
@@ -238,31 +288,94 @@ module ccal_tb;
   endfunction
 
   // ====================================================================
-  // Interrupt enables in the irq run
+  // Bench-added packets
   // ====================================================================
-  // Control packets are added to the stream to switch the interrupt enables. Each repeats the pivot shift and
-  // pilot seed committed before it, so no result changes: the error interrupt is off from the flush beat to the
-  // end of the packet of unknown type, and the group interrupt is turned off once the first group has left.
+  // A control packet that the bench adds repeats the pivot shift and pilot seed committed before it, so no
+  // result changes. A header counts only after a tlast beat, because the malformed case hides a control
+  // packet in a discard.
+  function automatic bit control_at(input int k);
+    return k > 0 && stream_mem[k][64] && stream_mem[k + 1][63:48] == SYNC_WORD && stream_mem[k + 1][47:44] == 4'd1 &&
+           stream_mem[k + 1][15:0] == 16'd1 && !stream_mem[k + 1][64] && stream_mem[k + 2][64];
+  endfunction
+
   function automatic logic [16:0] settings_before(input int limit);
     logic [16:0] settings;
     settings = {9'h1FF, 4'd0, 4'd10};
     for (int k = 0; k + 1 < limit; k++)
-      if (stream_mem[k + 1][63:48] == SYNC_WORD && stream_mem[k + 1][47:44] == 4'd1 &&
-          stream_mem[k + 1][15:0] == 16'd1 && !stream_mem[k + 1][64] && stream_mem[k + 2][64])
+      if (control_at(k))
         settings = stream_mem[k + 2][16:0];
     return settings;
   endfunction
 
-  task automatic add_control(input int at, input bit done_en, input bit error_en);
-    logic [16:0] settings;
-    settings = settings_before(at);
-    for (int k = beat_total - 1; k >= at; k--)
-      stream_mem[k + 3] = stream_mem[k + 1];
-    stream_mem[at + 1] = {4'd0, SYNC_WORD, 4'd1, 28'd0, 16'd1};
-    stream_mem[at + 2] = {4'd1, 30'd0, error_en, done_en, 15'd0, settings};
-    beat_total += 2;
+  function automatic int packet_start(input int packet);
+    int found;
+    found = 0;
+    for (int k = 0; k < beat_total; k++) begin
+      if (found == packet)
+        return k;
+      if (stream_mem[k + 1][64])
+        found++;
+    end
+    return beat_total;
+  endfunction
+
+  task automatic open_beats(input int at, input int count);
+    for (int k = beat_total - 1; k >= at; k--) begin
+      stream_mem[k + count + 1] = stream_mem[k + 1];
+      beat_gate[k + count]      = beat_gate[k];
+      beat_clear[k + count]     = beat_clear[k];
+    end
+    for (int k = at; k < at + count; k++) begin
+      beat_gate[k]  = 1'b0;
+      beat_clear[k] = 1'b0;
+    end
+    beat_total += count;
+    if (tail_reset >= at)
+      tail_reset += count;
+  endtask
+
+  // Form 0 is a correct control packet, 1 ends on its header and 2 runs one beat past its length. A gated
+  // payload waits for its result step, and a clear after the packet starts the next error from clear flags.
+  task automatic add_control(input int at, input bit done_en, input bit error_en, input logic [3:0] mask = 4'd0,
+                             input int form = 0, input bit clear = 1'b0, input bit gate = 1'b0);
+    logic [63:0] payload;
+    payload = {26'd0, mask, error_en, done_en, 15'd0, settings_before(at)};
+    open_beats(at, form == 2 ? 3 : 2);
+    stream_mem[at + 1] = {3'd0, form == 1, SYNC_WORD, 4'd1, 28'd0, 16'd1};
+    stream_mem[at + 2] = {3'd0, form != 2, payload};
+    if (form == 2)
+      stream_mem[at + 3] = {3'd0, 1'b1, payload};
+    beat_gate[at + 1] = gate;
+    beat_clear[at + (form == 2 ? 2 : 1)] = clear;
+  endtask
+
+  task automatic add_beat(input int at, input logic [63:0] data, input bit clear);
+    open_beats(at, 1);
+    stream_mem[at + 1] = {3'd0, 1'b1, data};
+    beat_clear[at]     = clear;
   endtask
 
+  // The stream from here on follows a reset, once every result so far has left. No result is expected after
+  // it unless added.
+  task automatic add_tail_reset();
+    add_beat(beat_total, 64'd0, 1'b0);
+    tail_reset   = beat_total - 1;
+    tail_results = expected_total;
+    final_group  = 4'd0;
+  endtask
+
+  task automatic add_copy(input int at, input int count, input bit clear);
+    open_beats(at, count);
+    for (int k = 0; k < count; k++)
+      stream_mem[at + k + 1] = copy_mem[k];
+    beat_clear[at + count - 1] = clear;
+  endtask
+
+  // ====================================================================
+  // Interrupt enables in the irq run
+  // ====================================================================
+  // The error interrupt is off from the flush beat to the end of the packet of unknown type, and the group
+  // interrupt is turned off once the first group has left.
   task automatic add_enable_changes();
     int unknown;
     int after;
@@ -281,6 +394,154 @@ module ccal_tb;
     add_control(beat_total, 1'b0, 1'b1);
   endtask
 
+  // ====================================================================
+  // Error masks against the ingest flags
+  // ====================================================================
+  // The mask_ingest run plays the malformed case, whose packets are counted here by their tlast beats:
+  // 1 coupler cut short, 2 to 4 group 1, 5 coupler too long, 8 wrong length field, 11 unknown type, 12 no
+  // sync, 14 reference truncated, 16 header with tlast, 21 reference of the wrong group. Additions are made
+  // from the last to the first, so that the counts hold. The run opens with a beat without sync and with a
+  // coupler followed by a loopback capture, which raise flags 0 and 1 alone under the reset mask.
+  localparam int INGEST_PACKETS = 26;
+
+  task automatic add_ingest_masks();
+    int start [0:INGEST_PACKETS - 1];
+    int copied;
+
+    for (int n = 0; n < INGEST_PACKETS; n++)
+      start[n] = packet_start(n);
+    if (start[INGEST_PACKETS - 1] >= beat_total || start[3] - start[2] + start[5] - start[4] > COPY_MAX) begin
+      $display("bench: case %s does not hold the packets of the %s run", case_name, test);
+      $display("BENCH FAIL");
+      $finish;
+    end
+
+    // Coupler of group 1, then its loopback capture
+    copied = 0;
+    for (int k = start[2]; k < start[3]; k++)
+      copy_mem[copied++] = stream_mem[k + 1];
+    for (int k = start[4]; k < start[5]; k++)
+      copy_mem[copied++] = stream_mem[k + 1];
+
+    //          before          done  error  mask     form  clear
+    add_control(beat_total,     1'b1, 1'b1,  4'b1111, 0,    1'b1);
+    add_control(start[21],      1'b1, 1'b1,  4'b0000, 1,    1'b1);
+    add_control(start[16],      1'b1, 1'b1,  4'b0010, 0,    1'b1);
+    add_control(start[13],      1'b1, 1'b0,  4'b1010, 0,    1'b1);
+    add_control(start[12],      1'b1, 1'b1,  4'b1110, 0,    1'b1);
+    add_control(start[11],      1'b1, 1'b1,  4'b0000, 2,    1'b1);
+    add_control(start[8],       1'b1, 1'b1,  4'b0001, 0,    1'b1);
+    add_control(start[6],       1'b1, 1'b1,  4'b1111, 0,    1'b0);
+    add_control(start[5],       1'b1, 1'b1,  4'b1101, 0,    1'b1);
+    add_control(start[2],       1'b1, 1'b1,  4'b0001, 0,    1'b0);
+    add_control(start[1],       1'b1, 1'b1,  4'b0011, 0,    1'b1);
+    add_copy(start[1], copied, 1'b1);
+    add_beat(start[1], 64'd1, 1'b1);
+
+    // The same after a reset that follows the full mask
+    add_tail_reset();
+    add_beat(beat_total, 64'd1, 1'b1);
+    add_copy(beat_total, copied, 1'b0);
+  endtask
+
+  // ====================================================================
+  // Error masks against the result flags
+  // ====================================================================
+  // The mask_result run plays the numerics case. Results 16 to 23 and 32 to 39 raise flag 2 alone, 24 to 31
+  // flags 2 and 3, 40 to 47 flag 3 alone, and 63 and 127 end a group. A step holds its result at the head of
+  // the stream for STEP_HOLD cycles, so that the next solve is in the output buffer and a burst across two
+  // solves leaves on adjacent edges. It may then raise a lone clear, and it sends the last beat of its control
+  // packet and takes its burst of results at phases set by its offset: at 0 the first event falls on the first
+  // edge after the commit, a positive offset moves the commit that many edges later, and a negative one moves
+  // the results. A meet of 0 or 1 raises sts_irq_clear at the edge of the first or second event. The control
+  // packets stand after the case's own, whose payload waits for the first step so that result 16 meets the
+  // reset mask. After a reset that follows the full mask, group 0 is played again and its results 16 and 40
+  // raise flags 2 and 3 alone.
+  int          step_total;
+  int          step_result  [0:STEP_MAX - 1];
+  int          step_kind    [0:STEP_MAX - 1];
+  logic [3:0]  step_mask    [0:STEP_MAX - 1];
+  bit          step_error   [0:STEP_MAX - 1];
+  int          step_offset  [0:STEP_MAX - 1];
+  bit          step_clear   [0:STEP_MAX - 1];
+  int          step_meet    [0:STEP_MAX - 1];
+  int          step_burst   [0:STEP_MAX - 1];
+  int          step_payload [0:STEP_MAX - 1];
+
+  task automatic add_step(input int result, input int kind, input logic [3:0] mask, input bit error_en,
+                          input int offset, input bit clear, input int meet, input int burst);
+    step_result[step_total] = result;
+    step_kind[step_total]   = kind;
+    step_mask[step_total]   = mask;
+    step_error[step_total]  = error_en;
+    step_offset[step_total] = offset;
+    step_clear[step_total]  = clear;
+    step_meet[step_total]   = meet;
+    step_burst[step_total]  = burst;
+    step_total++;
+  endtask
+
+  task automatic add_result_steps();
+    int control;
+    int next;
+
+    control = -1;
+    for (int k = 0; k + 1 < beat_total && control < 0; k++)
+      if (control_at(k))
+        control = k;
+    if (control < 0 || expected_total < 128) begin
+      $display("bench: case %s does not hold the control packet and results of the %s run", case_name, test);
+      $display("BENCH FAIL");
+      $finish;
+    end
+
+    // Kind 1 adds a control packet, 2 holds the case's own
+    //       result  kind  mask     error  offset  clear  meet  burst
+    add_step(16,     2,    4'b0000, 1'b1,   2,     1'b0,  -1,   1);
+    add_step(17,     1,    4'b0100, 1'b1,   0,     1'b1,  -1,   3);
+    add_step(20,     1,    4'b1011, 1'b1,  -4,     1'b0,  -1,   3);
+    add_step(23,     0,    4'b0000, 1'b1,   0,     1'b0,   0,   2);
+    add_step(25,     1,    4'b1100, 1'b1,   1,     1'b1,  -1,   1);
+    add_step(26,     1,    4'b0000, 1'b1,  -4,     1'b1,  -1,   1);
+    add_step(27,     1,    4'b0101, 1'b1,  -4,     1'b0,  -1,   1);
+    add_step(28,     1,    4'b0101, 1'b0,  -8,     1'b1,  -1,   3);
+    add_step(31,     1,    4'b0100, 1'b1,  -8,     1'b1,   1,   2);
+    add_step(33,     1,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);
+    add_step(34,     1,    4'b0100, 1'b1,  -4,     1'b0,  -1,   5);
+    add_step(39,     0,    4'b0000, 1'b1,   0,     1'b0,   0,   2);
+    add_step(41,     1,    4'b1000, 1'b1,  -4,     1'b1,  -1,   1);
+    add_step(42,     1,    4'b0111, 1'b1,  -4,     1'b0,  -1,   1);
+    add_step(43,     0,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);
+    add_step(63,     1,    4'b1111, 1'b1,  -4,     1'b1,  -1,   1);
+    add_step(127,    0,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);
+    add_step(168,    0,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);
+
+    // Group 0 again after a reset
+    for (int k = 0; k < packet_start(4) - 1; k++)
+      copy_mem[k] = stream_mem[k + 2];
+    add_tail_reset();
+    add_copy(beat_total, packet_start(4) - 1, 1'b0);
+    for (int k = 0; k < 64; k++)
+      expected_mem[expected_total + k + 1] = expected_mem[k + 1];
+    expected_total += 64;
+
+    beat_gate[control + 1] = 1'b1;
+    for (int n = step_total - 1; n >= 0; n--)
+      if (step_kind[n] == 1)
+        add_control(control + 2, 1'b1, step_error[n], step_mask[n], 0, 1'b0, 1'b1);
+
+    // Payloads in stream order, one to each step that has one
+    next = 0;
+    for (int n = 0; n < step_total; n++) begin
+      step_payload[n] = -1;
+      if (step_kind[n] != 0) begin
+        while (next < beat_total && !beat_gate[next])
+          next++;
+        step_payload[n] = next++;
+      end
+    end
+  endtask
+
   // ====================================================================
   // Clock
   // ====================================================================
@@ -380,6 +641,22 @@ module ccal_tb;
     irq_clears     = 0;
     groups_done    = 0;
     gate_beat      = -1;
+    tail_reset     = -1;
+    tail_results   = 0;
+    tail_reset_done = 1'b0;
+    mask_reset     = 1'b0;
+    reset_rises    = 4'd0;
+    mask_now       = 4'd0;
+    prev_masked    = 1'b0;
+    prev_open      = 1'b0;
+    prev_clear     = 1'b0;
+    for (int h = 0; h < 3; h++)
+      mask_seen[h] = 4'd0;
+    for (int h = 0; h < 2; h++) begin
+      commit_edge[h] = 0;
+      commit_old[h]  = 4'd0;
+      commit_new[h]  = 4'd0;
+    end
 
     if (!$value$plusargs("test=%s", test))
       test = "workload";
@@ -387,7 +664,12 @@ module ccal_tb;
     void'($value$plusargs("seed=%d", seed));
     period_ns = 0.8138;
     void'($value$plusargs("period_ns=%f", period_ns));
-    case_dir = {"tests/cases/", test, "/"};
+    case (test)
+      "mask_ingest": case_name = "malformed";
+      "mask_result": case_name = "numerics";
+      default:       case_name = test;
+    endcase
+    case_dir = {"tests/cases/", case_name, "/"};
 
     // Case files
     fd = $fopen({case_dir, "stream.hex"}, "r");
@@ -466,11 +748,13 @@ module ccal_tb;
     end
 
     // Traffic of each run
-    s_gap_pct   = 10;
-    m_ready_pct = 75;
-    m_hold_run  = 1'b0;
-    irq_play    = 1'b0;
-    measure     = 1'b0;
+    s_gap_pct    = 10;
+    m_ready_pct  = 75;
+    m_hold_run   = 1'b0;
+    irq_play     = 1'b0;
+    ingest_masks = 1'b0;
+    result_steps = 1'b0;
+    measure      = 1'b0;
     case (test)
       "workload": begin
         s_gap_pct   = 0;
@@ -494,11 +778,23 @@ module ccal_tb;
         m_ready_pct = 100;
         irq_play    = 1'b1;
       end
+      "mask_ingest": begin
+        s_gap_pct    = 5;
+        ingest_masks = 1'b1;
+      end
+      "mask_result": begin
+        s_gap_pct    = 0;
+        result_steps = 1'b1;
+      end
       default: ;
     endcase
 
     if (irq_play)
       add_enable_changes();
+    if (ingest_masks)
+      add_ingest_masks();
+    if (result_steps)
+      add_result_steps();
 
     rng = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
     for (int i = 0; i < test.len(); i++)
@@ -507,7 +803,7 @@ module ccal_tb;
       rng = 1;
 
     cycle_limit = 20000 + 3 * beat_total + SOLVE_LIMIT * ((expected_total + pre_total) / 8)
-                  + (m_hold_run ? HOLD_CYCLES : 0) + (irq_play ? 64 * expected_total : 0);
+                  + (m_hold_run ? HOLD_CYCLES : 0) + (irq_play || result_steps ? 64 * expected_total : 0);
 
     $display("bench: test %s, %0d beats, %0d results (%0d before reset), period %0.4f ns",
              test, beat_total, expected_total, pre_total, period_ns);
@@ -529,9 +825,14 @@ module ccal_tb;
     logic [3:0]  kept;
     logic [3:0]  expect_error;
     logic [3:0]  rise;
+    logic [3:0]  rise_open;
+    logic [3:0]  rise_masked;
+    logic [3:0]  mask_other;
+    logic [3:0]  mask_used;
     logic [3:0]  expect_group;
     logic        expect_irq;
     logic        expect_irq_old;
+    logic        irq_kept;
     logic [64:0] got;
     logic [64:0] want;
 
@@ -550,6 +851,11 @@ module ccal_tb;
       en_error      = 1'b1;
       en_done_old   = 1'b1;
       en_error_old  = 1'b1;
+      if (mask_now != 4'd0)
+        mask_reset  = 1'b1;
+      mask_now      = 4'd0;
+      for (int h = 0; h < 3; h++)
+        mask_seen[h] = 4'd0;
     end else begin
       if (low_edges > 0) begin
         since_release = 1;
@@ -600,6 +906,8 @@ module ccal_tb;
         0: if (s_axis_tlast)
              parse_state = 1;
         1: begin
+          if (s_axis_tdata[63:48] == SYNC_WORD && s_axis_tdata[47:44] == 4'd1 && s_axis_tlast)
+            control_short++;
           if (s_axis_tdata[63:48] != SYNC_WORD || required_length(s_axis_tdata[47:44]) == 0 ||
               int'(s_axis_tdata[15:0]) != required_length(s_axis_tdata[47:44]) || s_axis_tlast)
             parse_state = s_axis_tlast ? 1 : 0;
@@ -617,6 +925,19 @@ module ccal_tb;
               first_set_in = 1'b1;
               sets_in++;
             end
+            if (parse_count == parse_len && parse_kind == 4'd1 && s_axis_tdata[37:34] != mask_now) begin
+              if ((mask_now & ~s_axis_tdata[37:34] & sts_error) != 4'd0 && sts_irq === 1'b0 && s_axis_tdata[33])
+                unmask_held++;
+              if ((~mask_now & s_axis_tdata[37:34] & sts_error) != 4'd0 && sts_irq === 1'b1)
+                mask_held++;
+              commit_edge[1] = commit_edge[0];
+              commit_old[1]  = commit_old[0];
+              commit_new[1]  = commit_new[0];
+              commit_edge[0] = cycle;
+              commit_old[0]  = mask_now;
+              commit_new[0]  = s_axis_tdata[37:34];
+              mask_now       = s_axis_tdata[37:34];
+            end
             if (parse_count == parse_len && parse_kind == 4'd1 &&
                 (en_done != s_axis_tdata[32] || en_error != s_axis_tdata[33])) begin
               en_done_old     = en_done;
@@ -626,8 +947,11 @@ module ccal_tb;
               en_change_cycle = cycle;
             end
             parse_state = 1;
-          end else if (parse_count == parse_len)
+          end else if (parse_count == parse_len) begin
+            if (parse_kind == 4'd1)
+              control_long++;
             parse_state = 0;
+          end
         end
       endcase
 
@@ -733,12 +1057,17 @@ module ccal_tb;
       if (sts_group !== expect_group)
         report($sformatf("sts_group %0d, expected %0d", sts_group, expect_group));
 
+      // A flag that rises under its bit of the error mask, as committed before the edge, sets no interrupt
+      mask_used      = mask_seen[1 + COMMIT_LAG];
       rise           = expect_error & ~kept;
-      expect_irq     = (p_irq && !p_clear) || ((rise != 4'd0) && en_error) || (done_event && en_done);
-      expect_irq_old = (p_irq && !p_clear) || ((rise != 4'd0) && en_error_old) || (done_event && en_done_old);
+      rise_open      = rise & ~mask_used;
+      rise_masked    = rise & mask_used;
+      irq_kept       = p_irq && !p_clear;
+      expect_irq     = irq_kept || ((rise_open != 4'd0) && en_error) || (done_event && en_done);
+      expect_irq_old = irq_kept || ((rise_open != 4'd0) && en_error_old) || (done_event && en_done_old);
       if (sts_irq !== expect_irq && !(cycle - en_change_cycle <= ENABLE_SLACK && sts_irq === expect_irq_old))
-        report($sformatf("sts_irq %b, expected %b (clear %b, flags %b to %b, done %b)",
-                         sts_irq, expect_irq, p_clear, p_error, sts_error, done_event));
+        report($sformatf("sts_irq %b, expected %b (clear %b, flags %b to %b, mask %b, done %b)",
+                         sts_irq, expect_irq, p_clear, p_error, sts_error, mask_used, done_event));
 
       if (sts_irq === 1'b1 && !(p_irq === 1'b1 && !p_clear)) begin
         if (done_event && en_done)
@@ -749,6 +1078,39 @@ module ccal_tb;
       if (p_irq === 1'b1 && p_clear === 1'b1 && sts_irq === 1'b0)
         irq_clears++;
 
+      // Mask cases reached, each counted only where a wrong mask would change the interrupt
+      for (int i = 0; i < 4; i++) begin
+        if (en_error && rise_masked[i] && !expect_irq)
+          masked_rises[i]++;
+        if (en_error && rise_open == 4'(1 << i) && mask_used != 4'd0 && !irq_kept && !(done_event && en_done))
+          open_rises[i]++;
+      end
+      if (!en_error && cycle - en_change_cycle > ENABLE_SLACK && rise != 4'd0 && mask_used != 4'd0 && !expect_irq)
+        disabled_rises++;
+      for (int h = 0; h < 2; h++)
+        if (cycle == commit_edge[h] + COMMIT_LAG + 1 || cycle == commit_edge[h] + COMMIT_LAG + 2) begin
+          mask_other = cycle == commit_edge[h] + COMMIT_LAG + 2 ? commit_old[h] : commit_new[h];
+          if (expect_irq != (irq_kept || ((rise & ~mask_other) != 4'd0 && en_error) || (done_event && en_done))) begin
+            if (cycle == commit_edge[h] + COMMIT_LAG + 2)
+              commit_next++;
+            else
+              commit_same++;
+          end
+        end
+      if ((p_clear || prev_clear) && en_error &&
+          ((prev_masked && rise_open != 4'd0) || (prev_open && rise_masked != 4'd0)))
+        adjacent_events++;
+      if (en_error && rise_masked != 4'd0 && rise_open == 4'd0 && p_clear && p_irq === 1'b1 && !(done_event && en_done))
+        masked_meets++;
+      if (done_event && en_done && mask_used == 4'hF && !irq_kept)
+        done_masked++;
+      for (int i = 0; i < 4; i++)
+        if (mask_reset && en_error && rise_open == 4'(1 << i) && !irq_kept && !(done_event && en_done))
+          reset_rises[i] = 1'b1;
+      prev_masked = en_error && rise_masked != 4'd0;
+      prev_open   = en_error && rise_open != 4'd0;
+      prev_clear  = p_clear;
+
       if (m_axis_tvalid === 1'b1 && p_m_valid === 1'b1 && sts_busy !== 1'b1)
         report("sts_busy low while a result waits");
     end
@@ -772,6 +1134,14 @@ module ccal_tb;
     p_group        = sts_group;
     p_irq          = sts_irq;
     p_clear        = sts_irq_clear;
+    mask_seen[2]   = mask_seen[1];
+    mask_seen[1]   = mask_seen[0];
+    mask_seen[0]   = mask_now;
+    if (!model) begin
+      prev_masked  = 1'b0;
+      prev_open    = 1'b0;
+      prev_clear   = 1'b0;
+    end
     if (sts_irq_clear === 1'b1 && live)
       clear_used = 1'b1;
 
@@ -841,6 +1211,30 @@ module ccal_tb;
       else if (resume_start == 0)
         report("the long stall of m_axis_tready did not end");
     end
+    if (ingest_masks || result_steps) begin
+      $display("bench: flags 0 to 3 rose masked %0d %0d %0d %0d times, alone unmasked under a mask %0d %0d %0d %0d, %0d with irq_error_en at 0",
+               masked_rises[0], masked_rises[1], masked_rises[2], masked_rises[3],
+               open_rises[0], open_rises[1], open_rises[2], open_rises[3], disabled_rises);
+      $display("bench: events met a mask commit at the next edge %0d and at its own edge %0d times",
+               commit_next, commit_same);
+      $display("bench: masked and unmasked events on adjacent edges at a clear %0d, masked events at a clear %0d",
+               adjacent_events, masked_meets);
+      $display("bench: set flags unmasked %0d and masked %0d times, groups ended under a full mask %0d",
+               unmask_held, mask_held, done_masked);
+      $display("bench: control packets ended on the header %0d, too long %0d; flags %b rose alone after the reset",
+               control_short, control_long, reset_rises);
+      if (ingest_masks &&
+          (masked_rises[0] == 0 || masked_rises[1] == 0 || open_rises[0] == 0 || open_rises[1] == 0 ||
+           disabled_rises == 0 || unmask_held == 0 || mask_held == 0 || done_masked == 0 ||
+           control_short == 0 || control_long == 0 || reset_rises[1:0] != 2'b11))
+        report("the mask cases of the ingest flags were not all reached");
+      if (result_steps &&
+          (masked_rises[2] == 0 || masked_rises[3] == 0 || open_rises[2] == 0 || open_rises[3] == 0 ||
+           disabled_rises == 0 || commit_next == 0 || commit_same == 0 || adjacent_events == 0 ||
+           masked_meets == 0 || unmask_held == 0 || mask_held == 0 || done_masked == 0 || step < step_total ||
+           reset_rises[3:2] != 2'b11))
+        report("the mask cases of the result flags were not all reached");
+    end
     if (irq_play) begin
       $display("bench: sts_irq rose %0d times on a group, %0d on a flag, cleared %0d times; %0d events met a clear",
                done_rises, error_rises, irq_clears, irq_tests);
@@ -869,6 +1263,13 @@ module ccal_tb;
   int  play_wait;
   int  pause_left;
   int  last_event_seen;
+  int unsigned clear_edge;
+  int  step;
+  int  step_phase;
+  bit  step_ready;
+  bit  step_clears;
+  bit  payload_go;
+  int  step_held;
 
   initial begin
     delay_count     = 0;
@@ -879,11 +1280,24 @@ module ccal_tb;
     play_wait       = 0;
     pause_left      = 0;
     last_event_seen = -1;
+    clear_edge      = 0;
+    step            = 0;
+    step_phase      = -1;
+    step_ready      = 1'b1;
+    step_clears     = 1'b0;
+    payload_go      = 1'b0;
+    step_held       = 0;
   end
 
   always @(negedge clk) begin
     bit send;
     if (loaded && !finished) begin
+      if (s_taken && beat_clear[s_index - 1]) begin
+        pause_left = CLEAR_PAUSE;
+        clear_edge = cycle + CLEAR_EDGES;
+      end
+      if (result_steps)
+        play_steps();
       if (s_taken) begin
         s_axis_tvalid = 1'b0;
         s_taken       = 1'b0;
@@ -897,6 +1311,10 @@ module ccal_tb;
         if (delay_count >= reset_delay)
           rst_n = 1'b0;
         delay_count++;
+      end else if (s_index == tail_reset && !tail_reset_done && results_post >= tail_results &&
+                   s_axis_tvalid !== 1'b1 && cycle - last_progress > RESET_IDLE) begin
+        rst_n           = 1'b0;
+        tail_reset_done = 1'b1;
       end
 
       // Input stream
@@ -908,6 +1326,8 @@ module ccal_tb;
           send = 1'b0;
         else if (pause_left > 0 || (s_index == gate_beat && groups_done == 0))
           send = 1'b0;
+        else if ((beat_gate[s_index] && !payload_go) || (s_index == tail_reset && !tail_reset_done))
+          send = 1'b0;
         else if (since_release >= 16) begin
           if (idle_left > 0) begin
             idle_left--;
@@ -949,6 +1369,8 @@ module ccal_tb;
         m_axis_tready = 1'b0;
       else if (irq_play)
         play_interrupt();
+      else if (result_steps)
+        m_axis_tready = step_ready;
       else begin
         if (ready_left == 0) begin
           ready_level = percent() < m_ready_pct;
@@ -957,12 +1379,51 @@ module ccal_tb;
         ready_left--;
         m_axis_tready = ready_level;
       end
+      if (ingest_masks || result_steps)
+        sts_irq_clear = cycle + 1 == clear_edge || step_clears;
     end else if (finished) begin
       m_axis_tready = 1'b1;
       s_axis_tvalid = 1'b0;
     end
   end
 
+  // Result steps of the mask_result run
+  task automatic play_steps();
+    int payload_at;
+    int release_at;
+    int meet_at;
+
+    step_ready  = 1'b1;
+    step_clears = 1'b0;
+    payload_go  = 1'b0;
+    if (step < step_total && step_phase < 0 && results_post > step_result[step]) begin
+      report($sformatf("result %0d of step %0d left before its step", step_result[step], step));
+      step++;
+    end
+    if (step < step_total && step_phase < 0 && results_post == step_result[step]) begin
+      step_ready = 1'b0;
+      step_held++;
+      if (m_axis_tvalid === 1'b1 && step_held >= STEP_HOLD &&
+          (step_payload[step] < 0 || (s_index == step_payload[step] && s_axis_tvalid !== 1'b1)))
+        step_phase = 0;
+    end
+
+    if (step < step_total && step_phase >= 0) begin
+      payload_at  = STEP_LEAD + (step_offset[step] > 0 ? step_offset[step] : 0);
+      release_at  = STEP_LEAD + COMMIT_LAG + (step_offset[step] < 0 ? -step_offset[step] : 0);
+      meet_at     = step_meet[step] >= 0 ? release_at + 1 + step_meet[step] : 0;
+      step_ready  = step_phase >= release_at && step_phase < release_at + step_burst[step];
+      step_clears = (step_phase == 0 && step_clear[step]) || (step_meet[step] >= 0 && step_phase == meet_at);
+      payload_go  = step_payload[step] >= 0 && step_phase == payload_at;
+      if (step_phase >= payload_at && step_phase >= release_at + step_burst[step] - 1 && step_phase >= meet_at) begin
+        step_held = 0;
+        step++;
+        step_phase = -1;
+      end else
+        step_phase++;
+    end
+  endtask
+
   // Interrupt run: every other event beat is taken at an edge where sts_irq_clear is also high, and the beats
   // of unknown 7 of subband 7 in between follow a lone clear, so that the interrupt must rise again
   bit play_meet;
diff --git a/tests/reset/reset_tb.sv b/tests/reset/reset_tb.sv
index 55b8595..aa10912 100644
--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -226,6 +226,7 @@ module reset_tb;
   int sent;
   int results;
   int out_beats;
+  bit flag_beats;
 
   always @(posedge clk) begin
     if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) sent <= sent + 1;
@@ -238,6 +239,10 @@ module reset_tb;
       s_axis_tvalid <= 1'b1;
       {s_axis_tlast, s_axis_tdata} <= stream[sent + 1][64:0];
     end
+    else if (flag_beats && sent < beats + 2) begin
+      s_axis_tvalid <= 1'b1;
+      {s_axis_tlast, s_axis_tdata} <= {1'b1, 64'd0};
+    end
     else begin
       s_axis_tvalid <= 1'b0;
       {s_axis_tlast, s_axis_tdata} <= '0;
@@ -279,6 +284,8 @@ module reset_tb;
   int cycles;
   int unknown;
   int quiet;
+  logic [3:0] error_end;
+  logic [3:0] group_end;
 
   always @(posedge clk) begin
     if (released) begin
@@ -357,6 +364,9 @@ module reset_tb;
   int compared;
   int mismatches;
   bit status_wrong;
+  bit flag_wrong;
+  logic irq_cleared;
+  logic [3:0] error_cleared;
 
   always @(posedge clk) begin
     if (expected_file != "" && !second && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
@@ -382,9 +392,29 @@ module reset_tb;
 
     if (expected_file != "" && !second && compared != expected_beats)
       mismatches++;
-    if (plan_file != "" && !second && {sts_error, sts_group} !== {plan[3][3:0], plan[4][3:0]})
+    error_end = sts_error;
+    group_end = sts_group;
+    if (plan_file != "" && !second && {error_end, group_end} !== {plan[3][3:0], plan[4][3:0]})
       status_wrong = 1'b1;
 
+    // Flag 0 from the reset values of the error mask and enable
+    // A clear, then two beats without sync, each with tlast. The first ends
+    // the discard after a reset, or is itself the error after a packet, so
+    // flag 0 rises exactly once and sts_irq must follow it.
+    @(negedge clk);
+    sts_irq_clear = 1'b1;
+    @(negedge clk);
+    sts_irq_clear = 1'b0;
+    irq_cleared   = sts_irq;
+    error_cleared = sts_error;
+    flag_beats    = 1'b1;
+    for (int edges = 0; edges < 40 && sent < beats + 2; edges++)
+      @(posedge clk);
+    repeat (3) @(posedge clk);
+    #1;
+    if (sent != beats + 2 || irq_cleared !== 1'b0 || error_cleared !== 4'd0 || sts_irq !== 1'b1 || sts_error !== 4'b0001)
+      flag_wrong = 1'b1;
+
     $display("reset %0d cycles, %0d cycles checked, %0d beats in, %0d results out, %0d with unknown outputs",
              reset_cycles, cycles, sent, results, unknown);
     $display("reset ports: s_axis_tready high at %0d and m_axis_tvalid high at %0d edges in reset",
@@ -401,10 +431,12 @@ module reset_tb;
                compared, expected_beats, second ? " before the second reset" : "", mismatches);
     if (plan_file != "")
       $display("reset status: sts_error %b sts_group %0d, expected %b and %0d%s",
-               sts_error, sts_group, plan[3][3:0], plan[4][3:0], second ? " (not compared)" : "");
+               error_end, group_end, plan[3][3:0], plan[4][3:0], second ? " (not compared)" : "");
+    $display("reset flag: sts_irq %b and sts_error %b after a clear, %b and %b after %0d beats without sync",
+             irq_cleared, error_cleared, sts_irq, sts_error, sent - beats);
     if (unknown != 0 || cycles >= CYCLE_MAX || (beats != 0 && results == 0 && input_reset == 0) ||
         ready_in_reset != 0 || valid_in_reset != 0 || in_disagree != 0 || out_disagree != 0 || writes_in_reset != 0 ||
-        mismatches != 0 || status_wrong || order_wrong != 0 || releases == 0 ||
+        mismatches != 0 || status_wrong || flag_wrong || order_wrong != 0 || releases == 0 ||
         (output_reset && valid_at_second !== 1'b1))
       $error("RESET FAIL");
     else
