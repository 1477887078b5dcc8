Rehearsal of a metal-only change on the narrow derivative, the change of eco/rehearsal_rtl.patch
on the release 1.6 sources: irq_sat_mask, control packet bits 41:38, keeps the saturation kinds
that it names from raising sts_irq through flag 3. Function only, the spare_used entries are those
of eco/narrow_rehearsal_spares.patch. Applied with patch -p1 by make OUTLINE=narrow metal-patch to
the narrow copy (rtl/ after eco/clear_rtl.patch, with the wrappers of rtl/narrow).

diff --git a/rtl/ccal.v b/rtl/ccal.v
--- a/rtl/ccal.v
+++ b/rtl/ccal.v
@@ -57,6 +57,7 @@ module ccal #(
   wire          irq_done_en;
   wire          irq_error_en;
   wire  [3:0]   irq_error_mask;
+  wire  [3:0]   irq_sat_mask;
   wire          irq_clear_only;
   wire  [3:0]   error_clear;
   wire          ing_cap_wr_en;
@@ -280,6 +281,7 @@ module ccal #(
     .irq_done_en     (irq_done_en),
     .irq_error_en    (irq_error_en),
     .irq_error_mask  (irq_error_mask),
+    .irq_sat_mask    (irq_sat_mask),
     .irq_clear_only  (irq_clear_only),
     .error_clear     (error_clear),
     .cap_wr_en       (ing_cap_wr_en),
@@ -529,6 +531,7 @@ module ccal #(
     .irq_done_en    (irq_done_en),
     .irq_error_en   (irq_error_en),
     .irq_error_mask (irq_error_mask),
+    .irq_sat_mask   (irq_sat_mask),
     .irq_clear_only (irq_clear_only),
     .error_clear    (error_clear),
     .sts_irq_clear  (sts_irq_clear),
diff --git a/rtl/ccal_ingest.v b/rtl/ccal_ingest.v
--- a/rtl/ccal_ingest.v
+++ b/rtl/ccal_ingest.v
@@ -16,6 +16,7 @@ module ccal_ingest (
   output         irq_done_en,
   output         irq_error_en,
   output [3:0]   irq_error_mask,
+  output [3:0]   irq_sat_mask,
   output         irq_clear_only,
   output [3:0]   error_clear,
 
@@ -104,6 +105,7 @@ module ccal_ingest (
   reg          ctrl_irq_done_en;
   reg          ctrl_irq_error_en;
   reg  [3:0]   ctrl_irq_error_mask;
+  reg  [3:0]   ctrl_irq_sat_mask;
   reg          ctrl_irq_clear_only;
   reg          commit_ctrl_q;
 
@@ -444,6 +446,7 @@ module ccal_ingest (
       ctrl_irq_done_en    <= 1'b1;
       ctrl_irq_error_en   <= 1'b1;
       ctrl_irq_error_mask <= 4'd0;
+      ctrl_irq_sat_mask   <= 4'd0;
       ctrl_irq_clear_only <= 1'b0;
     end else if (commit_ctrl) begin
       ctrl_pivot_shift    <= in_data[3:0];
@@ -451,6 +454,7 @@ module ccal_ingest (
       ctrl_irq_done_en    <= in_data[32];
       ctrl_irq_error_en   <= in_data[33];
       ctrl_irq_error_mask <= in_data[37:34];
+      ctrl_irq_sat_mask   <= in_data[41:38];
       ctrl_irq_clear_only <= in_data[46];
     end
   end
@@ -528,6 +532,7 @@ module ccal_ingest (
   assign irq_done_en     = ctrl_irq_done_en;
   assign irq_error_en    = ctrl_irq_error_en;
   assign irq_error_mask  = ctrl_irq_error_mask;
+  assign irq_sat_mask    = ctrl_irq_sat_mask;
   assign irq_clear_only  = ctrl_irq_clear_only;
   assign error_clear     = beat_data_q[45:42] & {4{commit_ctrl_q}};
 
diff --git a/rtl/ccal_status.v b/rtl/ccal_status.v
--- a/rtl/ccal_status.v
+++ b/rtl/ccal_status.v
@@ -15,6 +15,7 @@ module ccal_status (
   input         irq_done_en,
   input         irq_error_en,
   input  [3:0]  irq_error_mask,
+  input  [3:0]  irq_sat_mask,
   input         irq_clear_only,
   input  [3:0]  error_clear,
   input         sts_irq_clear,
@@ -59,9 +60,20 @@ module ccal_status (
 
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
+
+  // Flag 3's interrupt event stays one net through synthesis, so that a
+  // metal-only change takes it from spare cells into the flag's rise gate
+  // and leaves the clear's path from the port as it is.
+  (* keep *)
+  wire        sat_event      = beat_sent & sat_open;
+
+  wire [3:0]  event_irq      = {sat_event, event_flags[2:0]};
+  wire [3:0]  event_unmasked = event_irq & ~irq_error_mask;
   wire [3:0]  error_kept     = sts_irq_clear ? 4'd0 : error_left;
   wire [3:0]  error_rise     = event_unmasked & ~error_kept;
   wire        irq_kept       = ~sts_irq_clear & irq_q;
