--- a/rtl/dtc_ahb_regs.sv
+++ b/rtl/dtc_ahb_regs.sv
@@ -58,7 +58,7 @@
   localparam int          WORD_BIST_ADDR  = 8;
   localparam int          WORD_LAYER      = 16;
 
-  localparam logic [31:0] ID_VALUE        = 32'h4454_4301;
+  localparam logic [31:0] ID_VALUE        = 32'h4454_4302;
 
   // Interrupt bits
   localparam int          IRQ_FRAME_DONE  = 0;
