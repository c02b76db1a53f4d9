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
@@ -58,7 +58,7 @@
   localparam int          WORD_BIST_ADDR  = 8;
   localparam int          WORD_LAYER      = 16;
 
-  localparam logic [31:0] ID_VALUE        = 32'h4454_4301;
+  localparam logic [31:0] ID_VALUE        = 32'h4454_4311;
 
   // Interrupt bits
   localparam int          IRQ_FRAME_DONE  = 0;
