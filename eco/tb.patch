--- a/tb/dtc_tb.sv
+++ b/tb/dtc_tb.sv
@@ -1684,6 +1684,68 @@
   endtask
 
   // ==========================================================================
+  // BIST in test mode
+  // ==========================================================================
+
+  // With +test_mode_bist=N the Nth BIST run of the scenario, and the register
+  // traffic around it, runs with test_mode at 1 and scan_en at 0. That is
+  // functional capture with every clock gate open, so each macro's clock also
+  // runs on the edges without an access. Test mode also holds the clamps open
+  // and pmic_sw_req high, which is only legal while the block is awake.
+  int test_mode_bist = 0;
+  int bist_runs      = 0;
+
+  initial void'($value$plusargs("test_mode_bist=%d", test_mode_bist));
+
+  // test_mode changes just after a falling core edge, while the gates'
+  // latches are open, so the next rising edge already follows the new mode.
+  task automatic set_test_mode(bit value);
+    @(negedge clk_core);
+    #(0.1);
+    test_mode = value;
+  endtask
+
+  task automatic run_bist();
+    bit [31:0] status;
+    int        edges [LAYER_COUNT];
+    bist_runs++;
+    if (bist_runs != test_mode_bist) begin
+      do_bist();
+      return;
+    end
+
+    // Entry while awake and idle
+    wait_frames("frames before test mode");
+    read_reg(REG_STATUS, status);
+    if (status[5:4] != 0 || asleep) begin
+      bench_fail($sformatf("BIST run %0d in test mode asked for with STATUS %08h, not awake", bist_runs, status));
+      give_up();
+    end
+    foreach (edges[m]) edges[m] = fakeram7_2048x39_faults::test_mode_edges[m];
+    set_test_mode(1'b1);
+
+    // Registers, the BIST run and its results
+    expect_reg(REG_ID, ID_VALUE, "ID in test mode");
+    expect_reg(REG_BIST, bist_done ? 32'h2 : 32'h0, "BIST in test mode before the run");
+    do_bist();
+    read_reg(REG_STATUS, status);
+    if (status[6] || status[5:4] != 0 || status[0]) bench_fail($sformatf("STATUS %08h in test mode after BIST", status));
+    if (pmic_sw_req !== 1'b1 || pmic_sw_ack !== 1'b1) bench_fail("PMIC request or acknowledge low in test mode");
+    repeat (100) @(posedge clk_core);
+    set_test_mode(1'b0);
+
+`ifdef DTC_SRAM_CLOCK_CHECK
+    // Every macro's clock must have run without an access.
+    foreach (edges[m]) begin
+      edges[m] = fakeram7_2048x39_faults::test_mode_edges[m] - edges[m];
+      if (edges[m] == 0) bench_fail($sformatf("SRAM %0d took no clock edge without an access in test mode", m));
+    end
+    bench_note($sformatf("BIST run %0d in test mode: %0d, %0d, %0d, %0d, %0d and %0d clock edges without an access on SRAM 0 to 5",
+                         bist_runs, edges[0], edges[1], edges[2], edges[3], edges[4], edges[5]));
+`endif
+  endtask
+
+  // ==========================================================================
   // Register checks
   // ==========================================================================
 
@@ -2080,7 +2142,7 @@
       end
       "reset_core":      do_reset_core();
       "reset_fab":       do_reset_fab();
-      "bist":            do_bist();
+      "bist":            run_bist();
       "sleep":           do_sleep();
       "wake":            do_wake();
       "scan_shift":      do_scan_shift();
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
@@ -33,6 +33,10 @@
   bit [10:0] aggressor  [SLOTS];
   bit [38:0] mask       [SLOTS];
   bit [38:0] value      [SLOTS];
+  event      upset_armed;
+
+  // Clock edges without an access that each macro took in test mode
+  int        test_mode_edges [10] = '{default: 0};
 
   function automatic bit arm(int fault_kind, int macro_number, bit [10:0] word_address,
                              bit [10:0] aggressor_address, bit [38:0] fault_mask, bit [38:0] fault_value);
@@ -47,6 +51,7 @@
         value[slot]      = fault_value;
         serial[slot]++;
         armed++;
+        if (fault_kind == KIND_UPSET) -> upset_armed;
         return 1'b1;
       end
     end
@@ -206,7 +211,7 @@
     if (number >= 0) present[number] = 1'b1;
   end
 
-  always_ff @(posedge clk) begin
+  always @(posedge clk) begin
     if (ce_in) begin
       if (we_in) begin
         mem[addr_in] <= stuck(number, addr_in, wd_in);
@@ -224,13 +229,47 @@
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
+  //
+  // The macro has no test_mode pin, so the model reads the mode upward from
+  // the block's own test_mode port, which the RTL and the flat netlists
+  // share. A gate whose test enable stays high in the functional mode
+  // therefore still fails the check.
+  bit checking_edges = 1'b0;
+
+  always @(negedge clk) checking_edges <= 1'b1;
+
+  always @(posedge clk) begin
+    if (checking_edges && ce_in === 1'b0) begin
+      if (dtc_top.test_mode !== 1'b1) $fatal(1, "%m: rising clock edge with ce_in low in functional mode at %0.3f ns", $realtime);
+      else if (number >= 0) test_mode_edges[number]++;
+    end
+  end
+`endif
+
 endmodule
