Release 1.6 bench: flags 0 and 1 are predicted from the beats sent, with the ingest's framing and set
rules, in every run. Applied with patch -p1 to a copy by make metal-patch.

diff --git a/tb/ccal_tb.sv b/tb/ccal_tb.sv
index 9559590..4adf2d1 100644
--- a/tb/ccal_tb.sv
+++ b/tb/ccal_tb.sv
@@ -236,6 +236,18 @@ module ccal_tb;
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
   // ====================================================================
   // Functions
   // ====================================================================
@@ -283,6 +295,84 @@ module ccal_tb;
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
   function automatic bit event_beat(input logic [63:0] data);
     return (data[56:54] == 3'd7 && data[59:57] == 3'd7) || data[53] || (data[51:48] != 4'd0);
   endfunction
@@ -647,6 +737,15 @@ module ccal_tb;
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
     prev_masked    = 1'b0;
     prev_open      = 1'b0;
     prev_clear     = 1'b0;
@@ -824,6 +923,7 @@ module ccal_tb;
     bit          done_event;
     logic [3:0]  kept;
     logic [3:0]  expect_error;
+    logic [1:0]  ingest_now;
     logic [3:0]  rise;
     logic [3:0]  rise_open;
     logic [3:0]  rise_masked;
@@ -846,6 +946,8 @@ module ccal_tb;
       low_edges++;
       since_release = 0;
       parse_state   = 0;
+      ingest_state  = 0;
+      ingest_stage  = 0;
       first_set_in  = 1'b0;
       en_done       = 1'b1;
       en_error      = 1'b1;
@@ -893,6 +995,7 @@ module ccal_tb;
       report("s_axis_tready low before the first set after reset is in");
 
     // Input stream
+    ingest_now = 2'b00;
     fire_s = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
     if (fire_s && !live)
       report("s_axis transfer accepted in reset or within three edges of its release");
@@ -900,6 +1003,7 @@ module ccal_tb;
       if (s_index >= beat_total || s_axis_tdata !== stream_mem[s_index + 1][63:0] ||
           s_axis_tlast !== stream_mem[s_index + 1][64])
         report("stream driver out of step");
+      ingest_now = ingest_beat(s_axis_tdata, s_axis_tlast);
 
       // Framing, to follow the interrupt enables
       case (parse_state)
@@ -1049,11 +1153,13 @@ module ccal_tb;
       kept         = p_error & ~{4{p_clear}};
       expect_error[3] = kept[3] | (q_fire && q_data[51:48] != 4'd0);
       expect_error[2] = kept[2] | (q_fire && q_data[53]);
-      expect_error[1:0] = sts_error[1:0];
-      if ((sts_error[1:0] & kept[1:0]) !== kept[1:0])
-        report($sformatf("sts_error %b lost a flag without a clear (was %b)", sts_error, p_error));
-      if (sts_error[3:2] !== expect_error[3:2])
-        report($sformatf("sts_error %b, expected flags 3:2 = %b after the last result", sts_error, expect_error[3:2]));
+      expect_error[1:0] = kept[1:0] | ingest_q;
+      for (int i = 0; i < 2; i++)
+        if (ingest_q[i])
+          ingest_events[i]++;
+      if (sts_error !== expect_error)
+        report($sformatf("sts_error %b, expected %b (was %b, clear %b, ingest events %b, result tag %h)",
+                         sts_error, expect_error, p_error, p_clear, ingest_q, q_fire ? q_data[63:48] : 16'd0));
       if (sts_group !== expect_group)
         report($sformatf("sts_group %0d, expected %0d", sts_group, expect_group));
 
@@ -1123,6 +1229,8 @@ module ccal_tb;
     end
 
     p_valid_sample = live || quiet;
+    ingest_q       = ingest_p;
+    ingest_p       = ingest_now;
     q_fire         = p_fire;
     q_data         = p_data;
     q_last_sample  = p_last_sample;
@@ -1241,6 +1349,7 @@ module ccal_tb;
       if (done_rises == 0 || error_rises == 0 || irq_clears == 0 || irq_tests == 0)
         report("the interrupt cases were not all reached");
     end
+    $display("bench: ingest events of flags 0 and 1 predicted %0d and %0d times", ingest_events[0], ingest_events[1]);
     if (measure && solve_count > 1)
       $display("FIGURE solve_cycles %0d", (solve_last - solve_first + (solve_count - 1) / 2) / (solve_count - 1));
     $display("bench: %0d cycles, %0d beats in, %0d results out (%0d before reset), %0d errors",
