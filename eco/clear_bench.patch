Release 1.6 bench. Flags 0 and 1 are predicted from the beats sent, by the ingest's framing and set rules, in
every run, and error_clear (bits 45:42) and irq_clear_only (bit 46) are followed like the error mask. The
numerics run clears each flag alone, meets sts_irq_clear with error_clear, sends cut-short and overlong
packets that name every flag, and plays a lost-event workload under each clearing sequence; mask_ingest and
mask_result meet events of flags 0, 1 and 2, 3 with error_clear and with sts_irq_clear under irq_clear_only
1; reset_solve resets under irq_clear_only 1. Packets that the bench adds before any control packet of a case
now repeat the reset pivot shift of 6. Applied with patch -p1 to a copy by make metal-patch.

diff --git a/tb/ccal_tb.sv b/tb/ccal_tb.sv
index 9559590..e1210b7 100644
--- a/tb/ccal_tb.sv
+++ b/tb/ccal_tb.sv
@@ -28,13 +28,17 @@ module ccal_tb;
   localparam int MIN_RESET     = 8;
   localparam int ENABLE_SLACK  = 4;
   localparam int FILL_BEATS    = 200;
-  localparam int STEP_MAX      = 24;
+  localparam int STEP_MAX      = 48;
   localparam int COPY_MAX      = 2048;
   localparam int CLEAR_EDGES   = 3;
   localparam int CLEAR_PAUSE   = 4;
   localparam int STEP_LEAD     = 2;
   localparam int STEP_HOLD     = 1000;
   localparam int RESET_IDLE    = 16;
+  localparam int QUEUE_MAX     = 16;
+  localparam int WORKLOAD_SETS = 8;
+  localparam int RELEASE_EDGES = 5;
+  localparam int CASE_COUNT    = 44;
 
   // Edges from the transfer of a control packet's last beat to the commit of
   // its values, since the ingest registers each beat first (interface 3.2).
@@ -42,6 +46,7 @@ module ccal_tb;
 
   localparam logic [15:0] SYNC_WORD = 16'hCA1B;
   localparam logic [31:0] NO_RESET  = 32'hFFFF_FFFF;
+  localparam logic [16:0] RESET_SETTINGS = {9'h1FF, 4'd0, 4'd6};
 
   // ====================================================================
   // Ports
@@ -119,10 +124,21 @@ module ccal_tb;
   bit          ingest_masks;
   bit          result_steps;
   bit          measure;
+  bit          clear_phases;
+  bit          reset_clears;
 
   // Bench-added beats: a payload held for a result step, a lone clear after the beat
   bit          beat_gate  [0:STREAM_MAX];
   bit          beat_clear [0:STREAM_MAX];
+
+  // Bench-added beats of release 1.6: sent without a source gap, followed by a clear or a pause after so many
+  // edges, held for a result count or a quiet controller, or switching the controller's workload
+  bit          beat_tight [0:STREAM_MAX];
+  int          beat_meet  [0:STREAM_MAX];
+  int          beat_pause [0:STREAM_MAX];
+  int          beat_after [0:STREAM_MAX];
+  bit          beat_quiet [0:STREAM_MAX];
+  int          beat_mark  [0:STREAM_MAX];
   logic [67:0] copy_mem   [0:COPY_MAX];
 
   // Reset before beat tail_reset, once tail_results have left
@@ -236,6 +252,75 @@ module ccal_tb;
   bit          mask_reset;
   logic [3:0]  reset_rises;
 
+  // Ingest framing and set for flags 0 and 1, and their events one and two
+  // edges after the offending beat's transfer
+  int          ingest_state;
+  int          ingest_stage;
+  logic [3:0]  ingest_group;
+  logic [3:0]  ingest_kind;
+  int          ingest_len;
+  int          ingest_count;
+  logic [1:0]  ingest_p;
+  logic [1:0]  ingest_q;
+  int          ingest_events [0:1];
+
+  // error_clear and irq_clear_only as committed, and as they stood one to three edges back; the settings that
+  // a controller's packet repeats
+  logic [3:0]  erase_now;
+  logic [3:0]  erase_seen [0:2];
+  bit          only_now;
+  bit          only_seen  [0:2];
+  logic [16:0] settings_now;
+  int          fields_commits;
+
+  // Cases of release 1.6: reached and failed at their edges, and those that the run must reach
+  int          case_reached  [0:CASE_COUNT - 1];
+  int          case_failed   [0:CASE_COUNT - 1];
+  bit          case_required [0:CASE_COUNT - 1];
+  logic [3:0]  alone_kept    [0:3];
+  bit          short_pending;
+  logic [3:0]  bad_named  [0:1];
+  int unsigned bad_end    [0:1];
+  int          bad_errors [0:1];
+  bit          only_reset_armed;
+  bit          release_cleared;
+  bit          first_beat_wait;
+  int unsigned first_end;
+  int          first_errors;
+
+  // Controller of the lost-event workloads: 1 takes the release 1.6 sequence, 2 that of 1.5
+  int          ctrl_mode;
+  int          ctrl_state;
+  int          ctrl_wait;
+  int unsigned ctrl_from;
+  int unsigned ctrl_clear_edge;
+  logic [3:0]  ctrl_inflight;
+  logic [3:0]  queue_erase   [0:QUEUE_MAX - 1];
+  bit          queue_coupler [0:QUEUE_MAX - 1];
+  int unsigned queue_act     [0:QUEUE_MAX - 1];
+  int          queue_head;
+  int          queue_tail;
+  int          queue_done;
+  bit          s_boundary;
+  bit          s_taken_injected;
+  int          inject_pos;
+  bit          inject_sending;
+  logic [63:0] inject_payload;
+
+  // Flag rises of each workload, as the bench predicts them and as the controller records them
+  int          workload;
+  bit          occ_open [0:3];
+  bit          occ_read [0:3];
+  int          rises_predicted [0:1];
+  int          rises_recorded  [0:1];
+  int          rises_lost      [0:1];
+  int          rises_unread    [0:1];
+  int          handler_passes  [0:1];
+  int          pass_overlaps;
+  int          overlap_coupler;
+  int          clears_sent;
+  int          clears_behind;
+
   // ====================================================================
   // Functions
   // ====================================================================
@@ -283,6 +368,138 @@ module ccal_tb;
     return int'(next_random() % 100);
   endfunction
 
+  // Flags 0 and 1 of one transferred beat, by the framing and set rules of interface 3.5 and 3.6. The set
+  // stage is 0 for none, 1 while a packet of the set loads, 2 with its coupler and 3 with its reference.
+  function automatic logic [1:0] ingest_beat(input logic [63:0] data, input logic last);
+    logic [1:0] events;
+    logic [3:0] kind;
+    bit         correct;
+    bit         follows;
+
+    events = 2'b00;
+    case (ingest_state)
+      0: if (last)
+           ingest_state = 1;
+      1: begin
+        kind = data[47:44];
+        if (data[63:48] != SYNC_WORD || required_length(kind) == 0) begin
+          events[0]    = 1'b1;
+          ingest_state = last ? 1 : 0;
+          return events;
+        end
+        correct = int'(data[15:0]) == required_length(kind) && !last;
+
+        // A coupler header starts a set, and a capture header must continue one
+        if (kind == 4'd2) begin
+          events[1]    = ingest_stage != 0;
+          ingest_stage = 1;
+          ingest_group = data[43:40];
+        end else if (kind != 4'd1) begin
+          follows = ingest_stage == (kind == 4'd3 ? 2 : 3) && ingest_group == data[43:40];
+          if (!follows) begin
+            events[1]    = ingest_stage != 0;
+            ingest_stage = 0;
+            if (correct) begin
+              ingest_state = 0;
+              return events;
+            end
+          end else
+            ingest_stage = 1;
+        end
+
+        if (!correct) begin
+          events[0] = 1'b1;
+          if (kind != 4'd1) begin
+            events[1]    = events[1] || ingest_stage != 0;
+            ingest_stage = 0;
+          end
+          ingest_state = last ? 1 : 0;
+          return events;
+        end
+        ingest_kind  = kind;
+        ingest_len   = required_length(kind);
+        ingest_count = 0;
+        ingest_state = 2;
+      end
+      default: begin
+        ingest_count++;
+        if (ingest_count < ingest_len && !last)
+          return events;
+        if (!last || ingest_count < ingest_len) begin
+          events[0] = 1'b1;
+          if (ingest_kind != 4'd1) begin
+            events[1]    = ingest_stage != 0;
+            ingest_stage = 0;
+          end
+          ingest_state = last ? 1 : 0;
+          return events;
+        end
+        ingest_state = 1;
+        case (ingest_kind)
+          4'd2:    ingest_stage = 2;
+          4'd3:    ingest_stage = 3;
+          4'd4:    ingest_stage = 0;
+          default: ;
+        endcase
+      end
+    endcase
+    return events;
+  endfunction
+
+  function automatic void note_case(input int id, input bit failed);
+    case_reached[id]++;
+    if (failed)
+      case_failed[id]++;
+  endfunction
+
+  function automatic string case_label(input int id);
+    string state;
+    string mask;
+    mask = "unmasked";
+    if (((id - 4) % 4) / 2 == 1)
+      mask = "masked";
+    if (id >= 4 && id < 36)
+      state = $sformatf("flag %0d %s, flag %0d before", ((id - 4) % 16) / 4, mask, (id - 4) % 2);
+    if (id < 4)
+      return $sformatf("clear_alone flag %0d", id);
+    if (id < 20)
+      return {"clear_event ", state};
+    if (id < 36)
+      return {"only_meet ", state};
+    case (id)
+      36:      return "clear_meet irq_clear_only 0";
+      37:      return "clear_meet irq_clear_only 1";
+      38:      return "clear_early";
+      39:      return "clear_late";
+      40:      return "only_reset";
+      41:      return "reset_first_cycle";
+      42:      return "lost_events irq_clear_only 1";
+      default: return "lost_events irq_clear_only 0";
+    endcase
+  endfunction
+
+  function automatic int ones(input logic [3:0] flags);
+    return int'(flags[0]) + int'(flags[1]) + int'(flags[2]) + int'(flags[3]);
+  endfunction
+
+  // A read of sts_error by the controller model
+  function automatic void controller_read(input logic [3:0] flags);
+    for (int i = 0; i < 4; i++)
+      if (flags[i] && occ_open[i])
+        occ_read[i] = 1'b1;
+  endfunction
+
+  function automatic void close_workload();
+    if (workload >= 0)
+      for (int i = 0; i < 4; i++)
+        if (occ_open[i] && !occ_read[i])
+          rises_unread[workload]++;
+  endfunction
+
+  function automatic bit controller_quiet();
+    return ctrl_mode == 0 || (ctrl_state == 0 && queue_done == queue_tail && sts_irq !== 1'b1);
+  endfunction
+
   function automatic bit event_beat(input logic [63:0] data);
     return (data[56:54] == 3'd7 && data[59:57] == 3'd7) || data[53] || (data[51:48] != 4'd0);
   endfunction
@@ -300,10 +517,13 @@ module ccal_tb;
 
   function automatic logic [16:0] settings_before(input int limit);
     logic [16:0] settings;
-    settings = {9'h1FF, 4'd0, 4'd10};
-    for (int k = 0; k + 1 < limit; k++)
+    settings = RESET_SETTINGS;
+    for (int k = 0; k + 1 < limit; k++) begin
+      if (k == tail_reset || (mid_reset && k == int'(reset_beat)))
+        settings = RESET_SETTINGS;
       if (control_at(k))
         settings = stream_mem[k + 2][16:0];
+    end
     return settings;
   endfunction
 
@@ -324,10 +544,22 @@ module ccal_tb;
       stream_mem[k + count + 1] = stream_mem[k + 1];
       beat_gate[k + count]      = beat_gate[k];
       beat_clear[k + count]     = beat_clear[k];
+      beat_tight[k + count]     = beat_tight[k];
+      beat_meet[k + count]      = beat_meet[k];
+      beat_pause[k + count]     = beat_pause[k];
+      beat_after[k + count]     = beat_after[k];
+      beat_quiet[k + count]     = beat_quiet[k];
+      beat_mark[k + count]      = beat_mark[k];
     end
     for (int k = at; k < at + count; k++) begin
       beat_gate[k]  = 1'b0;
       beat_clear[k] = 1'b0;
+      beat_tight[k] = 1'b0;
+      beat_meet[k]  = 0;
+      beat_pause[k] = 0;
+      beat_after[k] = 0;
+      beat_quiet[k] = 1'b0;
+      beat_mark[k]  = 0;
     end
     beat_total += count;
     if (tail_reset >= at)
@@ -337,9 +569,10 @@ module ccal_tb;
   // Form 0 is a correct control packet, 1 ends on its header and 2 runs one beat past its length. A gated
   // payload waits for its result step, and a clear after the packet starts the next error from clear flags.
   task automatic add_control(input int at, input bit done_en, input bit error_en, input logic [3:0] mask = 4'd0,
-                             input int form = 0, input bit clear = 1'b0, input bit gate = 1'b0);
+                             input int form = 0, input bit clear = 1'b0, input bit gate = 1'b0,
+                             input logic [3:0] erase = 4'd0, input bit only = 1'b0);
     logic [63:0] payload;
-    payload = {26'd0, mask, error_en, done_en, 15'd0, settings_before(at)};
+    payload = {17'd0, only, erase, 4'd0, mask, error_en, done_en, 15'd0, settings_before(at)};
     open_beats(at, form == 2 ? 3 : 2);
     stream_mem[at + 1] = {3'd0, form == 1, SYNC_WORD, 4'd1, 28'd0, 16'd1};
     stream_mem[at + 2] = {3'd0, form != 2, payload};
@@ -371,6 +604,202 @@ module ccal_tb;
     beat_clear[at + count - 1] = clear;
   endtask
 
+  // ====================================================================
+  // Flag clears of release 1.6
+  // ====================================================================
+  // Each task appends to the stream. A flag beat is 0 for a beat without the sync word (flag 0), 1 for a
+  // coupler header with tlast (flags 0 and 1, since the set it starts is dropped at once) and 2 for a coupler
+  // cut short after seven payload beats (flags 0 and 1 at its last beat, once a coupler store is free).
+  task automatic add_word(input logic [63:0] data, input bit last);
+    open_beats(beat_total, 1);
+    stream_mem[beat_total] = {3'd0, last, data};
+  endtask
+
+  task automatic add_flag(input int kind, input bit tight = 1'b0, input int meet = 0, input bit clear = 1'b0);
+    int first;
+    first = beat_total;
+    case (kind)
+      0: add_word(64'd1, 1'b1);
+      1: add_word({SYNC_WORD, 4'd2, 4'd0, 24'd0, 16'd512}, 1'b1);
+      default: begin
+        add_word({SYNC_WORD, 4'd2, 4'd0, 24'd0, 16'd512}, 1'b0);
+        for (int k = 0; k < 7; k++)
+          add_word({16'h5A5A, 16'(k), 32'h0F0F_0F0F}, k == 6);
+      end
+    endcase
+    beat_tight[first]          = tight;
+    beat_meet[beat_total - 1]  = meet;
+    beat_clear[beat_total - 1] = clear;
+  endtask
+
+  // A control packet that repeats the committed settings, with its last beat's clear, meet and pause
+  task automatic add_clear(input logic [3:0] mask, input logic [3:0] erase, input bit only, input bit clear = 1'b0,
+                           input int meet = 0, input int pause = 0, input int form = 0);
+    add_control(beat_total, 1'b1, 1'b1, mask, form, clear, 1'b0, erase, only);
+    beat_meet[beat_total - 1]  = meet;
+    beat_pause[beat_total - 1] = pause;
+  endtask
+
+  task automatic add_group_copy(input int from, input int count);
+    for (int k = from; k < from + count; k++)
+      add_word(copy_mem[k][63:0], copy_mem[k][64]);
+  endtask
+
+  task automatic expect_group_copy();
+    for (int k = 0; k < 64; k++)
+      expected_mem[expected_total + k + 1] = expected_mem[k + 1];
+    expected_total += 64;
+  endtask
+
+  // The numerics run, after its case: each flag cleared alone while sets are solved, a clear and sts_irq_clear
+  // at one edge under each irq_clear_only, control packets cut short and overlong with every bit of error_clear,
+  // then the lost-event workload under the sequence of release 1.6 and again under that of 1.5. Group 0 of the
+  // case is copied with the reset settings, and its results 16 to 47 raise flags 2 and 3.
+  task automatic add_clear_phases();
+    int group_beats;
+    int base;
+
+    group_beats = packet_start(4) - 1;
+    if (group_beats != 1027 || expected_total < 64) begin
+      $display("bench: case %s does not hold the group of the %s run", case_name, test);
+      $display("BENCH FAIL");
+      $finish;
+    end
+    for (int k = 0; k < group_beats; k++)
+      copy_mem[k] = stream_mem[k + 2];
+
+    // Each flag alone, once the case's results have raised flags 2 and 3 and while the copy is solved
+    add_clear(4'b0000, 4'b0000, 1'b0);
+    stream_mem[beat_total][16:0] = RESET_SETTINGS;
+    add_flag(0);
+    add_flag(1);
+    base = expected_total;
+    add_group_copy(0, group_beats);
+    expect_group_copy();
+    add_clear(4'b0000, 4'b0001, 1'b0, 1'b0, 0, 4);
+    beat_after[beat_total - 2] = base;
+    add_flag(0);
+    add_clear(4'b0000, 4'b0010, 1'b0, 1'b0, 0, 4);
+    add_flag(1);
+    add_clear(4'b0000, 4'b0100, 1'b0, 1'b0, 0, 4);
+    add_clear(4'b0000, 4'b1000, 1'b0, 1'b0, 0, 4);
+    beat_after[beat_total - 2] = base + 18;
+
+    // A clear and sts_irq_clear at one edge, under irq_clear_only 0 and 1
+    add_clear(4'b0000, 4'b0101, 1'b0, 1'b0, 2, 4);
+    beat_after[beat_total - 2] = base + 26;
+    add_flag(0);
+    add_flag(1);
+    add_clear(4'b0000, 4'b0000, 1'b1);
+    beat_after[beat_total - 2] = base + 42;
+    add_clear(4'b0000, 4'b0101, 1'b1, 1'b0, 2, 4);
+
+    // Cut short and overlong, naming every flag
+    add_flag(0);
+    add_clear(4'b0000, 4'b1111, 1'b1, 1'b0, 0, 0, 1);
+    add_clear(4'b0000, 4'b1111, 1'b1, 1'b0, 0, 0, 2);
+
+    // The same workload under each sequence. Its first packet clears every flag, and the second waits until
+    // the first workload's results have left and its controller is quiet. Flag 1 follows flag 0 by about 50
+    // edges after most sets, which is within a handler's reach.
+    for (int pass = 0; pass < 2; pass++) begin
+      add_clear(4'b0000, 4'b1111, pass == 0);
+      beat_mark[beat_total - 1] = pass + 1;
+      if (pass == 1) begin
+        beat_after[beat_total - 2] = expected_total;
+        beat_quiet[beat_total - 2] = 1'b1;
+      end
+      for (int set = 0; set < WORKLOAD_SETS; set++) begin
+        add_group_copy(0, 513);
+        if (set % 2 == 1)
+          add_flag(0);
+        add_group_copy(513, group_beats - 513);
+        expect_group_copy();
+        if (set % 3 != 1) begin
+          add_flag(0);
+          beat_pause[beat_total - 1] = 48;
+          add_flag(1);
+        end
+        if (set % 3 != 0)
+          add_flag(2);
+      end
+    end
+    final_error = final_error | 4'b0011;
+    final_group = 4'd0;
+  endtask
+
+  // The mask_ingest run, after its case: an event of flag 0 and of flag 1 at the edge where error_clear names
+  // the flag, then at the edge of sts_irq_clear under irq_clear_only 1, each masked and unmasked and with the
+  // flag clear and set before. The flag beat follows the packet's last beat at the next edge. Flag 0 is
+  // masked wherever flag 1 is the case, because a coupler header with tlast raises both.
+  task automatic add_ingest_clears();
+    //        mask     cleared  only
+    add_clear(4'b0000, 4'b0000, 1'b0, 1'b1);
+    add_clear(4'b0000, 4'b0001, 1'b0);
+    add_flag(0, 1'b1);
+    add_clear(4'b0001, 4'b0000, 1'b0, 1'b1);
+    add_flag(0);
+    add_clear(4'b0001, 4'b0001, 1'b0);
+    add_flag(0, 1'b1);
+    add_clear(4'b0000, 4'b0001, 1'b0);
+    add_flag(0, 1'b1);
+    add_clear(4'b0001, 4'b0000, 1'b0, 1'b1);
+    add_clear(4'b0001, 4'b0001, 1'b0);
+    add_flag(0, 1'b1);
+
+    add_clear(4'b0001, 4'b0000, 1'b0, 1'b1);
+    add_clear(4'b0001, 4'b0010, 1'b0);
+    add_flag(1, 1'b1);
+    add_clear(4'b0011, 4'b0000, 1'b0, 1'b1);
+    add_flag(1);
+    add_clear(4'b0011, 4'b0010, 1'b0);
+    add_flag(1, 1'b1);
+    add_clear(4'b0001, 4'b0010, 1'b0);
+    add_flag(1, 1'b1);
+    add_clear(4'b0011, 4'b0000, 1'b0, 1'b1);
+    add_clear(4'b0011, 4'b0010, 1'b0);
+    add_flag(1, 1'b1);
+
+    // sts_irq_clear at the flag's edge under irq_clear_only 1; a paused source keeps the edge off the commit
+    add_clear(4'b0001, 4'b0000, 1'b0, 1'b1);
+    add_flag(0);
+    add_clear(4'b0000, 4'b0000, 1'b1, 1'b0, 0, 4);
+    add_flag(0, 1'b0, 1);
+    add_clear(4'b0001, 4'b0000, 1'b1, 1'b0, 0, 4);
+    add_flag(0, 1'b0, 1);
+    add_clear(4'b0000, 4'b0001, 1'b1, 1'b0, 0, 4);
+    add_flag(0, 1'b0, 1);
+    add_clear(4'b0001, 4'b0001, 1'b1, 1'b0, 0, 4);
+    add_flag(0, 1'b0, 1);
+
+    add_clear(4'b0011, 4'b0000, 1'b1, 1'b0, 0, 4);
+    add_flag(1);
+    add_clear(4'b0001, 4'b0000, 1'b1, 1'b0, 0, 4);
+    add_flag(1, 1'b0, 1);
+    add_clear(4'b0011, 4'b0000, 1'b1, 1'b0, 0, 4);
+    add_flag(1, 1'b0, 1);
+    add_clear(4'b0001, 4'b0010, 1'b1, 1'b0, 0, 4);
+    add_flag(1, 1'b0, 1);
+    add_clear(4'b0011, 4'b0010, 1'b1, 1'b0, 0, 4);
+    add_flag(1, 1'b0, 1);
+    add_clear(4'b0000, 4'b0000, 1'b0, 1'b1);
+  endtask
+
+  // The reset_solve run: flag 0 kept by a clear under irq_clear_only 1 before the reset. The first beats after
+  // it are a control packet that sets irq_clear_only and names every flag, which the ingest discards as the
+  // flush, and sts_irq_clear stands high at the first edges after the release. The case's own flush beat then
+  // raises flag 0, and a clear three edges later must clear it, since irq_clear_only is 0 again.
+  task automatic add_reset_clears();
+    int at;
+    at = int'(reset_beat);
+    add_control(at, 1'b1, 1'b1, 4'd0, 0, 1'b1, 1'b0, 4'd0, 1'b1);
+    add_beat(at, 64'd1, 1'b0);
+    add_control(at + 3, 1'b1, 1'b1, 4'd0, 0, 1'b0, 1'b0, 4'b1111, 1'b1);
+    reset_beat         = reset_beat + 3;
+    beat_clear[at + 5] = 1'b1;
+    final_error        = final_error | 4'b0001;
+  endtask
+
   // ====================================================================
   // Interrupt enables in the irq run
   // ====================================================================
@@ -467,9 +896,14 @@ module ccal_tb;
   int          step_meet    [0:STEP_MAX - 1];
   int          step_burst   [0:STEP_MAX - 1];
   int          step_payload [0:STEP_MAX - 1];
+  logic [3:0]  step_erase   [0:STEP_MAX - 1];
+  bit          step_only    [0:STEP_MAX - 1];
 
   task automatic add_step(input int result, input int kind, input logic [3:0] mask, input bit error_en,
-                          input int offset, input bit clear, input int meet, input int burst);
+                          input int offset, input bit clear, input int meet, input int burst,
+                          input logic [3:0] erase = 4'd0, input bit only = 1'b0);
+    step_erase[step_total]  = erase;
+    step_only[step_total]   = only;
     step_result[step_total] = result;
     step_kind[step_total]   = kind;
     step_mask[step_total]   = mask;
@@ -484,6 +918,7 @@ module ccal_tb;
   task automatic add_result_steps();
     int control;
     int next;
+    int first_clear;
 
     control = -1;
     for (int k = 0; k + 1 < beat_total && control < 0; k++)
@@ -525,8 +960,35 @@ module ccal_tb;
       expected_mem[expected_total + k + 1] = expected_mem[k + 1];
     expected_total += 64;
 
+    // Release 1.6: group 0 once more. Results 16 to 19 and 40 to 43 meet error_clear at its edge, and 20 to 23
+    // and 44 to 47 meet sts_irq_clear under irq_clear_only 1. Their control packets stand after it.
+    first_clear = step_total;
+    //       result  kind  mask     error  offset  clear  meet  burst  cleared  only
+    add_step(208,    1,    4'b0000, 1'b1,   0,     1'b1,  -1,   1,     4'b0100, 1'b1);
+    add_step(209,    1,    4'b0100, 1'b1,   0,     1'b1,  -1,   1,     4'b0100, 1'b1);
+    add_step(210,    1,    4'b0000, 1'b1,   0,     1'b1,  -1,   1,     4'b0100, 1'b0);
+    add_step(211,    1,    4'b0100, 1'b1,   0,     1'b1,  -1,   1,     4'b0100, 1'b0);
+    add_step(212,    1,    4'b0000, 1'b1,  -4,     1'b0,   0,   1,     4'b0000, 1'b1);
+    add_step(213,    1,    4'b0100, 1'b1,  -4,     1'b0,   0,   1,     4'b0000, 1'b1);
+    add_step(214,    1,    4'b0000, 1'b1,  -4,     1'b0,   0,   1,     4'b0100, 1'b1);
+    add_step(215,    1,    4'b0100, 1'b1,  -4,     1'b0,   0,   1,     4'b0100, 1'b1);
+    add_step(232,    1,    4'b0000, 1'b1,   0,     1'b1,  -1,   1,     4'b1000, 1'b1);
+    add_step(233,    1,    4'b1000, 1'b1,   0,     1'b1,  -1,   1,     4'b1000, 1'b0);
+    add_step(234,    1,    4'b0000, 1'b1,   0,     1'b1,  -1,   1,     4'b1000, 1'b0);
+    add_step(235,    1,    4'b1000, 1'b1,   0,     1'b1,  -1,   1,     4'b1000, 1'b1);
+    add_step(236,    1,    4'b0000, 1'b1,  -4,     1'b0,   0,   1,     4'b0000, 1'b1);
+    add_step(237,    1,    4'b1000, 1'b1,  -4,     1'b0,   0,   1,     4'b0000, 1'b1);
+    add_step(238,    1,    4'b0000, 1'b1,  -4,     1'b0,   0,   1,     4'b1000, 1'b1);
+    add_step(239,    1,    4'b1000, 1'b1,  -4,     1'b0,   0,   1,     4'b1000, 1'b1);
+    add_copy(beat_total, packet_start(4) - 1, 1'b0);
+    for (int k = 0; k < 64; k++)
+      expected_mem[expected_total + k + 1] = expected_mem[k + 1];
+    expected_total += 64;
+    for (int n = first_clear; n < step_total; n++)
+      add_control(beat_total, 1'b1, step_error[n], step_mask[n], 0, 1'b0, 1'b1, step_erase[n], step_only[n]);
+
     beat_gate[control + 1] = 1'b1;
-    for (int n = step_total - 1; n >= 0; n--)
+    for (int n = first_clear - 1; n >= 0; n--)
       if (step_kind[n] == 1)
         add_control(control + 2, 1'b1, step_error[n], step_mask[n], 0, 1'b0, 1'b1);
 
@@ -647,6 +1109,66 @@ module ccal_tb;
     mask_reset     = 1'b0;
     reset_rises    = 4'd0;
     mask_now       = 4'd0;
+    ingest_state   = 0;
+    ingest_stage   = 0;
+    ingest_group   = 4'd0;
+    ingest_kind    = 4'd0;
+    ingest_len     = 0;
+    ingest_count   = 0;
+    ingest_p       = 2'b00;
+    ingest_q       = 2'b00;
+    ingest_events  = '{0, 0};
+    erase_now      = 4'd0;
+    only_now       = 1'b0;
+    settings_now   = RESET_SETTINGS;
+    fields_commits = 0;
+    for (int h = 0; h < 3; h++) begin
+      erase_seen[h] = 4'd0;
+      only_seen[h]  = 1'b0;
+    end
+    for (int id = 0; id < CASE_COUNT; id++) begin
+      case_reached[id]  = 0;
+      case_failed[id]   = 0;
+      case_required[id] = 1'b0;
+    end
+    for (int i = 0; i < 4; i++) begin
+      alone_kept[i] = 4'd0;
+      occ_open[i]   = 1'b0;
+      occ_read[i]   = 1'b0;
+    end
+    short_pending    = 1'b0;
+    bad_named        = '{4'd0, 4'd0};
+    bad_end          = '{0, 0};
+    bad_errors       = '{0, 0};
+    only_reset_armed = 1'b0;
+    release_cleared  = 1'b0;
+    first_beat_wait  = 1'b0;
+    first_end        = 0;
+    first_errors     = 0;
+    ctrl_mode        = 0;
+    ctrl_state       = 0;
+    ctrl_wait        = 0;
+    ctrl_from        = 0;
+    ctrl_clear_edge  = 0;
+    ctrl_inflight    = 4'd0;
+    queue_head       = 0;
+    queue_tail       = 0;
+    queue_done       = 0;
+    s_boundary       = 1'b0;
+    s_taken_injected = 1'b0;
+    inject_pos       = 0;
+    inject_sending   = 1'b0;
+    inject_payload   = 64'd0;
+    workload         = -1;
+    rises_predicted  = '{0, 0};
+    rises_recorded   = '{0, 0};
+    rises_lost       = '{0, 0};
+    rises_unread     = '{0, 0};
+    handler_passes   = '{0, 0};
+    pass_overlaps    = 0;
+    overlap_coupler  = 0;
+    clears_sent      = 0;
+    clears_behind    = 0;
     prev_masked    = 1'b0;
     prev_open      = 1'b0;
     prev_clear     = 1'b0;
@@ -755,6 +1277,8 @@ module ccal_tb;
     ingest_masks = 1'b0;
     result_steps = 1'b0;
     measure      = 1'b0;
+    clear_phases = 1'b0;
+    reset_clears = 1'b0;
     case (test)
       "workload": begin
         s_gap_pct   = 0;
@@ -767,8 +1291,12 @@ module ccal_tb;
         m_hold_run  = 1'b1;
       end
       "malformed":    s_gap_pct = 5;
-      "numerics":     m_ready_pct = 90;
+      "numerics": begin
+        m_ready_pct  = 90;
+        clear_phases = 1'b1;
+      end
       "control":      s_gap_pct = 30;
+      "reset_solve":  reset_clears = 1'b1;
       "reset_first": begin
         s_gap_pct   = 0;
         m_ready_pct = 100;
@@ -791,8 +1319,24 @@ module ccal_tb;
 
     if (irq_play)
       add_enable_changes();
-    if (ingest_masks)
+    if (ingest_masks) begin
       add_ingest_masks();
+      add_ingest_clears();
+    end
+    if (clear_phases)
+      add_clear_phases();
+    if (reset_clears)
+      add_reset_clears();
+
+    // Cases of release 1.6 that each run must reach
+    for (int id = 0; id < CASE_COUNT; id++)
+      case (test)
+        "numerics":    case_required[id] = id < 4 || (id >= 36 && id < 40) || id >= 42;
+        "mask_ingest": case_required[id] = (id >= 4 && id < 12) || (id >= 20 && id < 28);
+        "mask_result": case_required[id] = (id >= 12 && id < 20) || (id >= 28 && id < 36);
+        "reset_solve": case_required[id] = id == 40 || id == 41;
+        default:       case_required[id] = 1'b0;
+      endcase
     if (result_steps)
       add_result_steps();
 
@@ -824,6 +1368,7 @@ module ccal_tb;
     bit          done_event;
     logic [3:0]  kept;
     logic [3:0]  expect_error;
+    logic [1:0]  ingest_now;
     logic [3:0]  rise;
     logic [3:0]  rise_open;
     logic [3:0]  rise_masked;
@@ -835,6 +1380,14 @@ module ccal_tb;
     logic        irq_kept;
     logic [64:0] got;
     logic [64:0] want;
+    logic [3:0]  events;
+    logic [3:0]  erase_used;
+    logic [3:0]  cleared;
+    logic [3:0]  names;
+    logic [3:0]  single;
+    bit          only_used;
+    bit          behind;
+    int          errors_before;
 
     cycle++;
 
@@ -846,6 +1399,8 @@ module ccal_tb;
       low_edges++;
       since_release = 0;
       parse_state   = 0;
+      ingest_state  = 0;
+      ingest_stage  = 0;
       first_set_in  = 1'b0;
       en_done       = 1'b1;
       en_error      = 1'b1;
@@ -856,10 +1411,22 @@ module ccal_tb;
       mask_now      = 4'd0;
       for (int h = 0; h < 3; h++)
         mask_seen[h] = 4'd0;
+      if (only_now)
+        only_reset_armed = 1'b1;
+      only_now      = 1'b0;
+      erase_now     = 4'd0;
+      settings_now  = RESET_SETTINGS;
+      short_pending = 1'b0;
+      for (int h = 0; h < 3; h++) begin
+        erase_seen[h] = 4'd0;
+        only_seen[h]  = 1'b0;
+      end
     end else begin
       if (low_edges > 0) begin
         since_release = 1;
         released_once = 1'b1;
+        release_cleared = sts_irq_clear === 1'b1;
+        first_beat_wait = 1'b1;
       end else if (since_release < 1000000)
         since_release++;
       low_edges = 0;
@@ -893,21 +1460,45 @@ module ccal_tb;
       report("s_axis_tready low before the first set after reset is in");
 
     // Input stream
+    ingest_now = 2'b00;
     fire_s = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
     if (fire_s && !live)
       report("s_axis transfer accepted in reset or within three edges of its release");
     if (fire_s && live) begin
-      if (s_index >= beat_total || s_axis_tdata !== stream_mem[s_index + 1][63:0] ||
-          s_axis_tlast !== stream_mem[s_index + 1][64])
+      if (inject_sending) begin
+        if (s_axis_tdata !== (inject_pos == 0 ? {SYNC_WORD, 4'd1, 28'd0, 16'd1} : inject_payload) ||
+            s_axis_tlast !== (inject_pos == 1))
+          report("controller's packet out of step");
+      end else if (s_index >= beat_total || s_axis_tdata !== stream_mem[s_index + 1][63:0] ||
+                   s_axis_tlast !== stream_mem[s_index + 1][64])
         report("stream driver out of step");
+      ingest_now = ingest_beat(s_axis_tdata, s_axis_tlast);
+
+      // A control packet cut short or overlong must clear nothing: the flags that its error_clear names, other
+      // than flag 0, which it raises itself, are watched over the next edges
+      if (short_pending) begin
+        bad_named[0]  = s_axis_tdata[45:42] & sts_error & 4'b1110;
+        bad_end[0]    = cycle + 5;
+        bad_errors[0] = errors;
+        short_pending = 1'b0;
+      end
+      if (first_beat_wait) begin
+        if (release_cleared && s_axis_tdata[63:48] == SYNC_WORD && s_axis_tdata[47:44] == 4'd1) begin
+          first_end    = cycle + 32;
+          first_errors = errors;
+        end
+        first_beat_wait = 1'b0;
+      end
 
       // Framing, to follow the interrupt enables
       case (parse_state)
         0: if (s_axis_tlast)
              parse_state = 1;
         1: begin
-          if (s_axis_tdata[63:48] == SYNC_WORD && s_axis_tdata[47:44] == 4'd1 && s_axis_tlast)
+          if (s_axis_tdata[63:48] == SYNC_WORD && s_axis_tdata[47:44] == 4'd1 && s_axis_tlast) begin
             control_short++;
+            short_pending = 1'b1;
+          end
           if (s_axis_tdata[63:48] != SYNC_WORD || required_length(s_axis_tdata[47:44]) == 0 ||
               int'(s_axis_tdata[15:0]) != required_length(s_axis_tdata[47:44]) || s_axis_tlast)
             parse_state = s_axis_tlast ? 1 : 0;
@@ -946,16 +1537,44 @@ module ccal_tb;
               en_error        = s_axis_tdata[33];
               en_change_cycle = cycle;
             end
+            if (parse_count == parse_len && parse_kind == 4'd1) begin
+              erase_now    = s_axis_tdata[45:42];
+              only_now     = s_axis_tdata[46];
+              settings_now = s_axis_tdata[16:0];
+              if (s_axis_tdata[46:42] != 5'd0)
+                fields_commits++;
+            end
             parse_state = 1;
           end else if (parse_count == parse_len) begin
-            if (parse_kind == 4'd1)
+            if (parse_kind == 4'd1) begin
               control_long++;
+              bad_named[1]  = s_axis_tdata[45:42] & sts_error & 4'b1110;
+              bad_end[1]    = cycle + 5;
+              bad_errors[1] = errors;
+            end
             parse_state = 0;
           end
         end
       endcase
 
-      s_index++;
+      // The controller's clear acts at the second edge after its last beat
+      if (inject_sending) begin
+        if (inject_pos == 1) begin
+          queue_act[queue_head % QUEUE_MAX] = cycle + COMMIT_LAG + 1;
+          queue_head++;
+          inject_pos = 0;
+        end else
+          inject_pos = 1;
+      end else
+        s_index++;
+      if (!inject_sending && beat_mark[s_index - 1] != 0) begin
+        close_workload();
+        ctrl_mode = beat_mark[s_index - 1];
+        workload  = ctrl_mode - 1;
+        ctrl_from = cycle + COMMIT_LAG + 2;
+      end
+      s_taken_injected = inject_sending;
+      s_boundary       = s_axis_tlast;
       s_taken = 1'b1;
       last_progress = cycle;
     end
@@ -1043,23 +1662,31 @@ module ccal_tb;
     // Status: group, flags and interrupt
     // A result transferred at one edge acts on the status at the next edge, the cycle after the transfer, so a
     // clear at that next edge meets it.
+    // error_clear acts once, at the edge after its commit, as sts_irq_clear does on the flags it names, and
+    // irq_clear_only keeps sts_irq_clear off the flags. An event at a clearing edge, or at any edge of
+    // sts_irq_clear, counts as a rise.
     if (model) begin
+      errors_before = errors;
       done_event   = q_fire && q_data[56:54] == 3'd7 && q_data[59:57] == 3'd7;
       expect_group = q_fire && q_last_sample ? q_data[63:60] : p_group;
-      kept         = p_error & ~{4{p_clear}};
-      expect_error[3] = kept[3] | (q_fire && q_data[51:48] != 4'd0);
-      expect_error[2] = kept[2] | (q_fire && q_data[53]);
-      expect_error[1:0] = sts_error[1:0];
-      if ((sts_error[1:0] & kept[1:0]) !== kept[1:0])
-        report($sformatf("sts_error %b lost a flag without a clear (was %b)", sts_error, p_error));
-      if (sts_error[3:2] !== expect_error[3:2])
-        report($sformatf("sts_error %b, expected flags 3:2 = %b after the last result", sts_error, expect_error[3:2]));
+      only_used    = only_seen[1 + COMMIT_LAG];
+      erase_used   = erase_seen[1 + COMMIT_LAG];
+      events       = {q_fire && q_data[51:48] != 4'd0, q_fire && q_data[53], ingest_q};
+      cleared      = erase_used | {4{p_clear && !only_used}};
+      kept         = p_error & ~cleared;
+      expect_error = kept | events;
+      for (int i = 0; i < 2; i++)
+        if (ingest_q[i])
+          ingest_events[i]++;
+      if (sts_error !== expect_error)
+        report($sformatf("sts_error %b, expected %b (was %b, clear %b, error_clear %b, irq_clear_only %b, events %b)",
+                         sts_error, expect_error, p_error, p_clear, erase_used, only_used, events));
       if (sts_group !== expect_group)
         report($sformatf("sts_group %0d, expected %0d", sts_group, expect_group));
 
       // A flag that rises under its bit of the error mask, as committed before the edge, sets no interrupt
       mask_used      = mask_seen[1 + COMMIT_LAG];
-      rise           = expect_error & ~kept;
+      rise           = events & (~p_error | erase_used | {4{p_clear}});
       rise_open      = rise & ~mask_used;
       rise_masked    = rise & mask_used;
       irq_kept       = p_irq && !p_clear;
@@ -1069,6 +1696,44 @@ module ccal_tb;
         report($sformatf("sts_irq %b, expected %b (clear %b, flags %b to %b, mask %b, done %b)",
                          sts_irq, expect_irq, p_clear, p_error, sts_error, mask_used, done_event));
 
+      // Cases of release 1.6, each failed where this edge's checks failed. An event at a clear counts only with
+      // sts_irq low before it, no other unmasked rise and no group end, so that the flag alone decides sts_irq.
+      for (int i = 0; i < 4; i++) begin
+        single = 4'(1 << i);
+        if (erase_used[i] && events[i] && en_error && p_irq === 1'b0 && !p_clear && (rise_open & ~single) == 4'd0 &&
+            !(done_event && en_done) && cycle - en_change_cycle > ENABLE_SLACK)
+          note_case(4 + 4 * i + 2 * int'(mask_used[i]) + int'(p_error[i]), errors > errors_before);
+        if (p_clear && only_used && events[i] && !erase_used[i] && en_error && (rise_open & ~single) == 4'd0 &&
+            !(done_event && en_done) && cycle - en_change_cycle > ENABLE_SLACK)
+          note_case(20 + 4 * i + 2 * int'(mask_used[i]) + int'(p_error[i]), errors > errors_before);
+        if (erase_used == single && p_error[i] && !events[i] && !p_clear && (p_error & ~single) != 4'd0 &&
+            sts_busy === 1'b1) begin
+          note_case(i, errors > errors_before);
+          alone_kept[i] = alone_kept[i] | (p_error & ~single);
+        end
+      end
+      if (p_clear && (p_error & erase_used & ~events) != 4'd0 && (p_error & ~erase_used & ~events) != 4'd0)
+        note_case(36 + int'(only_used), errors > errors_before);
+      if (only_reset_armed && p_clear && !only_used && (p_error & ~events) != 4'd0) begin
+        note_case(40, errors > errors_before);
+        only_reset_armed = 1'b0;
+      end
+
+      // Flag rises of a workload, and rises erased before the controller read them
+      if (workload >= 0 && cycle >= ctrl_from)
+        for (int i = 0; i < 4; i++) begin
+          if (p_error[i] && cleared[i]) begin
+            if (occ_open[i] && !occ_read[i])
+              rises_lost[workload]++;
+            occ_open[i] = 1'b0;
+          end
+          if (events[i] && (!p_error[i] || cleared[i])) begin
+            rises_predicted[workload]++;
+            occ_open[i] = 1'b1;
+            occ_read[i] = 1'b0;
+          end
+        end
+
       if (sts_irq === 1'b1 && !(p_irq === 1'b1 && !p_clear)) begin
         if (done_event && en_done)
           done_rises++;
@@ -1114,6 +1779,84 @@ module ccal_tb;
       if (m_axis_tvalid === 1'b1 && p_m_valid === 1'b1 && sts_busy !== 1'b1)
         report("sts_busy low while a result waits");
     end
+    // Windows of the control packets that clear nothing and of the first edges after a release
+    for (int h = 0; h < 2; h++)
+      if (bad_end[h] != 0 && cycle == bad_end[h]) begin
+        if (bad_named[h] != 4'd0)
+          note_case(38 + h, errors > bad_errors[h]);
+        bad_end[h] = 0;
+      end
+    if (first_end != 0 && cycle == first_end) begin
+      note_case(41, errors > first_errors);
+      first_end = 0;
+    end
+
+    // Controller model. It reads sts_error as sampled here and raises sts_irq_clear at the next edge. Under the
+    // release 1.6 sequence it then reads again and sends a control packet whose error_clear names the flags
+    // read, leaving out each flag that a clear still in flight names; under that of 1.5 it raises
+    // sts_irq_clear some edges after its read.
+    if (live && ctrl_mode != 0 && cycle >= ctrl_from) begin
+      while (queue_done < queue_head && cycle > queue_act[queue_done % QUEUE_MAX]) begin
+        ctrl_inflight = ctrl_inflight & ~queue_erase[queue_done % QUEUE_MAX];
+        queue_done++;
+      end
+      case (ctrl_state)
+        0: if (sts_irq === 1'b1) begin
+             ctrl_wait  = 8 + int'(next_random() % 56);
+             ctrl_state = 1;
+           end
+        1: if (--ctrl_wait <= 0) begin
+             handler_passes[workload]++;
+             if (queue_done < queue_tail) begin
+               pass_overlaps++;
+               for (int n = queue_done; n < queue_tail; n++)
+                 if (queue_coupler[n % QUEUE_MAX] && n >= queue_head) begin
+                   overlap_coupler++;
+                   break;
+                 end
+             end
+             controller_read(sts_error);
+             if (ctrl_mode == 1) begin
+               ctrl_clear_edge = cycle + 1;
+               ctrl_wait  = 3;
+               ctrl_state = 2;
+             end else begin
+               rises_recorded[workload] += ones(sts_error);
+               ctrl_wait  = 16 + int'(next_random() % 112);
+               ctrl_state = 3;
+             end
+           end
+        2: if (--ctrl_wait <= 0) begin
+             controller_read(sts_error);
+             names = sts_error & ~ctrl_inflight;
+             rises_recorded[workload] += ones(names);
+             if (names != 4'd0) begin
+               behind = (ingest_state == 2 && ingest_kind == 4'd2) ||
+                        (s_axis_tvalid === 1'b1 && !inject_sending && s_axis_tdata[63:48] == SYNC_WORD &&
+                         s_axis_tdata[47:44] == 4'd2);
+               queue_erase[queue_tail % QUEUE_MAX]   = names;
+               queue_coupler[queue_tail % QUEUE_MAX] = behind;
+               queue_act[queue_tail % QUEUE_MAX]     = 32'hFFFF_FFFF;
+               queue_tail++;
+               ctrl_inflight = ctrl_inflight | names;
+               clears_sent++;
+               if (behind)
+                 clears_behind++;
+               if (queue_tail - queue_done > QUEUE_MAX)
+                 report("controller's queue of clears overflowed");
+             end
+             ctrl_state = 0;
+           end
+        3: if (--ctrl_wait <= 0) begin
+             ctrl_clear_edge = cycle + 1;
+             ctrl_wait  = 2;
+             ctrl_state = 4;
+           end
+        default: if (--ctrl_wait <= 0)
+                   ctrl_state = 0;
+      endcase
+    end
+
     if (live) begin
       if (sts_busy === 1'b1)
         busy_seen = 1'b1;
@@ -1123,6 +1866,8 @@ module ccal_tb;
     end
 
     p_valid_sample = live || quiet;
+    ingest_q       = ingest_p;
+    ingest_p       = ingest_now;
     q_fire         = p_fire;
     q_data         = p_data;
     q_last_sample  = p_last_sample;
@@ -1137,6 +1882,13 @@ module ccal_tb;
     mask_seen[2]   = mask_seen[1];
     mask_seen[1]   = mask_seen[0];
     mask_seen[0]   = mask_now;
+    erase_seen[2]  = erase_seen[1];
+    erase_seen[1]  = erase_seen[0];
+    erase_seen[0]  = erase_now;
+    erase_now      = 4'd0;
+    only_seen[2]   = only_seen[1];
+    only_seen[1]   = only_seen[0];
+    only_seen[0]   = only_now;
     if (!model) begin
       prev_masked  = 1'b0;
       prev_open    = 1'b0;
@@ -1167,7 +1919,7 @@ module ccal_tb;
 
     // End of the run
     if (loaded && !finished && tail_start == 0 && s_index == beat_total && results_post >= expected_total &&
-        (!mid_reset || mid_reset_done) && live)
+        (!mid_reset || mid_reset_done) && live && controller_quiet())
       tail_start = cycle;
     if (!finished && tail_start != 0 && cycle - tail_start >= TAIL_CYCLES)
       finish_run();
@@ -1177,6 +1929,9 @@ module ccal_tb;
   // Final checks
   // ====================================================================
   task automatic finish_run();
+    string verdict;
+    string detail;
+
     finished = 1'b1;
 
     if (s_index != beat_total)
@@ -1241,6 +1996,39 @@ module ccal_tb;
       if (done_rises == 0 || error_rises == 0 || irq_clears == 0 || irq_tests == 0)
         report("the interrupt cases were not all reached");
     end
+    if (clear_phases) begin
+      close_workload();
+      for (int w = 0; w < 2; w++)
+        $display("bench: lost-event workload at irq_clear_only %0d: %0d flag rises predicted, %0d recorded by the controller, %0d lost, %0d unread at the end, %0d handler passes",
+                 1 - w, rises_predicted[w], rises_recorded[w], rises_lost[w], rises_unread[w], handler_passes[w]);
+      $display("bench: %0d clears sent under irq_clear_only 1, %0d queued behind a coupler packet; %0d handler passes overlapped a clear in flight, %0d while it waited behind a coupler packet",
+               clears_sent, clears_behind, pass_overlaps, overlap_coupler);
+      note_case(42, rises_predicted[0] == 0 || rises_recorded[0] != rises_predicted[0] || rises_lost[0] != 0 ||
+                    rises_unread[0] != 0 || overlap_coupler == 0);
+      note_case(43, rises_predicted[1] == 0 || rises_lost[1] == 0 ||
+                    rises_predicted[1] != rises_recorded[1] + rises_lost[1] + rises_unread[1]);
+      if (case_failed[42] != 0)
+        report("the workload under irq_clear_only 1 did not record every flag rise with a clear waiting behind a coupler packet");
+      if (case_failed[43] != 0)
+        report("the workload under the release 1.5 sequence lost no flag rise, or its counts do not add up");
+    end
+    for (int id = 0; id < CASE_COUNT; id++)
+      if (case_required[id]) begin
+        verdict = "pass";
+        if (case_reached[id] == 0) begin
+          verdict = "not reached";
+          report($sformatf("case %s not reached", case_label(id)));
+        end else if (case_failed[id] != 0)
+          verdict = "FAIL";
+        detail = "";
+        if (id < 4)
+          detail = $sformatf(", flags %b kept", alone_kept[id]);
+        else if (id >= 42)
+          detail = $sformatf(", %0d rises lost", rises_lost[id - 42]);
+        $display("case %s: %s (seen %0d%s)", case_label(id), verdict, case_reached[id], detail);
+      end
+    $display("bench: ingest events of flags 0 and 1 predicted %0d and %0d times", ingest_events[0], ingest_events[1]);
+    $display("bench: control packets committed with bits 46:42 set %0d times", fields_commits);
     if (measure && solve_count > 1)
       $display("FIGURE solve_cycles %0d", (solve_last - solve_first + (solve_count - 1) / 2) / (solve_count - 1));
     $display("bench: %0d cycles, %0d beats in, %0d results out (%0d before reset), %0d errors",
@@ -1270,6 +2058,8 @@ module ccal_tb;
   bit  step_clears;
   bit  payload_go;
   int  step_held;
+  int unsigned meet_edge;
+  int  release_left;
 
   initial begin
     delay_count     = 0;
@@ -1287,15 +2077,23 @@ module ccal_tb;
     step_clears     = 1'b0;
     payload_go      = 1'b0;
     step_held       = 0;
+    meet_edge       = 0;
+    release_left    = 0;
   end
 
   always @(negedge clk) begin
     bit send;
     if (loaded && !finished) begin
-      if (s_taken && beat_clear[s_index - 1]) begin
+      if (s_taken && !s_taken_injected && beat_clear[s_index - 1]) begin
         pause_left = CLEAR_PAUSE;
         clear_edge = cycle + CLEAR_EDGES;
       end
+      if (s_taken && !s_taken_injected) begin
+        if (beat_pause[s_index - 1] > pause_left)
+          pause_left = beat_pause[s_index - 1];
+        if (beat_meet[s_index - 1] > 0)
+          meet_edge = cycle + beat_meet[s_index - 1];
+      end
       if (result_steps)
         play_steps();
       if (s_taken) begin
@@ -1305,8 +2103,11 @@ module ccal_tb;
 
       // Reset sequence
       if (rst_n !== 1'b1) begin
-        if (low_edges >= (mid_reset_begun ? reset_len : first_reset_len))
+        if (low_edges >= (mid_reset_begun ? reset_len : first_reset_len)) begin
           rst_n = 1'b1;
+          if (reset_clears && mid_reset_begun)
+            release_left = RELEASE_EDGES;
+        end
       end else if (mid_reset && !mid_reset_begun && s_index == int'(reset_beat)) begin
         if (delay_count >= reset_delay)
           rst_n = 1'b0;
@@ -1317,8 +2118,19 @@ module ccal_tb;
         tail_reset_done = 1'b1;
       end
 
-      // Input stream
-      if (s_axis_tvalid !== 1'b1 && s_index < beat_total) begin
+      // Input stream. The controller's packets go in at packet boundaries, ahead of the stream.
+      if (s_axis_tvalid !== 1'b1)
+        inject_sending = 1'b0;
+      if (s_axis_tvalid !== 1'b1 && rst_n === 1'b1 && pause_left == 0 &&
+          (inject_pos == 1 || (queue_head < queue_tail && s_boundary))) begin
+        if (inject_pos == 0)
+          inject_payload = {17'd0, only_now, queue_erase[queue_head % QUEUE_MAX], 4'd0, mask_now, en_error, en_done,
+                            15'd0, settings_now};
+        s_axis_tvalid  = 1'b1;
+        s_axis_tdata   = inject_pos == 0 ? {SYNC_WORD, 4'd1, 28'd0, 16'd1} : inject_payload;
+        s_axis_tlast   = inject_pos == 1;
+        inject_sending = 1'b1;
+      end else if (s_axis_tvalid !== 1'b1 && s_index < beat_total) begin
         send = 1'b1;
         if (rst_n !== 1'b1)
           send = low_edges >= SETTLE_EDGES - 1;
@@ -1328,7 +2140,9 @@ module ccal_tb;
           send = 1'b0;
         else if ((beat_gate[s_index] && !payload_go) || (s_index == tail_reset && !tail_reset_done))
           send = 1'b0;
-        else if (since_release >= 16) begin
+        else if (results_post < beat_after[s_index] || (beat_quiet[s_index] && !controller_quiet()))
+          send = 1'b0;
+        else if (since_release >= 16 && !beat_tight[s_index]) begin
           if (idle_left > 0) begin
             idle_left--;
             send = 1'b0;
@@ -1381,6 +2195,12 @@ module ccal_tb;
       end
       if (ingest_masks || result_steps)
         sts_irq_clear = cycle + 1 == clear_edge || step_clears;
+      else if (!irq_play)
+        sts_irq_clear = cycle + 1 == clear_edge;
+      if (!irq_play && (cycle + 1 == meet_edge || cycle + 1 == ctrl_clear_edge || release_left > 0))
+        sts_irq_clear = 1'b1;
+      if (release_left > 0)
+        release_left--;
     end else if (finished) begin
       m_axis_tready = 1'b1;
       s_axis_tvalid = 1'b0;
