Release 1.6 on the compact outline: the spares that eco/spare_map.py chose on this outline's
grid for the change of eco/clear_rtl.patch, taken out of their islands. Applied with patch -p1 to
a copy by make metal-patch, after eco/clear_rtl.patch.

diff --git a/rtl/ccal.v b/rtl/ccal.v
--- a/rtl/ccal.v
+++ b/rtl/ccal.v
@@ -554,7 +554,16 @@
 
   function [19:0] spare_used;
     input integer island;
-    spare_used = 20'd0;
+    case (island)
+      11:      spare_used = 20'b0000_0000_0000_0010_0000;
+      13:      spare_used = 20'b0000_0000_0011_1110_0101;
+      14:      spare_used = 20'b0000_0100_0010_0000_0001;
+      15:      spare_used = 20'b0000_0000_0100_0000_0000;
+      19:      spare_used = 20'b0000_0000_1111_1100_0000;
+      20:      spare_used = 20'b0000_0000_0010_0000_0000;
+      23:      spare_used = 20'b0000_0000_1111_1100_0000;
+      default: spare_used = 20'd0;
+    endcase
   endfunction
 
   genvar island;
