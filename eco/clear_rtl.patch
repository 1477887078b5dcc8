Release 1.6: error flags cleared by name. Control packet bits 45:42 (error_clear) clear the
flags that they name at the edge at which the packet's values act, and bit 46 (irq_clear_only)
keeps sts_irq_clear from clearing the flags. Applied with patch -p1 to a copy by make metal-patch,
ahead of the outline's spare_used patch.

diff --git a/rtl/ccal.v b/rtl/ccal.v
--- a/rtl/ccal.v
+++ b/rtl/ccal.v
@@ -57,6 +57,8 @@
   wire          irq_done_en;
   wire          irq_error_en;
   wire  [3:0]   irq_error_mask;
+  wire          irq_clear_only;
+  wire  [3:0]   error_clear;
   wire          ing_cap_wr_en;
   wire          ing_cap_wr_sel;
   wire [7:0]    ing_cap_wr_addr;
@@ -278,6 +280,8 @@
     .irq_done_en     (irq_done_en),
     .irq_error_en    (irq_error_en),
     .irq_error_mask  (irq_error_mask),
+    .irq_clear_only  (irq_clear_only),
+    .error_clear     (error_clear),
     .cap_wr_en       (ing_cap_wr_en),
     .cap_wr_sel      (ing_cap_wr_sel),
     .cap_wr_addr     (ing_cap_wr_addr),
@@ -525,6 +529,8 @@
     .irq_done_en    (irq_done_en),
     .irq_error_en   (irq_error_en),
     .irq_error_mask (irq_error_mask),
+    .irq_clear_only (irq_clear_only),
+    .error_clear    (error_clear),
     .sts_irq_clear  (sts_irq_clear),
     .busy_ingest    (busy_ingest),
     .busy_corr      (busy_corr),
diff --git a/rtl/ccal_ingest.v b/rtl/ccal_ingest.v
--- a/rtl/ccal_ingest.v
+++ b/rtl/ccal_ingest.v
@@ -16,6 +16,8 @@
   output         irq_done_en,
   output         irq_error_en,
   output [3:0]   irq_error_mask,
+  output         irq_clear_only,
+  output [3:0]   error_clear,
 
   output         cap_wr_en,
   output         cap_wr_sel,
@@ -102,6 +104,8 @@
   reg          ctrl_irq_done_en;
   reg          ctrl_irq_error_en;
   reg  [3:0]   ctrl_irq_error_mask;
+  reg          ctrl_irq_clear_only;
+  reg          commit_ctrl_q;
 
   reg          cap_wr_en_q;
   reg          cap_wr_sel_q;
@@ -440,15 +444,27 @@
       ctrl_irq_done_en    <= 1'b1;
       ctrl_irq_error_en   <= 1'b1;
       ctrl_irq_error_mask <= 4'd0;
+      ctrl_irq_clear_only <= 1'b0;
     end else if (commit_ctrl) begin
       ctrl_pivot_shift    <= in_data[3:0];
       ctrl_pilot_seed     <= in_data[16:8];
       ctrl_irq_done_en    <= in_data[32];
       ctrl_irq_error_en   <= in_data[33];
       ctrl_irq_error_mask <= in_data[37:34];
+      ctrl_irq_clear_only <= in_data[46];
     end
   end
 
+  // error_clear is an action, not a setting, and acts once, at the edge
+  // after the commit. The beat register still holds the payload then, so
+  // only the commit is carried to that edge.
+  always @(posedge clk) begin
+    if (rst)
+      commit_ctrl_q <= 1'b0;
+    else
+      commit_ctrl_q <= commit_ctrl;
+  end
+
   // ======================================================================
   // Store writes
   // ======================================================================
@@ -512,6 +528,8 @@
   assign irq_done_en     = ctrl_irq_done_en;
   assign irq_error_en    = ctrl_irq_error_en;
   assign irq_error_mask  = ctrl_irq_error_mask;
+  assign irq_clear_only  = ctrl_irq_clear_only;
+  assign error_clear     = beat_data_q[45:42] & {4{commit_ctrl_q}};
 
   assign cap_wr_en       = cap_wr_en_q;
   assign cap_wr_sel      = cap_wr_sel_q;
diff --git a/rtl/ccal_status.v b/rtl/ccal_status.v
--- a/rtl/ccal_status.v
+++ b/rtl/ccal_status.v
@@ -15,6 +15,8 @@
   input         irq_done_en,
   input         irq_error_en,
   input  [3:0]  irq_error_mask,
+  input         irq_clear_only,
+  input  [3:0]  error_clear,
   input         sts_irq_clear,
 
   input         busy_ingest,
@@ -49,16 +51,31 @@
 
   wire        group_done = beat_sent & beat_last & (beat_tag[11:9] == 3'd7) & (beat_tag[8:6] == 3'd7);
 
+  // The flags that error_clear leaves stay one net each through
+  // synthesis, so that a metal-only change can take them from spare cells
+  // in front of the clear's gates, whose path from the port is unchanged.
+  (* keep *)
+  wire [3:0]  error_left     = error_q & ~error_clear;
+
   // sts_irq_clear acts at the edge where it is high, so it meets the flag
   // registers directly; an event at the same edge still sets its flag.
   // The mask is applied to the events ahead of that gate, to keep the
   // clear's path from the port as short as before the mask.
   wire [3:0]  event_unmasked = event_flags & ~irq_error_mask;
-  wire [3:0]  error_kept     = sts_irq_clear ? 4'd0 : error_q;
+  wire [3:0]  error_kept     = sts_irq_clear ? 4'd0 : error_left;
   wire [3:0]  error_rise     = event_unmasked & ~error_kept;
   wire        irq_kept       = ~sts_irq_clear & irq_q;
   wire        irq_set        = ((|error_rise) & irq_error_en) | (group_done & irq_done_en);
 
+  // A flag named by error_clear is cleared as sts_irq_clear clears it, so
+  // an event at that edge rises again. Only the flag registers see the
+  // clear gated by irq_clear_only. The flags that they keep stay one net
+  // each too, so that the gate sits just ahead of the flag's own gate.
+  wire        flag_clear     = sts_irq_clear & ~irq_clear_only;
+
+  (* keep *)
+  wire [3:0]  error_held     = flag_clear ? 4'd0 : error_left;
+
   // ======================================================================
   // Registers
   // ======================================================================
@@ -71,7 +88,7 @@
       irq_q   <= 1'b0;
     end else begin
       busy_q  <= busy_ingest | busy_corr | busy_neq | busy_solver | busy_output;
-      error_q <= error_kept | event_flags;
+      error_q <= error_held | event_flags;
       irq_q   <= irq_kept | irq_set;
       if (beat_sent && beat_last)
         group_q <= beat_tag[15:12];
