--- a/tb/dtc_tb_pkg.sv
+++ b/tb/dtc_tb_pkg.sv
@@ -28,7 +28,7 @@
   localparam bit [11:0] REG_BIST_ADDR  = 12'h020;
   localparam bit [11:0] REG_LAYER      = 12'h040;
 
-  localparam bit [31:0] ID_VALUE       = 32'h4454_4301;
+  localparam bit [31:0] ID_VALUE       = 32'h4454_4311;
   localparam bit [31:0] PANEL_RESET    = 32'h0B40_0A00;
 
   // IRQ_STATUS bits
