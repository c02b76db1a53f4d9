--- a/tb/dtc_tb_pkg.sv
+++ b/tb/dtc_tb_pkg.sv
@@ -28,7 +28,7 @@
   localparam bit [11:0] REG_BIST_ADDR  = 12'h020;
   localparam bit [11:0] REG_LAYER      = 12'h040;
 
-  localparam bit [31:0] ID_VALUE       = 32'h4454_4321;
+  localparam bit [31:0] ID_VALUE       = 32'h4454_4331;
   localparam bit [31:0] PANEL_RESET    = 32'h0B40_0A00;
 
   // IRQ_STATUS bits
--- a/tb/dtc_tb_pmic.sv
+++ b/tb/dtc_tb_pmic.sv
@@ -24,10 +24,22 @@
   bit  after_reset  = 1'b1;
   bit  request_prev = 1'b0;
 
+  // In order, the PMIC finishes each answer before it takes the next change
+  // of the request. VDD_SW starts to fall when a fall is taken, and is good
+  // once the acknowledge of a rise is high.
+  bit      in_order     = 1'b0;
+  bit      request_seen = 1'b0;
+  bit      serving      = 1'b0;
+  bit      rail_on      = 1'b0;
+  bit      changes[$];
+  realtime fall_time    = 0;
+  realtime late_ack     = 0;
+
   initial pmic_sw_ack = 1'b0;
 
-  // The rail counts as good while both the request and the acknowledge are high.
-  assign power_good = (pmic_sw_req === 1'b1) && (pmic_sw_ack === 1'b1);
+  // The rail counts as good while both the request and the acknowledge are
+  // high, and in order also while VDD_SW is not falling.
+  assign power_good = (pmic_sw_req === 1'b1) && (pmic_sw_ack === 1'b1) && (!in_order || rail_on);
 
   always @(posedge clk_core) begin
     bit request;
@@ -60,12 +72,37 @@
 
     ack_low_run = (pmic_sw_ack === 1'b1) ? 0 : ack_low_run + 1;
 
+    // Changes answered in order
+    if (in_order) begin
+      if (request != request_seen) begin
+        if (request && (changes.size() > 0 || (serving && !target))) begin
+          bench_fail($sformatf("pmic_sw_req rose before the PMIC answered its fall at %0.3f ns", fall_time));
+        end
+        if (!request) fall_time = $realtime;
+        changes.push_back(request);
+        request_seen = request;
+      end
+      if (!serving && changes.size() > 0) begin
+        target    = changes.pop_front();
+        countdown = target ? on_delay : off_delay;
+        serving   = 1'b1;
+        if (!target) rail_on = 1'b0;
+      end
+      if (serving && countdown > 0) countdown--;
+      else if (serving) begin
+        pmic_sw_ack <= target;
+        serving      = 1'b0;
+        rail_on      = target;
+        if (target && changes.size() > 0) late_ack = $realtime;
+      end
+    end
+
     // Acknowledge follows the request after the configured delay
-    if (request != target) begin
+    else if (request != target) begin
       target    = request;
       countdown = request ? on_delay : off_delay;
     end
-    if (pmic_sw_ack !== target) begin
+    if (!in_order && pmic_sw_ack !== target) begin
       if (countdown > 0) countdown--;
       else pmic_sw_ack <= target;
     end
@@ -76,4 +113,12 @@
     off_delay = off_cycles;
   endfunction
 
+  // Set only while the PMIC is idle, with the acknowledge equal to the request
+  function automatic void set_in_order(int on_cycles, int off_cycles);
+    set_delays(on_cycles, off_cycles);
+    in_order     = 1'b1;
+    request_seen = (pmic_sw_req === 1'b1);
+    rail_on      = (pmic_sw_ack === 1'b1);
+  endfunction
+
 endmodule
--- a/tb/dtc_tb.sv
+++ b/tb/dtc_tb.sv
@@ -1507,6 +1507,64 @@
     asleep = 1'b0;
   endtask
 
+  // ==========================================================================
+  // Wake cut by a core reset, with a late PMIC
+  // ==========================================================================
+
+  // With +late_pmic_ns=N the run ends with a sleep and a wake whose request a
+  // core reset cuts. The PMIC then answers a rise after N ns and a fall after
+  // 50 ns, and each change only after the answer before it, so the cut
+  // request's acknowledge comes after the reset and VDD_SW falls again after
+  // it. The PMIC model fails the run if pmic_sw_req rises before that fall
+  // is answered.
+  localparam int  CUT_AFTER_CYCLES = 10;
+  localparam real LATE_OFF_NS      = 50.0;
+
+  int late_pmic_ns = 0;
+
+  initial void'($value$plusargs("late_pmic_ns=%d", late_pmic_ns));
+
+  task automatic wake_cut_late_pmic();
+    realtime rise_time;
+    realtime cut_time;
+    realtime again_time;
+
+    // Asleep, then the late PMIC
+    do_sleep();
+    u_pmic.set_in_order(int'($ceil(late_pmic_ns / core_period_ns)), int'($ceil(LATE_OFF_NS / core_period_ns)));
+
+    // Wake, cut by a core reset
+    wait_txn(command(REG_CTRL, 32'h8), 2000, "CTRL.WAKE before a core reset");
+    for (int i = 0; pmic_sw_req !== 1'b1; i++) begin
+      @(posedge clk_core);
+      if (i == 4000) begin
+        bench_fail("pmic_sw_req did not rise after CTRL.WAKE");
+        give_up();
+      end
+    end
+    rise_time = $realtime;
+    repeat (CUT_AFTER_CYCLES) @(posedge clk_core);
+    if (pmic_sw_ack !== 1'b0) bench_fail("pmic_sw_ack rose before the core reset, so the case was not reached");
+    pulse_core_reset(10, 1'b1);
+    after_core_reset();
+    cut_time = u_pmic.fall_time;
+    fork
+      begin
+        wait (pmic_sw_req === 1'b1);
+        again_time = $realtime;
+      end
+    join_none
+    wait_event(EVENT_ABORT, 4000, "ABORT after a wake cut by a core reset");
+
+    // The wake after the reset
+    wait_event(EVENT_AWAKE, 8000, "AWAKE after a wake cut by a core reset");
+    awake_pending = 1'b0;
+    if (!u_pmic.rail_on || !power_good) bench_fail("AWAKE while the PMIC drops VDD_SW");
+    if (u_pmic.late_ack <= cut_time) bench_fail("the cut request was not acknowledged after the core reset, so the case was not reached");
+    bench_note($sformatf("wake cut at %0.3f ns, late acknowledge at %0.3f ns and pmic_sw_req again at %0.3f ns after the rise",
+                         cut_time - rise_time, u_pmic.late_ack - rise_time, again_time - rise_time));
+  endtask
+
   task automatic expect_pending();
     bit [31:0] status;
     repeat (40) @(posedge clk_fab);
@@ -2023,6 +2081,7 @@
     power_up();
     for (int i = 0; i < lines.size(); i++) execute(i);
     if (core_held) bench_fail("@nested_resets must be followed by reset_core and then reset_fab");
+    if (late_pmic_ns > 0) wake_cut_late_pmic();
 
     wait_frames("frames at the end of the scenario");
     wait_idle("idle at the end of the scenario");
