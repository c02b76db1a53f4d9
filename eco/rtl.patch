--- a/rtl/dtc_sram.sv
+++ b/rtl/dtc_sram.sv
@@ -6,6 +6,7 @@
   import dtc_pkg::*;
 (
   input  logic                      clk,
+  input  logic                      test_enable,
   input  logic                      enable,
   input  logic                      write,
   input  logic [SRAM_ADDR_BITS-1:0] address,
@@ -13,8 +14,19 @@
   output logic [SRAM_BITS-1:0]      read_data
 );
 
+  logic macro_clk;
+
+  // The macro's view charges every clock edge, so its clock runs only in
+  // the cycles that access it. Test mode holds the gate open.
+  dtc_icg u_icg (
+    .clk         (clk),
+    .enable      (enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_2048x39 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/dtc_top.sv
+++ b/rtl/dtc_top.sv
@@ -462,12 +462,12 @@
     end
   end
 
-  dtc_sram u_sram_0 (.clk(clk_core), .enable(sram_enable[0]), .write(sram_write[0]), .address(sram_address[0*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[0*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[0*SRAM_BITS +: SRAM_BITS]));
-  dtc_sram u_sram_1 (.clk(clk_core), .enable(sram_enable[1]), .write(sram_write[1]), .address(sram_address[1*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[1*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[1*SRAM_BITS +: SRAM_BITS]));
-  dtc_sram u_sram_2 (.clk(clk_core), .enable(sram_enable[2]), .write(sram_write[2]), .address(sram_address[2*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[2*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[2*SRAM_BITS +: SRAM_BITS]));
-  dtc_sram u_sram_3 (.clk(clk_core), .enable(sram_enable[3]), .write(sram_write[3]), .address(sram_address[3*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[3*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[3*SRAM_BITS +: SRAM_BITS]));
-  dtc_sram u_sram_4 (.clk(clk_core), .enable(sram_enable[4]), .write(sram_write[4]), .address(sram_address[4*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[4*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[4*SRAM_BITS +: SRAM_BITS]));
-  dtc_sram u_sram_5 (.clk(clk_core), .enable(sram_enable[5]), .write(sram_write[5]), .address(sram_address[5*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[5*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[5*SRAM_BITS +: SRAM_BITS]));
+  dtc_sram u_sram_0 (.clk(clk_core), .test_enable(test_mode), .enable(sram_enable[0]), .write(sram_write[0]), .address(sram_address[0*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[0*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[0*SRAM_BITS +: SRAM_BITS]));
+  dtc_sram u_sram_1 (.clk(clk_core), .test_enable(test_mode), .enable(sram_enable[1]), .write(sram_write[1]), .address(sram_address[1*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[1*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[1*SRAM_BITS +: SRAM_BITS]));
+  dtc_sram u_sram_2 (.clk(clk_core), .test_enable(test_mode), .enable(sram_enable[2]), .write(sram_write[2]), .address(sram_address[2*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[2*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[2*SRAM_BITS +: SRAM_BITS]));
+  dtc_sram u_sram_3 (.clk(clk_core), .test_enable(test_mode), .enable(sram_enable[3]), .write(sram_write[3]), .address(sram_address[3*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[3*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[3*SRAM_BITS +: SRAM_BITS]));
+  dtc_sram u_sram_4 (.clk(clk_core), .test_enable(test_mode), .enable(sram_enable[4]), .write(sram_write[4]), .address(sram_address[4*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[4*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[4*SRAM_BITS +: SRAM_BITS]));
+  dtc_sram u_sram_5 (.clk(clk_core), .test_enable(test_mode), .enable(sram_enable[5]), .write(sram_write[5]), .address(sram_address[5*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[5*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[5*SRAM_BITS +: SRAM_BITS]));
 
   // ==========================================================================
   // Egress
