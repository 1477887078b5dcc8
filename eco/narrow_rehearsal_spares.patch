Rehearsal on the narrow derivative: the spares that eco/spare_map.py chose on the derivative's
release layout (eco/narrow_1_7.sha256) for the change of eco/narrow_rehearsal_rtl.patch, taken out
of their islands. Applied with patch -p1 by make OUTLINE=narrow metal-patch, after
eco/narrow_rehearsal_rtl.patch.

diff --git a/rtl/ccal.v b/rtl/ccal.v
--- a/rtl/ccal.v
+++ b/rtl/ccal.v
@@ -557,7 +557,16 @@ module ccal #(
 
   function [19:0] spare_used;
     input integer island;
-    spare_used = 20'd0;
+    case (island)
+      13:      spare_used = 20'b0000_1100_0000_0010_0000;
+      18:      spare_used = 20'b0000_1100_0000_0010_0011;
+      19:      spare_used = 20'b0000_0000_0000_0000_0011;
+      22:      spare_used = 20'b0000_0000_1100_0000_0000;
+      27:      spare_used = 20'b0000_0000_0100_0000_0000;
+      28:      spare_used = 20'b0000_0000_0110_0100_0000;
+      34:      spare_used = 20'b0000_1100_0000_0000_0000;
+      default: spare_used = 20'd0;
+    endcase
   endfunction
 
   genvar island;
