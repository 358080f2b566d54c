--- a/rtl/agg_pkg.sv
+++ b/rtl/agg_pkg.sv
@@ -16,6 +16,6 @@
 
   // Release revision read from REVISION: bits 15:8 the major and bits 7:0 the minor number. The metal sets it
   // (agg_revision), and a metal-only change of a bit changes this value to match.
-  localparam logic [15:0] REVISION = 16'h0103;
+  localparam logic [15:0] REVISION = 16'h0107;
 
 endpackage
