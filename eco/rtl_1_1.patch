Release 1.1: irq_error_mask, control packet bits 37:34, masks the error
interrupts. Applied with patch -p1 to a copy of the tree by make eco-src.

diff --git a/rtl/ccal.v b/rtl/ccal.v
index 42aa746..2b25b8b 100644
--- a/rtl/ccal.v
+++ b/rtl/ccal.v
@@ -56,6 +56,7 @@ module ccal #(
   // ingest
   wire          irq_done_en;
   wire          irq_error_en;
+  wire  [3:0]   irq_error_mask;
   wire          ing_cap_wr_en;
   wire          ing_cap_wr_sel;
   wire [7:0]    ing_cap_wr_addr;
@@ -276,6 +277,7 @@ module ccal #(
     .s_axis_tready   (s_axis_tready),
     .irq_done_en     (irq_done_en),
     .irq_error_en    (irq_error_en),
+    .irq_error_mask  (irq_error_mask),
     .cap_wr_en       (ing_cap_wr_en),
     .cap_wr_sel      (ing_cap_wr_sel),
     .cap_wr_addr     (ing_cap_wr_addr),
@@ -521,6 +523,7 @@ module ccal #(
     .beat_last      (beat_last),
     .irq_done_en    (irq_done_en),
     .irq_error_en   (irq_error_en),
+    .irq_error_mask (irq_error_mask),
     .sts_irq_clear  (sts_irq_clear),
     .busy_ingest    (busy_ingest),
     .busy_corr      (busy_corr),
diff --git a/rtl/ccal_ingest.v b/rtl/ccal_ingest.v
index cbed1cc..c30a693 100644
--- a/rtl/ccal_ingest.v
+++ b/rtl/ccal_ingest.v
@@ -15,6 +15,7 @@ module ccal_ingest (
 
   output         irq_done_en,
   output         irq_error_en,
+  output [3:0]   irq_error_mask,
 
   output         cap_wr_en,
   output         cap_wr_sel,
@@ -100,6 +101,7 @@ module ccal_ingest (
   reg  [8:0]   ctrl_pilot_seed;
   reg          ctrl_irq_done_en;
   reg          ctrl_irq_error_en;
+  reg  [3:0]   ctrl_irq_error_mask;
 
   reg          cap_wr_en_q;
   reg          cap_wr_sel_q;
@@ -433,15 +435,17 @@ module ccal_ingest (
 
   always @(posedge clk) begin
     if (rst) begin
-      ctrl_pivot_shift  <= 4'd6;
-      ctrl_pilot_seed   <= 9'h1FF;
-      ctrl_irq_done_en  <= 1'b1;
-      ctrl_irq_error_en <= 1'b1;
+      ctrl_pivot_shift    <= 4'd6;
+      ctrl_pilot_seed     <= 9'h1FF;
+      ctrl_irq_done_en    <= 1'b1;
+      ctrl_irq_error_en   <= 1'b1;
+      ctrl_irq_error_mask <= 4'd0;
     end else if (commit_ctrl) begin
-      ctrl_pivot_shift  <= in_data[3:0];
-      ctrl_pilot_seed   <= in_data[16:8];
-      ctrl_irq_done_en  <= in_data[32];
-      ctrl_irq_error_en <= in_data[33];
+      ctrl_pivot_shift    <= in_data[3:0];
+      ctrl_pilot_seed     <= in_data[16:8];
+      ctrl_irq_done_en    <= in_data[32];
+      ctrl_irq_error_en   <= in_data[33];
+      ctrl_irq_error_mask <= in_data[37:34];
     end
   end
 
@@ -507,6 +511,7 @@ module ccal_ingest (
 
   assign irq_done_en     = ctrl_irq_done_en;
   assign irq_error_en    = ctrl_irq_error_en;
+  assign irq_error_mask  = ctrl_irq_error_mask;
 
   assign cap_wr_en       = cap_wr_en_q;
   assign cap_wr_sel      = cap_wr_sel_q;
diff --git a/rtl/ccal_status.v b/rtl/ccal_status.v
index f0274f2..6db1ff1 100644
--- a/rtl/ccal_status.v
+++ b/rtl/ccal_status.v
@@ -14,6 +14,7 @@ module ccal_status (
 
   input         irq_done_en,
   input         irq_error_en,
+  input  [3:0]  irq_error_mask,
   input         sts_irq_clear,
 
   input         busy_ingest,
@@ -50,10 +51,13 @@ module ccal_status (
 
   // sts_irq_clear acts at the edge where it is high, so it meets the flag
   // registers directly; an event at the same edge still sets its flag.
-  wire [3:0]  error_kept = sts_irq_clear ? 4'd0 : error_q;
-  wire [3:0]  error_rise = event_flags & ~error_kept;
-  wire        irq_kept   = ~sts_irq_clear & irq_q;
-  wire        irq_set    = ((|error_rise) & irq_error_en) | (group_done & irq_done_en);
+  // The mask is applied to the events ahead of that gate, to keep the
+  // clear's path from the port as short as before the mask.
+  wire [3:0]  event_unmasked = event_flags & ~irq_error_mask;
+  wire [3:0]  error_kept     = sts_irq_clear ? 4'd0 : error_q;
+  wire [3:0]  error_rise     = event_unmasked & ~error_kept;
+  wire        irq_kept       = ~sts_irq_clear & irq_q;
+  wire        irq_set        = ((|error_rise) & irq_error_en) | (group_done & irq_done_en);
 
   // ======================================================================
   // Registers
