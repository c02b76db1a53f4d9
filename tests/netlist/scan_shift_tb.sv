// ============================================================================
// scan_shift_tb.sv: random data through every scan chain of a netlist
// ============================================================================

`timescale 1ns / 10ps

module scan_shift_tb;

  // Lengths and polarities traced in the netlist
  `include "scan_chains.svh"

  localparam real PERIOD_NS    = 5.0;
  localparam int  EXTRA_CYCLES = 512;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  // Every input other than the clocks, scan_en and test_mode takes random
  // values, so that a functional path into a chain shows as a mismatch.
`ifdef SCAN_TOP
  logic          rst_core_n;
  logic          rst_fab_n;
  logic [7:0]    west_valid;
  logic [1535:0] west_data;
  logic          west_req_ready;
  logic          west_cancel_ack;
  logic          east_ready;
  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          pmic_sw_ack;
  logic          pmic_sw_req;

  dtc_top dut (
    .clk_core        (clk),
    .clk_fab         (clk),
    .rst_core_n      (rst_core_n),
    .rst_fab_n       (rst_fab_n),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .west_valid      (west_valid),
    .west_data       (west_data),
    .west_ready      (),
    .west_req_valid  (),
    .west_req_ready  (west_req_ready),
    .west_req_hash   (),
    .west_req_x0     (),
    .west_req_y0     (),
    .west_req_x1     (),
    .west_req_y1     (),
    .west_cancel     (),
    .west_cancel_ack (west_cancel_ack),
    .east_valid      (),
    .east_data       (),
    .east_hdr_valid  (),
    .east_hdr_x0     (),
    .east_hdr_y0     (),
    .east_hdr_x1     (),
    .east_hdr_y1     (),
    .east_ready      (east_ready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (),
    .ahb_hresp       (),
    .ahb_hrdata      (),
    .irq             (),
    .pmic_sw_req     (pmic_sw_req),
    .pmic_sw_ack     (pmic_sw_ack)
  );

  task automatic randomize_inputs();
    {rst_core_n, rst_fab_n, west_req_ready, west_cancel_ack, east_ready, pmic_sw_ack} = 6'($urandom);
    {ahb_hsel, ahb_hwrite, ahb_hready, ahb_htrans, ahb_hsize} = 8'($urandom);
    ahb_haddr  = 12'($urandom);
    ahb_hwdata = $urandom;
    west_valid = 8'($urandom);
    for (int word = 0; word < 48; word++) west_data[32 * word +: 32] = $urandom;
  endtask
`else
  logic         rst_n;
  logic         west_valid;
  logic [191:0] west_data;
  logic         ctl_run;
  logic         ctl_hash;

  dtc_tile dut (
    .clk_core   (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .west_valid (west_valid),
    .west_data  (west_data),
    .ctl_run    (ctl_run),
    .ctl_hash   (ctl_hash),
    .east_valid (),
    .east_data  (),
    .sig_valid  (),
    .sig_col    (),
    .sig_data   ()
  );

  task automatic randomize_inputs();
    {rst_n, west_valid, ctl_run, ctl_hash} = 4'($urandom);
    for (int word = 0; word < 6; word++) west_data[32 * word +: 32] = $urandom;
  endtask
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  int longest;
  int cycles;
  int request_misses = 0;
  int iso_rises      = 0;
  int iso_falls      = 0;

  initial begin
    longest = 0;
    foreach (CHAIN_LENGTH[chain]) longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
    cycles = longest + EXTRA_CYCLES;
    scan_in = '0;
    randomize_inputs();

    // A bit driven after the falling edge of cycle n is taken at the next
    // rising edge and shows at the output after the falling edge of cycle
    // n + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen.push_back(scan_out);
`ifdef SCAN_TOP
      if (pmic_sw_req !== 1'b1) request_misses++;
`endif
      for (int word = 0; word < (CHAINS + 31) / 32; word++) scan_in[32 * word +: 32] = $urandom;
      randomize_inputs();
      sent.push_back(scan_in);
    end
    check();
    $finish;
  end

  // DR-3: the isolation register holds top chain data and toggles with it
`ifdef SCAN_TOP
  logic iso_before = 1'bx;
  always @(negedge clk) begin
    if (iso_before === 1'b0 && `ISO_REGISTER_QN === 1'b1) iso_falls++;
    if (iso_before === 1'b1 && `ISO_REGISTER_QN === 1'b0) iso_rises++;
    iso_before = `ISO_REGISTER_QN;
  end
`endif

  // ==========================================================================
  // Comparison
  // ==========================================================================

  task automatic check();
    int compared;
    int mismatches;
    int unknown;
    int failed_chains;
    int total;
    int errors;
    logic expected;
    logic actual;
    failed_chains = 0;
    total         = 0;
    errors        = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared   = 0;
      mismatches = 0;
      unknown    = 0;
      for (int cycle = CHAIN_LENGTH[chain]; cycle < cycles; cycle++) begin
        expected = sent[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain];
        actual   = seen[cycle][chain];
        compared++;
        if ($isunknown(actual)) unknown++;
        else if (actual !== expected) mismatches++;
      end
      total += compared;
      $display("chain %2d  length %4d  inversions %4d  %s  compared %4d  mismatches %4d  unknown %4d", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERSIONS[chain], CHAIN_INVERTS[chain] ? "inverting    " : "not inverting",
               compared, mismatches, unknown);
      if (mismatches != 0 || unknown != 0 || compared < EXTRA_CYCLES) failed_chains++;
    end
    if (failed_chains != 0) begin
      errors++;
      $error("%0d of %0d chains failed", failed_chains, CHAINS);
    end
`ifdef SCAN_TOP
    $display("isolation register: %0d rises and %0d falls while shifting", iso_rises, iso_falls);
    $display("pmic_sw_req: %0d of %0d cycles not 1", request_misses, cycles);
    if (iso_rises == 0 || iso_falls == 0) begin
      errors++;
      $error("the isolation register never toggled, so DR-3 was not exercised");
    end
    if (request_misses != 0) begin
      errors++;
      $error("pmic_sw_req left 1 in test mode");
    end
`endif
    if (errors == 0) $display("SCAN PASS %0d chains, %0d bits compared", CHAINS, total);
    else $display("SCAN FAIL %0d errors", errors);
  endtask

endmodule
