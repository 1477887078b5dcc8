Rehearsal of a metal-only change on the compact derivative, the change of eco/rehearsal_rtl.patch:
irq_sat_mask, control packet bits 41:38, keeps the saturation kinds that it names from raising
sts_irq through flag 3. spare_used takes the spares that eco/spare_map.py chose out of the compact
outline's islands (make OUTLINE=compact metal-map on the release layout of eco/compact_1_5.sha256).
Applied with patch -p1 to a copy by make OUTLINE=compact metal-patch.

diff --git a/rtl/ccal.v b/rtl/ccal.v
index 4693cd5..cf056ab 100644
--- a/rtl/ccal.v
+++ b/rtl/ccal.v
@@ -57,6 +57,7 @@ module ccal #(
   wire          irq_done_en;
   wire          irq_error_en;
   wire  [3:0]   irq_error_mask;
+  wire  [3:0]   irq_sat_mask;
   wire          ing_cap_wr_en;
   wire          ing_cap_wr_sel;
   wire [7:0]    ing_cap_wr_addr;
@@ -278,6 +279,7 @@ module ccal #(
     .irq_done_en     (irq_done_en),
     .irq_error_en    (irq_error_en),
     .irq_error_mask  (irq_error_mask),
+    .irq_sat_mask    (irq_sat_mask),
     .cap_wr_en       (ing_cap_wr_en),
     .cap_wr_sel      (ing_cap_wr_sel),
     .cap_wr_addr     (ing_cap_wr_addr),
@@ -525,6 +527,7 @@ module ccal #(
     .irq_done_en    (irq_done_en),
     .irq_error_en   (irq_error_en),
     .irq_error_mask (irq_error_mask),
+    .irq_sat_mask   (irq_sat_mask),
     .sts_irq_clear  (sts_irq_clear),
     .busy_ingest    (busy_ingest),
     .busy_corr      (busy_corr),
@@ -548,7 +551,15 @@ module ccal #(
 
   function [19:0] spare_used;
     input integer island;
-    spare_used = 20'd0;
+    case (island)
+      13:      spare_used = 20'b0000_1100_0000_0000_0000;
+      14:      spare_used = 20'b0000_1100_0000_0010_0000;
+      18:      spare_used = 20'b0000_0000_1100_0000_0011;
+      19:      spare_used = 20'b0000_0000_0000_0000_0011;
+      22:      spare_used = 20'b0000_0000_1110_0010_0000;
+      29:      spare_used = 20'b0000_1100_0110_0000_0000;
+      default: spare_used = 20'd0;
+    endcase
   endfunction
 
   genvar island;
diff --git a/rtl/ccal_ingest.v b/rtl/ccal_ingest.v
index c30a693..9d9f797 100644
--- a/rtl/ccal_ingest.v
+++ b/rtl/ccal_ingest.v
@@ -16,6 +16,7 @@ module ccal_ingest (
   output         irq_done_en,
   output         irq_error_en,
   output [3:0]   irq_error_mask,
+  output [3:0]   irq_sat_mask,
 
   output         cap_wr_en,
   output         cap_wr_sel,
@@ -102,6 +103,7 @@ module ccal_ingest (
   reg          ctrl_irq_done_en;
   reg          ctrl_irq_error_en;
   reg  [3:0]   ctrl_irq_error_mask;
+  reg  [3:0]   ctrl_irq_sat_mask;
 
   reg          cap_wr_en_q;
   reg          cap_wr_sel_q;
@@ -440,12 +442,14 @@ module ccal_ingest (
       ctrl_irq_done_en    <= 1'b1;
       ctrl_irq_error_en   <= 1'b1;
       ctrl_irq_error_mask <= 4'd0;
+      ctrl_irq_sat_mask   <= 4'd0;
     end else if (commit_ctrl) begin
       ctrl_pivot_shift    <= in_data[3:0];
       ctrl_pilot_seed     <= in_data[16:8];
       ctrl_irq_done_en    <= in_data[32];
       ctrl_irq_error_en   <= in_data[33];
       ctrl_irq_error_mask <= in_data[37:34];
+      ctrl_irq_sat_mask   <= in_data[41:38];
     end
   end
 
@@ -512,6 +516,7 @@ module ccal_ingest (
   assign irq_done_en     = ctrl_irq_done_en;
   assign irq_error_en    = ctrl_irq_error_en;
   assign irq_error_mask  = ctrl_irq_error_mask;
+  assign irq_sat_mask    = ctrl_irq_sat_mask;
 
   assign cap_wr_en       = cap_wr_en_q;
   assign cap_wr_sel      = cap_wr_sel_q;
diff --git a/rtl/ccal_status.v b/rtl/ccal_status.v
index 6db1ff1..9d7ee28 100644
--- a/rtl/ccal_status.v
+++ b/rtl/ccal_status.v
@@ -15,6 +15,7 @@ module ccal_status (
   input         irq_done_en,
   input         irq_error_en,
   input  [3:0]  irq_error_mask,
+  input  [3:0]  irq_sat_mask,
   input         sts_irq_clear,
 
   input         busy_ingest,
@@ -51,9 +52,13 @@ module ccal_status (
 
   // sts_irq_clear acts at the edge where it is high, so it meets the flag
   // registers directly; an event at the same edge still sets its flag.
-  // The mask is applied to the events ahead of that gate, to keep the
-  // clear's path from the port as short as before the mask.
-  wire [3:0]  event_unmasked = event_flags & ~irq_error_mask;
+  // The masks are applied to the events ahead of that gate, to keep the
+  // clear's path from the port as short as before the masks. Flag 3
+  // interrupts only through a saturation kind (tag bits 3:0) that
+  // irq_sat_mask leaves open, though every kind sets the flag.
+  wire        sat_open       = |(beat_tag[3:0] & ~irq_sat_mask);
+  wire [3:0]  event_irq      = {beat_sent & sat_open, event_flags[2:0]};
+  wire [3:0]  event_unmasked = event_irq & ~irq_error_mask;
   wire [3:0]  error_kept     = sts_irq_clear ? 4'd0 : error_q;
   wire [3:0]  error_rise     = event_unmasked & ~error_kept;
   wire        irq_kept       = ~sts_irq_clear & irq_q;
