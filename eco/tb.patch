--- a/tb/dtc_tb.sv
+++ b/tb/dtc_tb.sv
@@ -129,7 +129,7 @@
     .pmic_sw_req     (pmic_sw_req),
     .pmic_sw_ack     (pmic_sw_ack),
     .scan_en         (1'b0),
-    .test_mode       (1'b0),
+    .test_mode       (fakeram7_2048x39_faults::test_mode),
     .scan_in         ({SCAN_PORTS{1'b0}}),
     .scan_out        (scan_out)
   );
--- a/tb/fakeram7_2048x39.sv
+++ b/tb/fakeram7_2048x39.sv
@@ -16,8 +16,8 @@
   // Stuck: the masked bits of the word store and read as value.
   // Coupled: a write that takes a masked bit of the aggressor word from 1 to
   // 0 sets the masked bits of the word to value.
-  // Upset: the stored word flips its masked bits once, at the next edge
-  // after the upset is armed.
+  // Upset: the stored word flips its masked bits once, when the upset is
+  // armed, whether or not the macro's clock runs.
   localparam int KIND_STUCK   = 0;
   localparam int KIND_COUPLED = 1;
   localparam int KIND_UPSET   = 2;
@@ -33,6 +33,11 @@
   bit [10:0] aggressor  [SLOTS];
   bit [38:0] mask       [SLOTS];
   bit [38:0] value      [SLOTS];
+  event      upset_armed;
+
+  // The model has no test_mode pin. A bench that drives test_mode to 1 sets
+  // this bit with it.
+  bit        test_mode          = 1'b0;
 
   function automatic bit arm(int fault_kind, int macro_number, bit [10:0] word_address,
                              bit [10:0] aggressor_address, bit [38:0] fault_mask, bit [38:0] fault_value);
@@ -47,6 +52,7 @@
         value[slot]      = fault_value;
         serial[slot]++;
         armed++;
+        if (fault_kind == KIND_UPSET) -> upset_armed;
         return 1'b1;
       end
     end
@@ -158,7 +164,7 @@
     if (number >= 0) present[number] = 1'b1;
   end
 
-  always_ff @(posedge clk) begin
+  always @(posedge clk) begin
     if (ce_in) begin
       if (we_in) begin
         mem[addr_in] <= stuck(number, addr_in, wd_in);
@@ -174,13 +180,41 @@
         if (ce_in && we_in && coupled(slot, number, addr_in, mem[addr_in], stuck(number, addr_in, wd_in))) begin
           mem[address[slot]] <= (mem[address[slot]] & ~mask[slot]) | (value[slot] & mask[slot]);
         end
-        if (slot_armed[slot] && kind[slot] == KIND_UPSET && macro[slot] == number &&
-            upsets_taken[slot] != serial[slot]) begin
-          mem[address[slot]]  <= mem[address[slot]] ^ mask[slot];
-          upsets_taken[slot] <= serial[slot];
-        end
       end
     end
   end
 
+  // Upsets land at arming. A gated clock may not run again before the next
+  // access of the word, which would then read the word as it was.
+  always @(upset_armed) begin
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      if (slot_armed[slot] && kind[slot] == KIND_UPSET && macro[slot] == number &&
+          upsets_taken[slot] != serial[slot]) begin
+        mem[address[slot]] <= mem[address[slot]] ^ mask[slot];
+        upsets_taken[slot]  = serial[slot];
+      end
+    end
+  end
+
+`ifdef DTC_SRAM_CLOCK_CHECK
+  // ==========================================================================
+  // Clock edges without an access
+  // ==========================================================================
+
+  // The clock gate must hold the clock in every functional cycle without an
+  // access. Checking starts at the first falling edge, after which the gate's
+  // latch holds the enable, and skips edges while ce_in is unknown, because
+  // both are arbitrary before reset. The first such edge ends the run with
+  // $fatal, because an $error alone leaves the exit status at 0.
+  bit checking_edges = 1'b0;
+
+  always @(negedge clk) checking_edges <= 1'b1;
+
+  always @(posedge clk) begin
+    if (checking_edges && ce_in === 1'b0 && !test_mode) begin
+      $fatal(1, "%m: rising clock edge with ce_in low in functional mode at %0.3f ns", $realtime);
+    end
+  end
+`endif
+
 endmodule
