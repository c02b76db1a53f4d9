--- a/rtl/dtc_pkg.sv
+++ b/rtl/dtc_pkg.sv
@@ -64,7 +64,7 @@
   localparam logic [1:0] POWER_WAKING   = 2'd3;
 
   // Power sequence
-  localparam int PMIC_OFF_CYCLES = 1024;
+  localparam int PMIC_OFF_CYCLES = 1160;
   localparam int TILE_RESET_CYCLES = 8;
 
   // Scan
--- a/rtl/dtc_ahb_regs.sv
+++ b/rtl/dtc_ahb_regs.sv
@@ -59,7 +59,7 @@
   localparam int          WORD_LAYER      = 16;
 
   // ID[7:4] base-layer set, ID[3:0] metal revision
-  localparam logic [3:0]  ID_BASE_LAYERS  = 4'd2;
+  localparam logic [3:0]  ID_BASE_LAYERS  = 4'd3;
   localparam logic [3:0]  ID_REVISION     = 4'd1;
   localparam logic [31:0] ID_VALUE        = {24'h44_5443, ID_BASE_LAYERS, ID_REVISION};
 
