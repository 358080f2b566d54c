--- a/rtl/agg_pkg.sv
+++ b/rtl/agg_pkg.sv
@@ -16,6 +16,6 @@
 
   // Release revision read from REVISION: bits 15:8 the major and bits 7:0 the minor number. The metal sets it
   // (agg_revision), and a metal-only change of a bit changes this value to match.
-  localparam logic [15:0] REVISION = 16'h0103;
+  localparam logic [15:0] REVISION = 16'h0107;
 
 endpackage
--- a/tb/falakro_agg_tb.sv
+++ b/tb/falakro_agg_tb.sv
@@ -14,7 +14,7 @@
   localparam logic [11:0] ERRORS_ADDRESS = 12'h018;
   localparam logic [11:0] DROPPED_ADDRESS = 12'h01C;
   localparam logic [11:0] REVISION_ADDRESS = 12'h024;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0107;
 
   // Commands and batch states
   localparam logic [31:0] COMMAND_START = 32'd1;
