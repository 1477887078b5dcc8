Rehearsal bench on the release 1.6 bench: the saturation mask is followed like the error mask in
every run and repeated by the controller's packets, and the run mask_saturation checks it on the
numerics case. Applied with patch -p1 by make OUTLINE=narrow metal-patch after eco/clear_bench.patch.

diff --git a/tb/ccal_tb.sv b/tb/ccal_tb.sv
--- a/tb/ccal_tb.sv
+++ b/tb/ccal_tb.sv
@@ -123,6 +123,7 @@ module ccal_tb;
   bit          irq_play;
   bit          ingest_masks;
   bit          result_steps;
+  bit          sat_steps;
   bit          measure;
   bit          clear_phases;
   bit          reset_clears;
@@ -321,6 +322,20 @@ module ccal_tb;
   int          clears_sent;
   int          clears_behind;
 
+  // Saturation mask as committed, as it stood one to three edges back, and
+  // its cases reached
+  logic [3:0]  sat_now;
+  logic [3:0]  sat_seen [0:2];
+  int unsigned sat_commit_edge [0:1];
+  logic [3:0]  sat_commit_old  [0:1];
+  logic [3:0]  sat_commit_new  [0:1];
+  int          sat_masked [0:3];
+  int          sat_open   [0:3];
+  int          sat_commit_next;
+  int          sat_commit_same;
+  bit          sat_reset;
+  bit          sat_reset_rise;
+
   // ====================================================================
   // Functions
   // ====================================================================
@@ -500,6 +515,11 @@ module ccal_tb;
     return ctrl_mode == 0 || (ctrl_state == 0 && queue_done == queue_tail && sts_irq !== 1'b1);
   endfunction
 
+  // Flag 3 sets the interrupt only through a saturation kind (tag bits 3:0) that the saturation mask leaves open
+  function automatic logic [3:0] irq_rises(input logic [3:0] rise, input logic [3:0] kinds, input logic [3:0] sat);
+    return {rise[3] && (kinds & ~sat) != 4'd0, rise[2:0]};
+  endfunction
+
   function automatic bit event_beat(input logic [63:0] data);
     return (data[56:54] == 3'd7 && data[59:57] == 3'd7) || data[53] || (data[51:48] != 4'd0);
   endfunction
@@ -570,9 +590,9 @@ module ccal_tb;
   // payload waits for its result step, and a clear after the packet starts the next error from clear flags.
   task automatic add_control(input int at, input bit done_en, input bit error_en, input logic [3:0] mask = 4'd0,
                              input int form = 0, input bit clear = 1'b0, input bit gate = 1'b0,
-                             input logic [3:0] erase = 4'd0, input bit only = 1'b0);
+                             input logic [3:0] erase = 4'd0, input bit only = 1'b0, input logic [3:0] sat = 4'd0);
     logic [63:0] payload;
-    payload = {17'd0, only, erase, 4'd0, mask, error_en, done_en, 15'd0, settings_before(at)};
+    payload = {17'd0, only, erase, sat, mask, error_en, done_en, 15'd0, settings_before(at)};
     open_beats(at, form == 2 ? 3 : 2);
     stream_mem[at + 1] = {3'd0, form == 1, SYNC_WORD, 4'd1, 28'd0, 16'd1};
     stream_mem[at + 2] = {3'd0, form != 2, payload};
@@ -898,12 +918,14 @@ module ccal_tb;
   int          step_payload [0:STEP_MAX - 1];
   logic [3:0]  step_erase   [0:STEP_MAX - 1];
   bit          step_only    [0:STEP_MAX - 1];
+  logic [3:0]  step_sat     [0:STEP_MAX - 1];
 
   task automatic add_step(input int result, input int kind, input logic [3:0] mask, input bit error_en,
                           input int offset, input bit clear, input int meet, input int burst,
-                          input logic [3:0] erase = 4'd0, input bit only = 1'b0);
+                          input logic [3:0] erase = 4'd0, input bit only = 1'b0, input logic [3:0] sat = 4'd0);
     step_erase[step_total]  = erase;
     step_only[step_total]   = only;
+    step_sat[step_total]    = sat;
     step_result[step_total] = result;
     step_kind[step_total]   = kind;
     step_mask[step_total]   = mask;
@@ -915,6 +937,33 @@ module ccal_tb;
     step_total++;
   endtask
 
+  // ====================================================================
+  // Saturation mask against flag 3
+  // ====================================================================
+  // The mask_saturation run plays the numerics case through the steps of mask_result. Results 24 to 31 raise
+  // flags 2 and 3 with the saturation kinds 1011 1111 0011 1011 0011 1111 1111 0011, and 40 to 47 flag 3 alone
+  // with 1001 0001 0001 0001 0001 0101 0101 0001. Flag 2 is masked while flag 3 is judged on 24 to 28. Each
+  // kind is masked with every kind of its beat, and open alone under a mask of the others; a mask change
+  // meets the event at the edge after its commit and at the commit's own edge; group 0 ends under the full
+  // mask, which the reset before group 0 is played again must clear, so that result 40 interrupts again.
+  task automatic add_saturation_steps();
+    //       result  kind  mask     error  offset  clear  meet  burst  cleared  only  saturation
+    add_step(16,     2,    4'b0000, 1'b1,   2,     1'b0,  -1,   1,     4'b0000, 1'b0, 4'b0000);
+    add_step(24,     1,    4'b0100, 1'b1,   0,     1'b1,  -1,   1,     4'b0000, 1'b0, 4'b1011);
+    add_step(25,     1,    4'b0100, 1'b1,   0,     1'b1,  -1,   1,     4'b0000, 1'b0, 4'b0111);
+    add_step(26,     1,    4'b0100, 1'b1,   0,     1'b1,  -1,   1,     4'b0000, 1'b0, 4'b1101);
+    add_step(27,     1,    4'b0100, 1'b1,   0,     1'b1,  -1,   1,     4'b0000, 1'b0, 4'b1011);
+    add_step(28,     1,    4'b0100, 1'b1,   1,     1'b1,  -1,   1,     4'b0000, 1'b0, 4'b0000);
+    add_step(40,     1,    4'b0000, 1'b1,   0,     1'b1,  -1,   1,     4'b0000, 1'b0, 4'b1001);
+    add_step(41,     1,    4'b0000, 1'b1,   0,     1'b1,  -1,   1,     4'b0000, 1'b0, 4'b1110);
+    add_step(42,     1,    4'b0000, 1'b1,   0,     1'b1,  -1,   1,     4'b0000, 1'b0, 4'b0001);
+    add_step(45,     1,    4'b0000, 1'b1,   0,     1'b1,  -1,   1,     4'b0000, 1'b0, 4'b1011);
+    add_step(46,     1,    4'b0000, 1'b1,   0,     1'b1,  -1,   1,     4'b0000, 1'b0, 4'b0101);
+    add_step(63,     1,    4'b0000, 1'b1,  -4,     1'b1,  -1,   1,     4'b0000, 1'b0, 4'b1111);
+    add_step(127,    0,    4'b0000, 1'b1,   0,     1'b1,  -1,   1,     4'b0000, 1'b0, 4'b0000);
+    add_step(168,    0,    4'b0000, 1'b1,   0,     1'b1,  -1,   1,     4'b0000, 1'b0, 4'b0000);
+  endtask
+
   task automatic add_result_steps();
     int control;
     int next;
@@ -931,25 +980,29 @@ module ccal_tb;
     end
 
     // Kind 1 adds a control packet, 2 holds the case's own
-    //       result  kind  mask     error  offset  clear  meet  burst
-    add_step(16,     2,    4'b0000, 1'b1,   2,     1'b0,  -1,   1);
-    add_step(17,     1,    4'b0100, 1'b1,   0,     1'b1,  -1,   3);
-    add_step(20,     1,    4'b1011, 1'b1,  -4,     1'b0,  -1,   3);
-    add_step(23,     0,    4'b0000, 1'b1,   0,     1'b0,   0,   2);
-    add_step(25,     1,    4'b1100, 1'b1,   1,     1'b1,  -1,   1);
-    add_step(26,     1,    4'b0000, 1'b1,  -4,     1'b1,  -1,   1);
-    add_step(27,     1,    4'b0101, 1'b1,  -4,     1'b0,  -1,   1);
-    add_step(28,     1,    4'b0101, 1'b0,  -8,     1'b1,  -1,   3);
-    add_step(31,     1,    4'b0100, 1'b1,  -8,     1'b1,   1,   2);
-    add_step(33,     1,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);
-    add_step(34,     1,    4'b0100, 1'b1,  -4,     1'b0,  -1,   5);
-    add_step(39,     0,    4'b0000, 1'b1,   0,     1'b0,   0,   2);
-    add_step(41,     1,    4'b1000, 1'b1,  -4,     1'b1,  -1,   1);
-    add_step(42,     1,    4'b0111, 1'b1,  -4,     1'b0,  -1,   1);
-    add_step(43,     0,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);
-    add_step(63,     1,    4'b1111, 1'b1,  -4,     1'b1,  -1,   1);
-    add_step(127,    0,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);
-    add_step(168,    0,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);
+    if (sat_steps)
+      add_saturation_steps();
+    else begin
+      //       result  kind  mask     error  offset  clear  meet  burst
+      add_step(16,     2,    4'b0000, 1'b1,   2,     1'b0,  -1,   1);
+      add_step(17,     1,    4'b0100, 1'b1,   0,     1'b1,  -1,   3);
+      add_step(20,     1,    4'b1011, 1'b1,  -4,     1'b0,  -1,   3);
+      add_step(23,     0,    4'b0000, 1'b1,   0,     1'b0,   0,   2);
+      add_step(25,     1,    4'b1100, 1'b1,   1,     1'b1,  -1,   1);
+      add_step(26,     1,    4'b0000, 1'b1,  -4,     1'b1,  -1,   1);
+      add_step(27,     1,    4'b0101, 1'b1,  -4,     1'b0,  -1,   1);
+      add_step(28,     1,    4'b0101, 1'b0,  -8,     1'b1,  -1,   3);
+      add_step(31,     1,    4'b0100, 1'b1,  -8,     1'b1,   1,   2);
+      add_step(33,     1,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);
+      add_step(34,     1,    4'b0100, 1'b1,  -4,     1'b0,  -1,   5);
+      add_step(39,     0,    4'b0000, 1'b1,   0,     1'b0,   0,   2);
+      add_step(41,     1,    4'b1000, 1'b1,  -4,     1'b1,  -1,   1);
+      add_step(42,     1,    4'b0111, 1'b1,  -4,     1'b0,  -1,   1);
+      add_step(43,     0,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);
+      add_step(63,     1,    4'b1111, 1'b1,  -4,     1'b1,  -1,   1);
+      add_step(127,    0,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);
+      add_step(168,    0,    4'b0000, 1'b1,   0,     1'b1,  -1,   1);
+    end
 
     // Group 0 again after a reset
     for (int k = 0; k < packet_start(4) - 1; k++)
@@ -990,7 +1043,8 @@ module ccal_tb;
     beat_gate[control + 1] = 1'b1;
     for (int n = first_clear - 1; n >= 0; n--)
       if (step_kind[n] == 1)
-        add_control(control + 2, 1'b1, step_error[n], step_mask[n], 0, 1'b0, 1'b1);
+        add_control(control + 2, 1'b1, step_error[n], step_mask[n], 0, 1'b0, 1'b1, step_erase[n], step_only[n],
+                    step_sat[n]);
 
     // Payloads in stream order, one to each step that has one
     next = 0;
@@ -1108,6 +1162,22 @@ module ccal_tb;
     tail_reset_done = 1'b0;
     mask_reset     = 1'b0;
     reset_rises    = 4'd0;
+    sat_now        = 4'd0;
+    sat_reset      = 1'b0;
+    sat_reset_rise = 1'b0;
+    sat_commit_next = 0;
+    sat_commit_same = 0;
+    for (int h = 0; h < 3; h++)
+      sat_seen[h] = 4'd0;
+    for (int h = 0; h < 2; h++) begin
+      sat_commit_edge[h] = 0;
+      sat_commit_old[h]  = 4'd0;
+      sat_commit_new[h]  = 4'd0;
+    end
+    for (int i = 0; i < 4; i++) begin
+      sat_masked[i] = 0;
+      sat_open[i]   = 0;
+    end
     mask_now       = 4'd0;
     ingest_state   = 0;
     ingest_stage   = 0;
@@ -1189,6 +1259,7 @@ module ccal_tb;
     case (test)
       "mask_ingest": case_name = "malformed";
       "mask_result": case_name = "numerics";
+      "mask_saturation": case_name = "numerics";
       default:       case_name = test;
     endcase
     case_dir = {"tests/cases/", case_name, "/"};
@@ -1276,6 +1347,7 @@ module ccal_tb;
     irq_play     = 1'b0;
     ingest_masks = 1'b0;
     result_steps = 1'b0;
+    sat_steps    = 1'b0;
     measure      = 1'b0;
     clear_phases = 1'b0;
     reset_clears = 1'b0;
@@ -1314,6 +1386,11 @@ module ccal_tb;
         s_gap_pct    = 0;
         result_steps = 1'b1;
       end
+      "mask_saturation": begin
+        s_gap_pct    = 0;
+        result_steps = 1'b1;
+        sat_steps    = 1'b1;
+      end
       default: ;
     endcase
 
@@ -1374,6 +1451,10 @@ module ccal_tb;
     logic [3:0]  rise_masked;
     logic [3:0]  mask_other;
     logic [3:0]  mask_used;
+    logic [3:0]  sat_used;
+    logic [3:0]  sat_other;
+    logic [3:0]  kinds;
+    logic [3:0]  rise_sat;
     logic [3:0]  expect_group;
     logic        expect_irq;
     logic        expect_irq_old;
@@ -1411,6 +1492,11 @@ module ccal_tb;
       mask_now      = 4'd0;
       for (int h = 0; h < 3; h++)
         mask_seen[h] = 4'd0;
+      if (sat_now != 4'd0)
+        sat_reset   = 1'b1;
+      sat_now       = 4'd0;
+      for (int h = 0; h < 3; h++)
+        sat_seen[h] = 4'd0;
       if (only_now)
         only_reset_armed = 1'b1;
       only_now      = 1'b0;
@@ -1529,6 +1615,15 @@ module ccal_tb;
               commit_new[0]  = s_axis_tdata[37:34];
               mask_now       = s_axis_tdata[37:34];
             end
+            if (parse_count == parse_len && parse_kind == 4'd1 && s_axis_tdata[41:38] != sat_now) begin
+              sat_commit_edge[1] = sat_commit_edge[0];
+              sat_commit_old[1]  = sat_commit_old[0];
+              sat_commit_new[1]  = sat_commit_new[0];
+              sat_commit_edge[0] = cycle;
+              sat_commit_old[0]  = sat_now;
+              sat_commit_new[0]  = s_axis_tdata[41:38];
+              sat_now            = s_axis_tdata[41:38];
+            end
             if (parse_count == parse_len && parse_kind == 4'd1 &&
                 (en_done != s_axis_tdata[32] || en_error != s_axis_tdata[33])) begin
               en_done_old     = en_done;
@@ -1684,10 +1779,14 @@ module ccal_tb;
       if (sts_group !== expect_group)
         report($sformatf("sts_group %0d, expected %0d", sts_group, expect_group));
 
-      // A flag that rises under its bit of the error mask, as committed before the edge, sets no interrupt
+      // A flag that rises under its bit of the error mask, as committed before the edge, sets no interrupt, nor
+      // does flag 3 where the saturation mask covers every kind of its beat
       mask_used      = mask_seen[1 + COMMIT_LAG];
+      sat_used       = sat_seen[1 + COMMIT_LAG];
+      kinds          = q_data[51:48];
       rise           = events & (~p_error | erase_used | {4{p_clear}});
-      rise_open      = rise & ~mask_used;
+      rise_sat       = irq_rises(rise, kinds, sat_used);
+      rise_open      = rise_sat & ~mask_used;
       rise_masked    = rise & mask_used;
       irq_kept       = p_irq && !p_clear;
       expect_irq     = irq_kept || ((rise_open != 4'd0) && en_error) || (done_event && en_done);
@@ -1755,7 +1854,7 @@ module ccal_tb;
       for (int h = 0; h < 2; h++)
         if (cycle == commit_edge[h] + COMMIT_LAG + 1 || cycle == commit_edge[h] + COMMIT_LAG + 2) begin
           mask_other = cycle == commit_edge[h] + COMMIT_LAG + 2 ? commit_old[h] : commit_new[h];
-          if (expect_irq != (irq_kept || ((rise & ~mask_other) != 4'd0 && en_error) || (done_event && en_done))) begin
+          if (expect_irq != (irq_kept || ((rise_sat & ~mask_other) != 4'd0 && en_error) || (done_event && en_done))) begin
             if (cycle == commit_edge[h] + COMMIT_LAG + 2)
               commit_next++;
             else
@@ -1772,6 +1871,29 @@ module ccal_tb;
       for (int i = 0; i < 4; i++)
         if (mask_reset && en_error && rise_open == 4'(1 << i) && !irq_kept && !(done_event && en_done))
           reset_rises[i] = 1'b1;
+
+      // Saturation mask cases, each counted only where a wrong mask would change the interrupt
+      if (en_error && !irq_kept && !(done_event && en_done)) begin
+        for (int i = 0; i < 4; i++) begin
+          if (rise[3] && !mask_used[3] && kinds[i] && (kinds & ~sat_used) == 4'd0 && rise_open == 4'd0)
+            sat_masked[i]++;
+          if (rise_open == 4'b1000 && (kinds & ~sat_used) == 4'(1 << i) && sat_used != 4'd0)
+            sat_open[i]++;
+        end
+        if (sat_reset && rise_open == 4'b1000)
+          sat_reset_rise = 1'b1;
+      end
+      for (int h = 0; h < 2; h++)
+        if (cycle == sat_commit_edge[h] + COMMIT_LAG + 1 || cycle == sat_commit_edge[h] + COMMIT_LAG + 2) begin
+          sat_other = cycle == sat_commit_edge[h] + COMMIT_LAG + 2 ? sat_commit_old[h] : sat_commit_new[h];
+          if (expect_irq != (irq_kept || ((irq_rises(rise, kinds, sat_other) & ~mask_used) != 4'd0 && en_error) ||
+                             (done_event && en_done))) begin
+            if (cycle == sat_commit_edge[h] + COMMIT_LAG + 2)
+              sat_commit_next++;
+            else
+              sat_commit_same++;
+          end
+        end
       prev_masked = en_error && rise_masked != 4'd0;
       prev_open   = en_error && rise_open != 4'd0;
       prev_clear  = p_clear;
@@ -1882,6 +2004,9 @@ module ccal_tb;
     mask_seen[2]   = mask_seen[1];
     mask_seen[1]   = mask_seen[0];
     mask_seen[0]   = mask_now;
+    sat_seen[2]    = sat_seen[1];
+    sat_seen[1]    = sat_seen[0];
+    sat_seen[0]    = sat_now;
     erase_seen[2]  = erase_seen[1];
     erase_seen[1]  = erase_seen[0];
     erase_seen[0]  = erase_now;
@@ -1983,13 +2108,23 @@ module ccal_tb;
            disabled_rises == 0 || unmask_held == 0 || mask_held == 0 || done_masked == 0 ||
            control_short == 0 || control_long == 0 || reset_rises[1:0] != 2'b11))
         report("the mask cases of the ingest flags were not all reached");
-      if (result_steps &&
+      if (result_steps && !sat_steps &&
           (masked_rises[2] == 0 || masked_rises[3] == 0 || open_rises[2] == 0 || open_rises[3] == 0 ||
            disabled_rises == 0 || commit_next == 0 || commit_same == 0 || adjacent_events == 0 ||
            masked_meets == 0 || unmask_held == 0 || mask_held == 0 || done_masked == 0 || step < step_total ||
            reset_rises[3:2] != 2'b11))
         report("the mask cases of the result flags were not all reached");
     end
+    if (sat_steps) begin
+      $display("bench: saturation kinds 0 to 3 masked %0d %0d %0d %0d times, alone open under a mask %0d %0d %0d %0d",
+               sat_masked[0], sat_masked[1], sat_masked[2], sat_masked[3], sat_open[0], sat_open[1], sat_open[2], sat_open[3]);
+      $display("bench: events met a saturation mask commit at the next edge %0d and at its own edge %0d times; flag 3 %0s after the reset",
+               sat_commit_next, sat_commit_same, sat_reset_rise ? "interrupted alone" : "did not interrupt alone");
+      if (sat_masked[0] == 0 || sat_masked[1] == 0 || sat_masked[2] == 0 || sat_masked[3] == 0 ||
+          sat_open[0] == 0 || sat_open[1] == 0 || sat_open[2] == 0 || sat_open[3] == 0 ||
+          sat_commit_next == 0 || sat_commit_same == 0 || !sat_reset_rise || step < step_total)
+        report("the saturation mask cases were not all reached");
+    end
     if (irq_play) begin
       $display("bench: sts_irq rose %0d times on a group, %0d on a flag, cleared %0d times; %0d events met a clear",
                done_rises, error_rises, irq_clears, irq_tests);
@@ -2124,7 +2259,7 @@ module ccal_tb;
       if (s_axis_tvalid !== 1'b1 && rst_n === 1'b1 && pause_left == 0 &&
           (inject_pos == 1 || (queue_head < queue_tail && s_boundary))) begin
         if (inject_pos == 0)
-          inject_payload = {17'd0, only_now, queue_erase[queue_head % QUEUE_MAX], 4'd0, mask_now, en_error, en_done,
+          inject_payload = {17'd0, only_now, queue_erase[queue_head % QUEUE_MAX], sat_now, mask_now, en_error, en_done,
                             15'd0, settings_now};
         s_axis_tvalid  = 1'b1;
         s_axis_tdata   = inject_pos == 0 ? {SYNC_WORD, 4'd1, 28'd0, 16'd1} : inject_payload;
