// ============================================================================
// dtc_tb.sv: Oamaru-DTC top-level self-checking testbench
// ============================================================================

`timescale 1ns / 1ps

module dtc_tb;
  import dtc_pkg::*;
  import dtc_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and cycle count
  // ==========================================================================

  localparam real FAB_HALF_NS    = 0.938;
  localparam real FAB_PHASE_NS   = 0.3183;
  localparam real WATCHDOG_NS    = 1_500_000.0;

  real    core_period_ns = 0.943;
  real    core_low_ns    = 0.472;
  real    core_high_ns   = 0.471;
  real    fab_half_ns    = FAB_HALF_NS;
  logic   clk_core       = 1'b0;
  logic   clk_fab        = 1'b0;
  logic   rst_core_n     = 1'b0;
  logic   rst_fab_n      = 1'b0;
  longint core_cycle     = 0;
  logic   checks_on      = 1'b0;
  logic   bus_enable     = 1'b0;

  // Each phase is read as it starts, so the scan shift case changes the
  // periods of both clocks by setting these variables.
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) core_period_ns = value;
    core_low_ns  = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_high_ns = core_period_ns - core_low_ns;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  // The fabric clock starts at an offset near 1/pi ns, so its edges drift
  // across the core clock's by about 10 ps a cycle.
  initial begin
    #(FAB_PHASE_NS);
    forever #(fab_half_ns) clk_fab = ~clk_fab;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Design and port models
  // ==========================================================================

  logic [LANES-1:0]          west_valid;
  logic [WEST_BITS-1:0]      west_data;
  logic                      west_ready;
  logic                      west_req_valid;
  logic                      west_req_ready;
  logic                      west_req_hash;
  logic [COORD_BITS-1:0]     west_req_x0;
  logic [COORD_BITS-1:0]     west_req_y0;
  logic [COORD_BITS-1:0]     west_req_x1;
  logic [COORD_BITS-1:0]     west_req_y1;
  logic                      west_cancel;
  logic                      west_cancel_ack;

  logic [LANES-1:0]          east_valid;
  logic [EAST_BITS-1:0]      east_data;
  logic                      east_hdr_valid;
  logic [COORD_BITS-1:0]     east_hdr_x0;
  logic [COORD_BITS-1:0]     east_hdr_y0;
  logic [COORD_BITS-1:0]     east_hdr_x1;
  logic [COORD_BITS-1:0]     east_hdr_y1;
  logic                      east_ready;

  logic                      ahb_hsel;
  logic [11:0]               ahb_haddr;
  logic [1:0]                ahb_htrans;
  logic                      ahb_hwrite;
  logic [2:0]                ahb_hsize;
  logic [31:0]               ahb_hwdata;
  logic                      ahb_hready;
  logic                      ahb_hreadyout;
  logic                      ahb_hresp;
  logic [31:0]               ahb_hrdata;
  logic                      irq;

  logic                      pmic_sw_req;
  logic                      pmic_sw_ack;
  logic                      power_good;
  logic                      hash_busy;

  logic                      scan_en   = 1'b0;
  logic                      test_mode = 1'b0;
  logic [SCAN_PORTS-1:0]     scan_out;

  dtc_top dut (
    .clk_core        (clk_core),
    .clk_fab         (clk_fab),
    .rst_core_n      (rst_core_n),
    .rst_fab_n       (rst_fab_n),
    .west_valid      (west_valid),
    .west_data       (west_data),
    .west_ready      (west_ready),
    .west_req_valid  (west_req_valid),
    .west_req_ready  (west_req_ready),
    .west_req_hash   (west_req_hash),
    .west_req_x0     (west_req_x0),
    .west_req_y0     (west_req_y0),
    .west_req_x1     (west_req_x1),
    .west_req_y1     (west_req_y1),
    .west_cancel     (west_cancel),
    .west_cancel_ack (west_cancel_ack),
    .east_valid      (east_valid),
    .east_data       (east_data),
    .east_hdr_valid  (east_hdr_valid),
    .east_hdr_x0     (east_hdr_x0),
    .east_hdr_y0     (east_hdr_y0),
    .east_hdr_x1     (east_hdr_x1),
    .east_hdr_y1     (east_hdr_y1),
    .east_ready      (east_ready),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .pmic_sw_req     (pmic_sw_req),
    .pmic_sw_ack     (pmic_sw_ack),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         ({SCAN_PORTS{1'b0}}),
    .scan_out        (scan_out)
  );

  dtc_tb_ahb u_ahb (
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .core_cycle    (core_cycle),
    .enable        (bus_enable),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  dtc_tb_fetch u_fetch (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .core_cycle      (core_cycle),
    .checks_on       (checks_on),
    .power_good      (power_good),
    .west_valid      (west_valid),
    .west_data       (west_data),
    .west_ready      (west_ready),
    .west_req_valid  (west_req_valid),
    .west_req_ready  (west_req_ready),
    .west_req_hash   (west_req_hash),
    .west_req_x0     (west_req_x0),
    .west_req_y0     (west_req_y0),
    .west_req_x1     (west_req_x1),
    .west_req_y1     (west_req_y1),
    .west_cancel     (west_cancel),
    .west_cancel_ack (west_cancel_ack),
    .hash_busy       (hash_busy)
  );

  dtc_tb_east u_east (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .core_cycle     (core_cycle),
    .checks_on      (checks_on),
    .hash_busy      (hash_busy),
    .east_valid     (east_valid),
    .east_data      (east_data),
    .east_hdr_valid (east_hdr_valid),
    .east_hdr_x0    (east_hdr_x0),
    .east_hdr_y0    (east_hdr_y0),
    .east_hdr_x1    (east_hdr_x1),
    .east_hdr_y1    (east_hdr_y1),
    .east_ready     (east_ready)
  );

  dtc_tb_pmic u_pmic (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .checks_on   (checks_on),
    .pmic_sw_req (pmic_sw_req),
    .pmic_sw_ack (pmic_sw_ack),
    .power_good  (power_good)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================

  string        test_name      = "workload";
  int           seed           = 1;
  scenario_line lines[$];
  exp_frame     expected[$];

  // Register shadow, as written over AHB
  bit [31:0]    panel_reg      = PANEL_RESET;
  int           panel_w        = 2560;
  int           panel_h        = 2880;
  bit           layer_enable [LAYER_COUNT];
  int           layer_x0     [LAYER_COUNT];
  int           layer_y0     [LAYER_COUNT];
  int           layer_w      [LAYER_COUNT];
  int           layer_h      [LAYER_COUNT];

  // Fetch engine content, which no reset clears
  bit [31:0]    layer_seed   [LAYER_COUNT];
  bit           damaged      [LAYER_COUNT];
  int           damage_x0    [LAYER_COUNT];
  int           damage_y0    [LAYER_COUNT];
  int           damage_x1    [LAYER_COUNT];
  int           damage_y1    [LAYER_COUNT];
  bit [31:0]    damage_seed  [LAYER_COUNT];

  // Frames
  frame_content frames[$];
  int           outstanding[$];
  int           kicks          = 0;
  int           frames_ended   = 0;
  int           last_windows   = 0;
  bit           asleep         = 1'b0;
  bit           awake_pending  = 1'b0;
  bit           bist_done      = 1'b0;

  // Interrupts
  bit [4:0]     events         = 5'b0;
  bit [4:0]     irq_enable     = 5'h1F;
  logic         irq_prev       = 1'b0;
  realtime      irq_rise_time  = 0;
  realtime      frame_done_irq = 0;
  realtime      bist_done_irq  = 0;

  // Options set by '@' lines
  bit           no_wait        = 1'b0;
  bit           early_next     = 1'b0;
  bit           early_written  = 1'b0;
  ahb_txn       early_txn      = null;
  bit           cmd_in_reset   = 1'b0;
  bit           sleep_reset    = 1'b0;
  bit           nested_resets  = 1'b0;
  bit           core_held      = 1'b0;
  bit           lost_kicks     = 1'b0;
  bit           fab_during     = 1'b0;
  string        abort_in       = "";
  string        covers[$];
  string        measure_name   = "";
  int           measure_frame  = 0;
  ahb_txn       measure_kick   = null;

  // SRAM faults armed by '@bist_fault' for the next BIST run
  int           bist_faults    = 0;

  // Reset times
  realtime      core_release_time = 0;
  bit           hold_check        = 1'b0;

  bit           stopping          = 1'b0;

  initial begin
    for (int l = 0; l < LAYER_COUNT; l++) begin
      layer_enable[l] = 1'b0;
      layer_x0[l]     = 0;
      layer_y0[l]     = 0;
      layer_w[l]      = 0;
      layer_h[l]      = 0;
      layer_seed[l]   = 32'h0;
      damaged[l]      = 1'b0;
      damage_x0[l]    = 0;
      damage_y0[l]    = 0;
      damage_x1[l]    = 0;
      damage_y1[l]    = 0;
      damage_seed[l]  = 32'h0;
    end
  end

  // ==========================================================================
  // Ending the run
  // ==========================================================================

  task automatic report_and_finish();
    u_east.report_latency();
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // After the first failure the run goes on for a short time to show more,
  // then stops. give_up and the watchdog stop it at once. The report is made
  // in this one place, because each call of it is expanded in the sign-off's
  // build, and the setup code of the run must stay small for that build to
  // compile.
  bit finish_now = 1'b0;

  always @(posedge clk_core) begin
    if (error_count > 0 && !stopping) stopping <= 1'b1;
  end

  initial begin
    wait (stopping || finish_now);
    for (int i = 0; i < 64 && !finish_now; i++) @(posedge clk_core);
    report_and_finish();
  end

  initial begin
    #(WATCHDOG_NS);
    bench_fail("watchdog: the run did not end");
    finish_now = 1'b1;
  end

  task automatic give_up();
    finish_now = 1'b1;
    wait (1'b0);
  endtask

  // ==========================================================================
  // Interrupt line
  // ==========================================================================

  always @(posedge clk_fab) begin
    if (bus_enable && $isunknown(irq)) bench_fail("irq unknown after reset");
    if (irq === 1'b1 && irq_prev !== 1'b1) irq_rise_time = $realtime;
    irq_prev = irq;
  end

  // ==========================================================================
  // Ports while the tiles are isolated
  // ==========================================================================

  // VDD_SW may be off from the fall of pmic_sw_req until pmic_sw_ack is high
  // again. The clamps stay closed through that and for the tile reset after
  // it, which lasts TILE_RESET_CYCLES once the sequencer has seen the
  // acknowledge, and two cycles more. In that window the tile chains reach
  // scan_out only as 0, and the west and east ports are idle.
  localparam int ISOLATION_TAIL = TILE_RESET_CYCLES + 2;

  int isolation_left   = 0;
  int isolation_resets = 0;

  always @(posedge clk_core) begin
    isolation_resets = (rst_core_n !== 1'b1) ? isolation_resets + 1 : 0;
    if (pmic_sw_req !== 1'b1 || !power_good) isolation_left = ISOLATION_TAIL;
    else if (isolation_left > 0) isolation_left--;
    if (checks_on && isolation_left > 0 && (isolation_resets == 0 || isolation_resets >= RESET_SETTLE)) begin
      if (scan_out[TILE_CHAINS*LANE_COUNT-1:0] !== '0) begin
        bench_fail($sformatf("tile chain outputs %08h on scan_out while the tiles are isolated",
                             scan_out[TILE_CHAINS*LANE_COUNT-1:0]));
      end
      if (east_hdr_valid !== 1'b0 || east_valid !== '0) bench_fail("east beat offered while the tiles are isolated");
      if (west_ready !== 1'b0) bench_fail("west_ready high while the tiles are isolated");
      if (west_req_valid !== 1'b0) bench_fail("request offered while the tiles are isolated");
    end
  end

  // ==========================================================================
  // SRAM accesses
  // ==========================================================================

  // The SRAM models count every access from one hash request to the next and
  // from the end of each core reset. Such a span holds at most one frame,
  // because the next hash request comes only after that frame has ended, and
  // the BIST runs that end in it. A span touched by a core reset, and a frame
  // span touched by a fabric reset, is not checked.
  localparam int MARCH_READS  = 5;
  localparam int MARCH_WRITES = 5;

  frame_content access_request   = null;
  frame_content access_frame     = null;
  int           access_bist      = 0;
  bit           access_core_hit  = 1'b1;
  bit           access_fab_hit   = 1'b0;
  logic         access_core_prev = 1'b0;
  int           access_frames    = 0;
  int           access_idle      = 0;
  int           access_skipped   = 0;

  initial fakeram7_2048x39_faults::counting = 1'b1;

  function automatic void open_access_span();
    fakeram7_2048x39_faults::clear_counts();
    access_request  = u_fetch.current;
    access_frame    = u_fetch.current;
    access_bist     = 0;
    access_core_hit = 1'b0;
    access_fab_hit  = 1'b0;
  endfunction

  // Words of the panel: one compare read and write, then one coalescer read,
  // before the March C- accesses of any BIST run. A band fallback ends the
  // scan, so the coalescer reads only a raster prefix of the panel in a frame
  // whose last window is that band.
  function automatic void check_access_span();
    frame_content f;
    int           columns;
    int           rows;
    int           cells;
    int           tx;
    int           ty;
    int           scanned;
    int           coalesce;
    int           total_reads;
    int           total_writes;
    int           shown;
    bit           in_panel;
    bit           word_ok;
    int           want_head;
    int           want_writes;
    int           want_tail;
    window_record band;
    string        span;
    string        place;
    f       = access_frame;
    columns = (f != null) ? ceil_div(f.width, TILE) : 0;
    rows    = (f != null) ? ceil_div(f.height, TILE) : 0;
    cells   = columns * rows;
    span    = (f != null) ? $sformatf("frame %0d", f.number) : "idle span";
    if (f != null) access_frames++;
    else access_idle++;

    for (int m = 0; m < LAYER_COUNT; m++) begin
      if (!fakeram7_2048x39_faults::present[m]) begin
        bench_fail($sformatf("SRAM access check: no model u_sram_%0d to count", m));
        continue;
      end
      scanned      = -1;
      total_reads  = 0;
      total_writes = 0;
      shown        = 0;
      for (int a = 0; a < SRAM_WORDS; a++) begin
        tx     = a % PANEL_COLUMNS;
        ty     = a / PANEL_COLUMNS;
        in_panel = (tx < columns) && (ty < rows);
        total_reads  += fakeram7_2048x39_faults::reads[m][a];
        total_writes += fakeram7_2048x39_faults::writes[m][a];
        want_head    = in_panel ? 1 : 0;
        want_writes  = want_head + MARCH_WRITES * access_bist;
        coalesce     = fakeram7_2048x39_faults::reads[m][a] - want_head - MARCH_READS * access_bist;
        want_tail    = (access_bist > 0) ? 1 : coalesce;
        word_ok = fakeram7_2048x39_faults::head_reads[m][a] == want_head &&
                  fakeram7_2048x39_faults::writes[m][a] == want_writes &&
                  fakeram7_2048x39_faults::tail_reads[m][a] == want_tail &&
                  (coalesce == 0 || (in_panel && coalesce == 1 && scanned < 0));
        if (in_panel && coalesce == 0 && scanned < 0) scanned = ty * columns + tx;
        if (!word_ok && shown < 4) begin
          shown++;
          place = in_panel ? "inside" : "outside";
          bench_fail($sformatf("%s: SRAM %0d word %0d (tx %0d, ty %0d, %s the %0dx%0d grid) has %0d reads before its first write, %0d writes and %0d reads after the last, %0d reads in all, with %0d BIST runs",
                               span, m, a, tx, ty, place, columns, rows,
                               fakeram7_2048x39_faults::head_reads[m][a], fakeram7_2048x39_faults::writes[m][a],
                               fakeram7_2048x39_faults::tail_reads[m][a], fakeram7_2048x39_faults::reads[m][a],
                               access_bist));
        end
      end
      if (scanned < 0) scanned = cells;
      if (shown > 0) begin
        bench_fail($sformatf("%s: SRAM %0d has %0d reads and %0d writes, expected %0d and %0d for a %0dx%0d grid with %0d BIST runs",
                             span, m, total_reads, total_writes, cells + scanned + MARCH_READS * SRAM_WORDS * access_bist,
                             cells + MARCH_WRITES * SRAM_WORDS * access_bist, columns, rows, access_bist));
      end

      // A shortened scan must end on the band tile.
      if (f != null && scanned < cells && m == 0) begin
        bench_note($sformatf("%s: the coalescer scan ended after %0d of %0d screen tiles", span, scanned, cells));
      end
      if (f != null && scanned < cells) begin
        band = (f.windows.size() > 0) ? f.windows[f.windows.size() - 1] : null;
        if (scanned == 0 || band == null || band.x0 != 0 || band.x1 != f.width - 1 || band.y1 != f.height - 1 ||
            band.y0 != TILE * ((scanned - 1) / columns)) begin
          bench_fail($sformatf("%s: the coalescer read SRAM %0d at only the first %0d of %0d screen tiles, and the frame ends on no band from that row",
                               span, m, scanned, cells));
        end
      end
    end
  endfunction

  function automatic void close_access_span();
    if (access_core_hit || (access_frame != null && (access_frame.aborted || access_fab_hit))) access_skipped++;
    else check_access_span();
  endfunction

  always @(negedge clk_core) begin
    if (rst_core_n !== 1'b1) access_core_hit = 1'b1;
    if (rst_fab_n !== 1'b1) access_fab_hit = 1'b1;
    if (rst_core_n === 1'b1 && access_core_prev !== 1'b1) begin
      close_access_span();
      open_access_span();
      access_frame = null;
    end else if (u_fetch.current != access_request) begin
      close_access_span();
      open_access_span();
    end
    access_core_prev = rst_core_n;
  end

  // ==========================================================================
  // First accesses after a wake
  // ==========================================================================

  // A wake ends a fixed number of core edges after the first edge that
  // samples pmic_sw_ack high (edge 1). A command that waits in the slot is
  // taken at edge 14, so the first BIST access of the SRAMs and the first
  // hash request both come at edge 16. The same holds after a core reset,
  // whose sequencer ends in a wake.
  localparam int WAKE_TO_ACCESS = 15;

  longint  ack_edge        = -1;
  realtime ack_edge_time   = 0;
  logic    ack_sampled     = 1'b0;
  bit      request_armed   = 1'b0;

  always @(posedge clk_core) begin
    if (pmic_sw_ack === 1'b1 && ack_sampled !== 1'b1) begin
      ack_edge      = core_cycle;
      ack_edge_time = $realtime;
    end
    ack_sampled = pmic_sw_ack;

    // First hash request after a wake, armed by '@first_request'
    if (request_armed && west_req_valid === 1'b1) begin
      request_armed = 1'b0;
      if (ack_edge < 0 || core_cycle - ack_edge != WAKE_TO_ACCESS) begin
        bench_fail($sformatf("first request after a wake offered at edge %0d after the first edge that sampled pmic_sw_ack high, expected edge %0d",
                             core_cycle - ack_edge + 1, WAKE_TO_ACCESS + 1));
      end
      if (west_ready !== 1'b1) bench_fail("west_ready low when the first request after a wake was offered");
      bench_note($sformatf("first request after a wake offered at edge %0d after pmic_sw_ack", core_cycle - ack_edge + 1));
    end
  end

  // The first access of every SRAM after the mark: a March C- write of an
  // all-zero word to address 0 at edge 16, the same edge for all six
  task automatic check_first_sram_access(string what);
    int edges;
    for (int m = 0; m < LAYER_COUNT; m++) begin
      if (!fakeram7_2048x39_faults::present[m]) begin
        bench_fail($sformatf("%s: no model u_sram_%0d to watch", what, m));
        continue;
      end
      if (!fakeram7_2048x39_faults::first_seen[m]) begin
        bench_fail($sformatf("%s: SRAM %0d has no access", what, m));
        continue;
      end
      edges = int'($floor((fakeram7_2048x39_faults::first_time[m] - ack_edge_time) / core_period_ns + 0.5));
      if (ack_edge_time < core_release_time || edges != WAKE_TO_ACCESS) begin
        bench_fail($sformatf("%s: first access of SRAM %0d at %0.3f ns, edge %0d after the first edge that sampled pmic_sw_ack high (%0.3f ns), expected edge %0d",
                             what, m, fakeram7_2048x39_faults::first_time[m], edges + 1, ack_edge_time, WAKE_TO_ACCESS + 1));
      end
      if (fakeram7_2048x39_faults::first_write[m] !== 1'b1 || fakeram7_2048x39_faults::first_address[m] !== 11'd0 ||
          fakeram7_2048x39_faults::first_data[m] !== 39'd0) begin
        bench_fail($sformatf("%s: first access of SRAM %0d has write enable %b, address %h and data %h, expected a write of 0 at address 0",
                             what, m, fakeram7_2048x39_faults::first_write[m], fakeram7_2048x39_faults::first_address[m],
                             fakeram7_2048x39_faults::first_data[m]));
      end
    end
    fakeram7_2048x39_faults::first_marked = 1'b0;
    bench_note($sformatf("%s: first SRAM access at edge %0d after pmic_sw_ack", what,
                         int'($floor((fakeram7_2048x39_faults::first_time[0] - ack_edge_time) / core_period_ns + 0.5)) + 1));
  endtask

  // A BIST run cut by a core reset, with BIST.START written again while the
  // reset is asserted. The write is held until the reset ends, and the run
  // that it starts makes the first SRAM access after the reset. Accesses
  // are watched after the fifth edge of the reset, which follows the last
  // one that the cut run may still make.
  task automatic do_bist_reset_core(int cycles);
    ahb_txn    first;
    ahb_txn    held;
    bit [31:0] data;
    wait_frames("frames before a BIST cut by a core reset");
    wait_idle("idle before a BIST cut by a core reset");
    first = command(REG_BIST, 32'h1);
    wait_txn(first, 2000, "BIST.START before a core reset");
    while (core_cycle < first.done_cycle + cycles) @(posedge clk_core);
    read_reg(REG_STATUS, data);
    if (!data[6]) bench_fail($sformatf("STATUS %08h before the core reset, so the reset did not cut a BIST run", data));

    @(posedge clk_core);
    #(0.29);
    rst_core_n = 1'b0;
    repeat (RESET_SETTLE) @(posedge clk_core);
    fakeram7_2048x39_faults::mark_first();
    held = command(REG_BIST, 32'h1);
    repeat (20) @(posedge clk_core);
    if (held.done) bench_fail("BIST.START written during a core reset ended while the core was in reset");
    #(0.37);
    rst_core_n        = 1'b1;
    core_release_time = $realtime;
    blend_take_cycles.delete();
    after_core_reset();

    wait_txn(held, 200, "BIST.START held through a core reset");
    if (held.error) bench_fail("BIST.START held through a core reset ended with ERROR");
    wait_event(EVENT_ABORT, 4000, "ABORT after a BIST cut by a core reset");
    wait_event(EVENT_AWAKE, 6000, "AWAKE after a core reset in mid-BIST");
    awake_pending = 1'b0;
    wait_event(EVENT_BIST_DONE, 30000, "BIST_DONE of the BIST.START held through a core reset");
    access_bist++;
    check_first_sram_access("BIST.START held through a core reset");

    expect_reg(REG_BIST, 32'h2, "BIST after the run held through a core reset");
    for (int m = 0; m < LAYER_COUNT; m++) begin
      expect_reg(REG_BIST_ADDR + 12'(4 * m), 32'h0, "BIST_ADDR after the run held through a core reset");
    end
    bist_done = 1'b1;
  endtask

  // ==========================================================================
  // Stored signature words
  // ==========================================================================

  // The words that a frame's compare wrote are checked when the frame ends,
  // in all six macros at two screen tiles: the first of the panel, and one
  // that moves with the frame number. The signature, the valid bit and the
  // parity bits follow from the frame's content and descriptors. The dirty
  // bit is checked only through its parity, since the windows show it.
  frame_content signature_request = null;

  initial fakeram7_2048x39_faults::recording = 1'b1;

  always @(negedge clk_core) begin
    if (u_fetch.current != signature_request) begin
      signature_request = u_fetch.current;
      fakeram7_2048x39_faults::stamp = (signature_request != null) ? signature_request.number : 0;
    end
  end

  function automatic bit [31:0] tile_signature(frame_content f, int l, int tx, int ty);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int y = TILE * ty; y < TILE * (ty + 1); y++) begin
      for (int x = TILE * tx; x < TILE * (tx + 1); x++) crc = crc_update(crc, f.pixel(l, x, y));
    end
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  function automatic bit tile_covered(frame_content f, int l, int tx, int ty);
    return f.enable[l] && f.w[l] > 0 && f.h[l] > 0 &&
           f.x0[l] < TILE * (tx + 1) && f.x0[l] + f.w[l] > TILE * tx &&
           f.y0[l] < TILE * (ty + 1) && f.y0[l] + f.h[l] > TILE * ty;
  endfunction

  function automatic void check_signature_word(frame_content f, int tx, int ty);
    int          address;
    logic [38:0] word;
    bit [31:0]   signature;
    bit          covered;
    bit          word_ok;
    address = ty * PANEL_COLUMNS + tx;
    for (int m = 0; m < LAYER_COUNT; m++) begin
      if (fakeram7_2048x39_faults::written_stamp[m][address] != f.number) begin
        // A later hash pass may have written the word again.
        if (u_fetch.current == f) begin
          bench_fail($sformatf("frame %0d: SRAM %0d word %0d (tx %0d, ty %0d) was not written in the frame's compare",
                               f.number, m, address, tx, ty));
        end
        continue;
      end
      word      = fakeram7_2048x39_faults::written[m][address];
      signature = tile_signature(f, m, tx, ty);
      covered   = tile_covered(f, m, tx, ty);
      word_ok   = !$isunknown(word) && word[31:0] == signature && word[32] == covered &&
                  word[38] == (word[32] ^ word[33]);
      for (int b = 0; b < 4; b++) if (word[34 + b] !== ^signature[8*b +: 8]) word_ok = 1'b0;
      if (!word_ok) begin
        bench_fail($sformatf("frame %0d: SRAM %0d word %0d (tx %0d, ty %0d) written as %010h, expected signature %08h, valid %0b and even parity",
                             f.number, m, address, tx, ty, word, signature, covered));
      end
    end
  endfunction

  function automatic void check_signature_words(frame_content f);
    int cells;
    int index;
    cells = ceil_div(f.width, TILE) * ceil_div(f.height, TILE);
    index = (f.number * 37 + 11) % cells;
    check_signature_word(f, 0, 0);
    if (index != 0) check_signature_word(f, index % ceil_div(f.width, TILE), index / ceil_div(f.width, TILE));
  endfunction

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic wait_txn(ahb_txn t, longint limit, string what);
    longint cycles;
    cycles = 0;
    while (!t.done) begin
      @(posedge clk_fab);
      cycles++;
      if (cycles == limit) begin
        bench_fail($sformatf("%s: AHB %s of 0x%03h did not end in %0d fabric cycles", what,
                             t.write ? "write" : "read", t.addr, limit));
        give_up();
      end
    end
  endtask

  task automatic write_reg(bit [11:0] addr, bit [31:0] data);
    ahb_txn t;
    t = new(1'b1, addr, data, 3'd2);
    u_ahb.submit(t);
    wait_txn(t, 100, "register write");
  endtask

  task automatic read_reg(bit [11:0] addr, output bit [31:0] data);
    ahb_txn t;
    t = new(1'b0, addr, 32'h0, 3'd2);
    u_ahb.submit(t);
    wait_txn(t, 100, "register read");
    data = t.rdata;
  endtask

  task automatic expect_reg(bit [11:0] addr, bit [31:0] value, string what);
    bit [31:0] data;
    read_reg(addr, data);
    if (data !== value) bench_fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, addr, data, value));
  endtask

  // A command write may be held while the slot is full or the core is in reset.
  function automatic ahb_txn command(bit [11:0] addr, bit [31:0] data);
    ahb_txn t;
    t = new(1'b1, addr, data, 3'd2);
    t.hold_allowed = 1'b1;
    u_ahb.submit(t);
    return t;
  endfunction

  // ==========================================================================
  // Interrupts and events
  // ==========================================================================

  task automatic poll_events();
    bit [31:0] status;
    bit [31:0] again;
    bit        woke;
    woke = (irq === 1'b1);
    read_reg(REG_IRQ_STATUS, status);
    if (status[31:5] != 0) bench_fail($sformatf("IRQ_STATUS reads %08h with unnamed bits set", status));
    if (woke && (status[4:0] & irq_enable) == 0) begin
      bench_fail($sformatf("irq high with IRQ_STATUS %02h and IRQ_ENABLE %02h", status[4:0], irq_enable));
    end
    if ((status[4:0] & irq_enable) != 0) begin
      repeat (2) @(posedge clk_fab);
      if (irq !== 1'b1) begin
        bench_fail($sformatf("irq low with IRQ_STATUS %02h and IRQ_ENABLE %02h", status[4:0], irq_enable));
      end
    end
    if (status[4:0] != 0) begin
      if (status[0]) frame_done_irq = irq_rise_time;
      if (status[1]) bist_done_irq = irq_rise_time;
      write_reg(REG_IRQ_STATUS, status);
      read_reg(REG_IRQ_STATUS, again);
      if ((again[4:0] & status[4:0]) != 0) begin
        bench_fail($sformatf("IRQ_STATUS %02h after writing %02h to clear it", again[4:0], status[4:0]));
      end
      if ((again[4:0] & irq_enable) == 0) begin
        repeat (2) @(posedge clk_fab);
        if (irq !== 1'b0) bench_fail("irq still high after IRQ_STATUS was cleared");
      end
      events |= status[4:0];
    end
  endtask

  task automatic wait_event(bit [4:0] mask, longint limit, string what);
    longint waited;
    int     i;
    waited = 0;
    while ((events & mask) == 0) begin
      i = 0;
      while (i < 32 && irq !== 1'b1) begin
        @(posedge clk_fab);
        i++;
      end
      waited += i + 8;
      poll_events();
      if ((events & mask) == 0 && waited > limit) begin
        bench_fail($sformatf("%s: IRQ_STATUS %02h not seen in %0d fabric cycles", what, mask, limit));
        give_up();
      end
    end
    events &= ~mask;
  endtask

  task automatic wait_idle(string what);
    bit [31:0] status;
    int        polls;
    polls = 0;
    read_reg(REG_STATUS, status);
    while (status[0] || status[1]) begin
      repeat (32) @(posedge clk_fab);
      read_reg(REG_STATUS, status);
      polls++;
      if (polls == 2000) begin
        bench_fail($sformatf("%s: STATUS stays %08h", what, status));
        give_up();
      end
    end
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  function automatic frame_content snapshot(int number);
    frame_content f;
    f = new();
    f.number = number;
    f.width  = panel_w;
    f.height = panel_h;
    for (int l = 0; l < LAYER_COUNT; l++) begin
      f.enable[l]  = layer_enable[l];
      f.x0[l]      = layer_x0[l];
      f.y0[l]      = layer_y0[l];
      f.w[l]       = layer_w[l];
      f.h[l]       = layer_h[l];
      f.seed[l]    = layer_seed[l];
      f.damaged[l] = damaged[l];
      f.dx0[l]     = damage_x0[l];
      f.dy0[l]     = damage_y0[l];
      f.dx1[l]     = damage_x1[l];
      f.dy1[l]     = damage_y1[l];
      f.dseed[l]   = damage_seed[l];
    end
    return f;
  endfunction

  // Core cycles that a frame may take with every stall pattern of the runs
  function automatic longint frame_limit(frame_content f);
    longint hash;
    longint blend;
    hash  = longint'(STRIP) * TILE * ceil_div(f.height, TILE);
    blend = longint'(f.width) * f.height / LANE_COUNT;
    return 2 * hash + 4 * blend + 10000;
  endfunction

  function automatic longint fab_cycles(longint core_cycles);
    return longint'(real'(core_cycles) * core_period_ns / (2.0 * FAB_HALF_NS)) + 200;
  endfunction

  function automatic longint outstanding_limit();
    longint total;
    total = 0;
    foreach (outstanding[i]) total += frame_limit(frames[outstanding[i] - 1]);
    return fab_cycles(total);
  endfunction

  task automatic finish_frame(int number, bit last, int windows_field);
    frame_content f;
    real          delay;
    real          bound;
    f = frames[number - 1];
    if (!u_fetch.frame_started(number) && f.window_requests == 0 && f.windows_sent == 0 && u_east.remaining(number) > 0) begin
      bench_fail($sformatf("frame %0d ended before its hash request", number));
    end
    if (u_east.remaining(number) > 0) begin
      bench_fail($sformatf("frame %0d ended with %0d of its %0d windows not sent", number,
                           u_east.remaining(number), f.windows.size()));
    end
    if (f.window_requests != f.windows.size()) begin
      bench_fail($sformatf("frame %0d requested %0d windows, expected %0d", number, f.window_requests,
                           f.windows.size()));
    end
    if (last && windows_field != f.windows.size()) begin
      bench_fail($sformatf("FRAME.WINDOWS %0d after frame %0d, expected %0d", windows_field, number,
                           f.windows.size()));
    end
    if (outstanding.size() == 0) begin
      if (blend_take_cycles.size() > 0) begin
        bench_fail($sformatf("frame %0d ended with %0d taken west window beats never sent east", number,
                             blend_take_cycles.size()));
      end
      if (u_east.receiving()) bench_fail($sformatf("frame %0d ended while a window was being received", number));
      if (u_fetch.owed() > 0) bench_fail($sformatf("frame %0d ended with %0d west beats owed", number, u_fetch.owed()));
    end
    last_windows = f.windows.size();

    // FRAME_DONE reaches irq within the status lag after the last east beat.
    if (last && irq_enable[0] && f.east_beats > 0 && frame_done_irq > f.last_pixel_time) begin
      delay = frame_done_irq - f.last_pixel_time;
      bound = 40.0 * core_period_ns + 13.0 * 2.0 * FAB_HALF_NS;
      if (delay > bound) begin
        bench_fail($sformatf("frame %0d: irq rose %0.1f ns after the last east beat, over %0.1f ns", number,
                             delay, bound));
      end
    end

    check_signature_words(f);
    if (number == measure_frame) report_figures(f);
  endtask

  task automatic report_figures(frame_content f);
    real    kpixels;
    real    per_kpixel;
    real    per_beat;
    longint cycles;
    if (f.windows_sent == 0) begin
      bench_fail($sformatf("frame %0d measured for %s sent no window", f.number, measure_name));
      return;
    end
    kpixels    = real'(f.width) * real'(f.height) / 1000.0;
    cycles     = f.last_beat_cycle - measure_kick.done_cycle;
    per_kpixel = real'(cycles) / kpixels;
    per_beat   = real'(f.last_beat_cycle - f.first_header_cycle + 1) / real'(f.east_beats);
    if (measure_name == "update") begin
      $display("FIGURE update_cycles_per_kpixel %0.2f", per_kpixel);
      $display("FIGURE west_to_east_cycles %0d", f.max_latency);
      $display("FIGURE blend_start_ns %0.3f", f.first_pixel_time);
      $display("FIGURE blend_end_ns %0.3f", f.last_pixel_time);
      $display("FIGURE blend_cycles_per_beat %0.4f", per_beat);
      if (f.max_latency > 17) bench_fail($sformatf("west-to-east latency %0d cycles, limit 17", f.max_latency));
    end else begin
      $display("FIGURE %s_cycles_per_kpixel %0.2f", measure_name, per_kpixel);
      $display("FIGURE %s_blend_cycles_per_beat %0.4f", measure_name, per_beat);
    end
    if (per_kpixel > 287.0) bench_fail($sformatf("%s: %0.2f cycles per kpixel, limit 287", measure_name, per_kpixel));

    // Eight pixels a cycle in the blend pass, with a little room for headers
    // and the gap between windows
    if (per_beat > 1.05) bench_fail($sformatf("%s: %0.4f blend cycles per east beat, bound 1.05", measure_name, per_beat));
    measure_frame = 0;
  endtask

  // Frames end in order, and FRAME.COUNT tells how many have ended since the
  // core reset.
  task automatic wait_frames(string what);
    bit [31:0] frame_reg;
    int        ended;
    while (outstanding.size() > 0) begin
      wait_event(EVENT_FRAME_DONE, outstanding_limit(), what);
      read_reg(REG_FRAME, frame_reg);
      ended = (int'(frame_reg[15:0]) - frames_ended + 65536) % 65536;
      if (ended > outstanding.size()) begin
        bench_fail($sformatf("%s: FRAME.COUNT %0d is ahead of the %0d frames kicked", what, frame_reg[15:0],
                             frames_ended + outstanding.size()));
        give_up();
      end
      for (int i = 0; i < ended; i++) finish_frame(outstanding.pop_front(), i == ended - 1, int'(frame_reg[31:16]));
      frames_ended = int'(frame_reg[15:0]);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The reset edges fall between clock edges, at odd offsets.
  task automatic pulse_core_reset(int cycles, bit first_access);
    ahb_txn t;
    @(posedge clk_core);
    #(0.29);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(0.37);
    rst_core_n        = 1'b1;
    core_release_time = $realtime;
    blend_take_cycles.delete();
    if (first_access) begin
      t = new(1'b0, REG_STATUS, 32'h0, 3'd2);
      u_ahb.submit(t);
      wait_txn(t, 50, "STATUS read in the first cycle after a core reset");
    end
  endtask

  task automatic after_core_reset();
    outstanding.delete();
    frames_ended  = 0;
    last_windows  = 0;
    asleep        = 1'b0;
    bist_done     = 1'b0;
    awake_pending = 1'b1;
  endtask

  task automatic pulse_fab_reset(bit during, ahb_txn held);
    ahb_txn access;
    ahb_txn check;
    realtime release_time;
    @(posedge clk_fab);
    #(0.61);
    rst_fab_n = 1'b0;
    repeat (6) @(posedge clk_fab);
    if (held != null) begin
      if (!held.done) bench_fail("command write held in its data phase not ended by the fabric reset");
      else if (held.error) bench_fail("command write held in its data phase ended with ERROR by the fabric reset");
    end
    access = null;
    if (during) begin
      access = new(1'b1, REG_IRQ_ENABLE, {27'b0, irq_enable}, 3'd2);
      access.hold_allowed = 1'b1;
      u_ahb.submit(access);
    end
    repeat (6) @(posedge clk_fab);
    #(0.77);
    rst_fab_n    = 1'b1;
    release_time = $realtime;
    if (!during) begin
      access = new(1'b1, REG_IRQ_ENABLE, {27'b0, irq_enable}, 3'd2);
      access.hold_allowed = 1'b1;
      u_ahb.submit(access);
    end
    check = new(1'b0, REG_IRQ_ENABLE, 32'h0, 3'd2);
    check.hold_allowed = 1'b1;
    u_ahb.submit(check);
    wait_txn(access, 100, "access at the end of a fabric reset");
    wait_txn(check, 100, "IRQ_ENABLE read after a fabric reset");
    if (during && access.done_time < release_time) begin
      bench_fail("write that arrived during the fabric reset ended before the reset did");
    end
    if (!during && access.waits > 4) begin
      bench_fail($sformatf("write in the first cycle after a fabric reset held for %0d cycles", access.waits));
    end
    if (check.rdata !== {27'b0, irq_enable}) begin
      bench_fail($sformatf("IRQ_ENABLE written %s the fabric reset reads %08h, expected %02h",
                           during ? "during" : "in the first cycle after", check.rdata, irq_enable));
    end
  endtask

  // A fabric reset while the core is held in reset. The fabric side cannot
  // see the core's reset until its synchronizer has refilled, and a CTRL.WAKE
  // that arrives during the fabric reset must still wait for the core. Once
  // taken it has no effect, because the core has woken by itself.
  task automatic fab_reset_in_core_reset();
    ahb_txn    wake;
    ahb_txn    access;
    bit [31:0] data;
    @(posedge clk_fab);
    #(0.61);
    rst_fab_n = 1'b0;
    repeat (6) @(posedge clk_fab);
    wake = new(1'b1, REG_CTRL, 32'h8, 3'd2);
    wake.hold_allowed = 1'b1;
    u_ahb.submit(wake);
    repeat (6) @(posedge clk_fab);
    #(0.77);
    rst_fab_n = 1'b1;

    // Core release, well after the write could have ended
    repeat (60) @(posedge clk_fab);
    if (wake.done) bench_fail("command write that arrived during a fabric reset ended while the core was in reset");
    @(posedge clk_core);
    #(0.37);
    rst_core_n        = 1'b1;
    core_release_time = $realtime;
    blend_take_cycles.delete();
    wait_txn(wake, 200, "command write held across a fabric reset inside a core reset");
    if (wake.error) bench_fail("command write held across a fabric reset ended with ERROR");
    if (wake.done_time < core_release_time) bench_fail("command write ended before the core reset did");

    // Registers and events after both resets
    access = new(1'b1, REG_IRQ_ENABLE, {27'b0, irq_enable}, 3'd2);
    u_ahb.submit(access);
    wait_txn(access, 100, "IRQ_ENABLE write after a fabric reset inside a core reset");
    expect_reg(REG_IRQ_ENABLE, {27'b0, irq_enable}, "IRQ_ENABLE after a fabric reset inside a core reset");
    wait_event(EVENT_AWAKE, 8000, "AWAKE after a fabric reset inside a core reset");
    awake_pending = 1'b0;
    if ((events & EVENT_ABORT) != 0) bench_fail("ABORT set by a core reset while idle");
    events &= ~EVENT_ABORT;
    read_reg(REG_FRAME, data);
    if (data != 0) bench_fail($sformatf("FRAME %08h after a core reset", data));
  endtask

  // ==========================================================================
  // Scenario commands
  // ==========================================================================

  task automatic do_panel(int width, int height);
    int w;
    int h;
    w = width & 'hFFF;
    h = height & 'hFFF;
    panel_w   = (w < 64) ? 64 : (w > 2560) ? 2560 : w;
    panel_h   = (h < 64) ? 64 : (h > 2880) ? 2880 : h;
    panel_reg = {4'b0, 12'(panel_h), 4'b0, 12'(panel_w)};
    write_reg(REG_PANEL, {4'b0, 12'(h), 4'b0, 12'(w)});
    expect_reg(REG_PANEL, panel_reg, "PANEL after a write");
  endtask

  task automatic do_layer(int l, bit en, int x0, int y0, int w, int h, bit [31:0] s);
    layer_enable[l] = en;
    layer_x0[l]     = x0 & 'hFFF;
    layer_y0[l]     = y0 & 'hFFF;
    layer_w[l]      = w & 'hFFF;
    layer_h[l]      = h & 'hFFF;
    layer_seed[l]   = s;
    write_reg(REG_LAYER + 12'(16 * l), {4'b0, 12'(layer_y0[l]), 4'b0, 12'(layer_x0[l])});
    write_reg(REG_LAYER + 12'(16 * l + 4), {4'b0, 12'(layer_h[l]), 4'b0, 12'(layer_w[l])});
    write_reg(REG_LAYER + 12'(16 * l + 8), {31'b0, en});
  endtask

  // Snapshot, expected windows and the CTRL write of one kick
  task automatic start_kick(bit full, bit aborted, output ahb_txn t);
    frame_content f;
    exp_frame     e;
    kicks++;
    if (kicks > expected.size()) begin
      bench_fail($sformatf("kick %0d has no frame in the expected results", kicks));
      give_up();
    end
    e = expected[kicks - 1];
    if (e.aborted != aborted) begin
      bench_fail($sformatf("expected results call frame %0d %s", kicks, e.aborted ? "aborted" : "complete"));
      give_up();
    end
    f = snapshot(kicks);
    f.aborted = aborted;
    foreach (e.windows[i]) begin
      e.windows[i].content = f;
      f.windows.push_back(e.windows[i]);
    end
    frames.push_back(f);
    u_fetch.add_frame(f);
    if (aborted) u_east.set_aborted(1'b1, f);
    else begin
      u_east.add_frame(f);
      outstanding.push_back(kicks);
    end
    t = command(REG_CTRL, full ? 32'h3 : 32'h1);
    if (measure_name != "" && !aborted) begin
      measure_frame = kicks;
      measure_kick  = t;
    end
  endtask

  task automatic do_kick(bit full);
    ahb_txn t;
    bit     was_asleep;
    was_asleep = asleep;
    if (early_written) begin
      t = early_txn;
      early_written = 1'b0;
    end else begin
      start_kick(full, 1'b0, t);
    end
    if (no_wait) begin
      no_wait = 1'b0;
      return;
    end
    wait_txn(t, fab_cycles(frame_limit(frames[kicks - 1])) * 2, "kick");
    if (hold_check) begin
      hold_check = 1'b0;
      if (t.done_time < core_release_time) bench_fail("command written during a core reset ended before the reset did");
    end
    wait_frames("kick");
    if (request_armed) bench_fail("@first_request: no hash request seen for the kick");
    request_armed = 1'b0;
    if (was_asleep || awake_pending) begin
      wait_event(EVENT_AWAKE, 400, "AWAKE before the frame of a kick taken while asleep or waking");
      awake_pending = 1'b0;
    end
    asleep = 1'b0;
    measure_name = "";
  endtask

  task automatic do_kick_reset_core(int cycles, int index);
    ahb_txn t;
    frame_content f;
    string  pass;
    longint headers_before;
    headers_before = u_east.headers;
    start_kick(1'b0, 1'b1, t);
    f = frames[kicks - 1];
    wait_txn(t, fab_cycles(frame_limit(f)) * 2, "kick before a core reset");
    while (core_cycle < t.done_cycle + cycles) @(posedge clk_core);

    // The next kick waits in the slot across the reset.
    if (early_next) begin
      early_next = 1'b0;
      if (index + 1 >= lines.size() || lines[index + 1].words[0] != "kick") begin
        bench_fail("@early_next must be followed by kick_reset_core and then kick");
        give_up();
      end
      start_kick(lines[index + 1].words.size() == 2, 1'b0, early_txn);
      wait_txn(early_txn, 200, "kick written before a core reset");
      early_written = 1'b1;
    end

    if (!u_fetch.frame_started(f.number)) pass = "commit";
    else if (hash_busy) pass = "hash";
    else if (u_east.headers != headers_before) pass = "blend";
    else pass = "coalesce";
    bench_note($sformatf("core reset %0d cycles after kick %0d lands in the %s pass", cycles, f.number, pass));
    if (abort_in != "" && pass != abort_in) begin
      bench_fail($sformatf("core reset of frame %0d landed in the %s pass, not in the %s pass", f.number, pass, abort_in));
    end
    abort_in = "";

    pulse_core_reset(10, 1'b1);
    u_east.set_aborted(1'b0, null);
    u_fetch.drop_frame(f.number);
    after_core_reset();
    if (early_written) outstanding.push_back(kicks);
    wait_event(EVENT_ABORT, 4000, "ABORT after a frame cut by a core reset");
    wait_event(EVENT_AWAKE, 6000, "AWAKE after a core reset");
    awake_pending = 1'b0;
  endtask

  // A command cut by a core reset just after the core takes it. The kick's
  // reset comes a number of core cycles after its hash request is offered,
  // when the core has taken it and the frame runs, so the frame ends and
  // ABORT must be set. The reset of BIST.START and CTRL.SLEEP comes a number
  // of core cycles after the write's data phase ends, before or after the
  // take, so after the reset and the wake the run must show the command's
  // done bit, because it stayed in the slot and ran, or ABORT, because the
  // reset cut it. Each reset lasts five core cycles.
  localparam int CUT_RESET_CYCLES = 5;

  task automatic do_command_cut(string kind, int cycles);
    ahb_txn       t;
    frame_content f;
    bit [4:0]     done_bit;
    string        done_name;
    string        what;
    string        after;
    string        outcome;
    bit [31:0]    status;

    if (kind == "CTRL.KICK") after = "the hash request";
    else after = "the write";
    what  = $sformatf("%s with a core reset at cycle %0d after %s", kind, cycles, after);
    if (cycles < ((kind == "CTRL.KICK") ? 2 : 1) || cycles > 40) begin
      bench_fail($sformatf("%s: the cycle count must lie between %0d and 40", what, (kind == "CTRL.KICK") ? 2 : 1));
      give_up();
    end
    wait_frames({"frames before ", what});
    wait_idle({"idle before ", what});
    poll_events();
    case (kind)
      "CTRL.KICK":  begin done_bit = EVENT_FRAME_DONE; done_name = "FRAME_DONE"; end
      "BIST.START": begin done_bit = EVENT_BIST_DONE;  done_name = "BIST_DONE";  end
      default:      begin done_bit = EVENT_ASLEEP;     done_name = "ASLEEP";     end
    endcase
    if ((events & (done_bit | EVENT_ABORT)) != 0) bench_fail($sformatf("%s: IRQ_STATUS %02h before the command", what, events));
    events = 5'b0;

    // Command and reset
    f = null;
    if (kind == "CTRL.KICK") begin
      start_kick(1'b0, 1'b1, t);
      f = frames[kicks - 1];
      for (int i = 0; west_req_valid !== 1'b1; i++) begin
        @(posedge clk_core);
        if (i == 4000) begin
          bench_fail($sformatf("%s: no hash request", what));
          give_up();
        end
      end
      repeat (cycles - 2) @(posedge clk_core);
    end else begin
      t = command((kind == "BIST.START") ? REG_BIST : REG_CTRL, (kind == "BIST.START") ? 32'h1 : 32'h4);
      wait_txn(t, 2000, what);
      while (core_cycle < t.done_cycle + cycles - 1) @(posedge clk_core);
    end
    pulse_core_reset(CUT_RESET_CYCLES, 1'b0);
    if (f != null) begin
      u_east.set_aborted(1'b0, null);
      u_fetch.drop_frame(f.number);
    end
    after_core_reset();

    // Outcome after the wake, once the command has run or been dropped
    wait_event(EVENT_AWAKE, 8000, {"AWAKE after ", what});
    awake_pending = 1'b0;
    wait_idle({"idle after ", what});
    repeat (100) @(posedge clk_fab);
    poll_events();
    if ((events & (done_bit | EVENT_ABORT)) == 0) begin
      bench_fail($sformatf("%s: neither %s nor ABORT after the reset and the wake", what, done_name));
    end else if (kind == "CTRL.KICK" && (events & EVENT_ABORT) == 0) begin
      bench_fail($sformatf("%s: frame cut without ABORT", what));
    end
    outcome = ((events & EVENT_ABORT) != 0) ? "ABORT" : "";
    if ((events & done_bit) != 0) outcome = {outcome, (outcome == "") ? "" : " and ", done_name};
    bench_note($sformatf("%s: %s", what, outcome));

    // State after the command ran again
    if (kind == "BIST.START" && (events & EVENT_BIST_DONE) != 0) begin
      access_bist++;
      bist_done = 1'b1;
    end
    if (kind == "CTRL.SLEEP" && (events & EVENT_ASLEEP) != 0) begin
      read_reg(REG_STATUS, status);
      if (status[5:4] != 2) bench_fail($sformatf("%s: ASLEEP with STATUS %08h", what, status));
      asleep = 1'b1;
      do_wake();
    end
    events = 5'b0;
  endtask

  task automatic do_reset_core();
    bit [31:0] status;
    int        off_delay;
    wait_frames("frames before a core reset");
    wait_idle("idle before a core reset");

    if (sleep_reset) begin
      // Sleep, then reset the core while the PMIC still acknowledges.
      sleep_reset = 1'b0;
      off_delay   = u_pmic.off_delay;
      u_pmic.set_delays(u_pmic.on_delay, 600);
      wait_txn(command(REG_CTRL, 32'h4), 2000, "sleep before a core reset");
      for (int i = 0; pmic_sw_req !== 1'b0; i++) begin
        @(posedge clk_core);
        if (i == 4000) begin
          bench_fail("pmic_sw_req did not fall after CTRL.SLEEP");
          give_up();
        end
      end
      repeat (40) @(posedge clk_core);
      if (pmic_sw_ack !== 1'b1) bench_fail("pmic_sw_ack fell before the core reset, so the case was not reached");
      pulse_core_reset(10, 1'b1);
      u_pmic.set_delays(u_pmic.on_delay, off_delay);
      after_core_reset();
      wait_event(EVENT_ABORT, 4000, "ABORT after a sleep sequence cut by a core reset");
      wait_event(EVENT_AWAKE, 8000, "AWAKE after a core reset during power-down");
      awake_pending = 1'b0;
      if ((events & EVENT_ASLEEP) != 0) bench_fail("ASLEEP set for a sleep sequence cut by a core reset");
      events &= ~EVENT_ASLEEP;
      return;
    end

    if (nested_resets) begin
      // The reset stays asserted until the reset_fab that follows ends.
      nested_resets = 1'b0;
      @(posedge clk_core);
      #(0.29);
      rst_core_n = 1'b0;
      core_held  = 1'b1;
      repeat (40) @(posedge clk_core);
      read_reg(REG_STATUS, status);
      if (!status[2]) bench_fail($sformatf("STATUS %08h during a core reset, CORE_RESET expected", status));
      poll_events();
      after_core_reset();
      return;
    end

    if (cmd_in_reset) begin
      // The command after this line is written while the reset is asserted.
      cmd_in_reset = 1'b0;
      @(posedge clk_core);
      #(0.29);
      rst_core_n = 1'b0;
      fork
        begin
          repeat (300) @(posedge clk_core);
          #(0.37);
          rst_core_n        = 1'b1;
          core_release_time = $realtime;
          blend_take_cycles.delete();
        end
      join_none
      repeat (40) @(posedge clk_core);
      read_reg(REG_STATUS, status);
      if (!status[2]) bench_fail($sformatf("STATUS %08h during a core reset, CORE_RESET expected", status));
      after_core_reset();
      core_release_time = 1.0e12;
      hold_check        = 1'b1;
      return;
    end

    pulse_core_reset(10, 1'b1);
    after_core_reset();
    wait_event(EVENT_AWAKE, 6000, "AWAKE after a core reset");
    awake_pending = 1'b0;
    if ((events & EVENT_ABORT) != 0) bench_fail("ABORT set by a core reset while idle");
    events &= ~EVENT_ABORT;
    expect_reg(REG_FRAME, 32'h0, "FRAME after a core reset");
    expect_reg(REG_BIST, 32'h0, "BIST after a core reset");
  endtask

  // A fabric reset clears PANEL and the layer descriptors.
  function automatic void clear_register_shadow();
    panel_reg = PANEL_RESET;
    panel_w   = 2560;
    panel_h   = 2880;
    for (int l = 0; l < LAYER_COUNT; l++) begin
      layer_enable[l] = 1'b0;
      layer_x0[l]     = 0;
      layer_y0[l]     = 0;
      layer_w[l]      = 0;
      layer_h[l]      = 0;
    end
  endfunction

  task automatic do_reset_fab();
    ahb_txn    second;
    ahb_txn    third;
    bit [31:0] data;
    third = null;
    if (core_held) begin
      core_held = 1'b0;
      fab_reset_in_core_reset();
    end else begin
      if (lost_kicks) begin
        // One kick in the slot and one held behind it, both lost with the slot
        lost_kicks = 1'b0;
        second = command(REG_CTRL, 32'h1);
        wait_txn(second, 4000, "kick left in the slot before a fabric reset");
        third = command(REG_CTRL, 32'h1);
        repeat (40) @(posedge clk_fab);
        if (third.done) bench_fail("second command write not held while the slot was full");
      end
      pulse_fab_reset(fab_during, third);
    end
    fab_during = 1'b0;

    clear_register_shadow();
    expect_reg(REG_PANEL, PANEL_RESET, "PANEL after a fabric reset");
    for (int l = 0; l < LAYER_COUNT; l++) begin
      for (int r = 0; r < 3; r++) expect_reg(REG_LAYER + 12'(16 * l + 4 * r), 32'h0, "layer register after a fabric reset");
    end

    if (outstanding.size() == 0) begin
      repeat (200) @(posedge clk_fab);
      expect_reg(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a fabric reset with no event");
      expect_reg(REG_STATUS, 32'h0, "STATUS after a fabric reset while idle");
    end else begin
      wait_frames("frame running through a fabric reset");
      repeat (300) @(posedge clk_fab);
      read_reg(REG_STATUS, data);
      if (data[1:0] != 0) bench_fail($sformatf("STATUS %08h after the frame that ran through a fabric reset", data));
    end
  endtask

  // March C- as the specification lists it, over the faults armed in the
  // SRAM models: the expected FAIL bits and the address of the first
  // failing read of each macro
  task automatic march_expect(output bit [LAYER_COUNT-1:0] fail, output int first [LAYER_COUNT]);
    bit [38:0] image [SRAM_WORDS];
    bit [38:0] data;
    bit [38:0] word;
    int        address;
    bit        up    [6] = '{1'b1, 1'b1, 1'b1, 1'b0, 1'b0, 1'b1};
    int        reads [6] = '{-1, 0, 1, 0, 1, 0};
    int        writes[6] = '{0, 1, 0, 1, 0, -1};
    fail = '0;
    foreach (first[m]) first[m] = 0;
    if (fakeram7_2048x39_faults::armed == 0) return;
    for (int m = 0; m < LAYER_COUNT; m++) begin
      foreach (image[a]) image[a] = '0;
      for (int e = 0; e < 6; e++) begin
        for (int i = 0; i < SRAM_WORDS; i++) begin
          address = up[e] ? i : SRAM_WORDS - 1 - i;
          if (reads[e] >= 0) begin
            data = fakeram7_2048x39_faults::stuck(m, 11'(address), image[address]);
            if (data != {39{reads[e][0]}} && !fail[m]) begin
              fail[m]  = 1'b1;
              first[m] = address;
            end
          end
          if (writes[e] >= 0) begin
            word = fakeram7_2048x39_faults::stuck(m, 11'(address), {39{writes[e][0]}});
            for (int slot = 0; slot < fakeram7_2048x39_faults::SLOTS; slot++) begin
              if (fakeram7_2048x39_faults::coupled(slot, m, 11'(address), image[address], word)) begin
                image[fakeram7_2048x39_faults::address[slot]] =
                  (image[fakeram7_2048x39_faults::address[slot]] & ~fakeram7_2048x39_faults::mask[slot]) |
                  (fakeram7_2048x39_faults::value[slot] & fakeram7_2048x39_faults::mask[slot]);
              end
            end
            image[address] = word;
          end
        end
      end
    end
  endtask

  task automatic do_bist();
    ahb_txn                 t;
    bit [31:0]              data;
    bit                     timed;
    real                    cycles;
    bit [LAYER_COUNT-1:0]   fail;
    int                     first [LAYER_COUNT];
    string                  result;
    timed = (outstanding.size() == 0) && irq_enable[1];
    march_expect(fail, first);
    t = command(REG_BIST, 32'h1);
    wait_txn(t, outstanding_limit() + 2000, "BIST.START");
    wait_frames("frames before BIST");
    repeat (60) @(posedge clk_fab);
    read_reg(REG_BIST, data);
    if (!data[0]) bench_fail($sformatf("BIST reads %08h while the run should be busy", data));
    read_reg(REG_STATUS, data);
    if (!data[6] || !data[0]) bench_fail($sformatf("STATUS reads %08h during BIST", data));
    wait_event(EVENT_BIST_DONE, 16000, "BIST_DONE");
    access_bist++;

    // March C- makes ten accesses to each of the 2,048 words, one a cycle,
    // and the specification gives about 20,500 cycles for the run.
    if (timed) begin
      cycles = (bist_done_irq - t.done_time) / core_period_ns;
      $display("FIGURE bist_cycles %0.0f", cycles);
      if (cycles < 20480.0 || cycles > 22000.0) begin
        bench_fail($sformatf("BIST ended %0.0f cycles after BIST.START, expected 20,480 to 22,000", cycles));
      end
    end
    result = (fail == '0) ? "a passing run" : $sformatf("a run with FAIL %02h expected", fail);
    expect_reg(REG_BIST, {18'b0, fail, 8'h02}, {"BIST after ", result});
    for (int m = 0; m < LAYER_COUNT; m++) begin
      expect_reg(REG_BIST_ADDR + 12'(4 * m), fail[m] ? 32'(first[m]) : 32'h0, {"BIST_ADDR after ", result});
    end
    read_reg(REG_STATUS, data);
    if (data[6] || data[0]) bench_fail($sformatf("STATUS reads %08h after BIST", data));
    if (asleep) begin
      if (data[5:4] != 2) bench_fail($sformatf("STATUS.POWER %0d after BIST while asleep", data[5:4]));
      if ((events & EVENT_AWAKE) != 0) bench_fail("AWAKE set by BIST while asleep");
    end
    if (bist_faults > 0) bench_note($sformatf("BIST with %0d SRAM faults: FAIL %02h", bist_faults, fail));
    fakeram7_2048x39_faults::disarm_all();
    bist_faults = 0;
    bist_done   = 1'b1;
  endtask

  // The numbers of 'upset' and '@bist_fault' lines are checked when the line
  // runs. Checked in the scenario loader, they made the coverage build split
  // its setup code in a way that the sign-off's compile step cannot build.
  function automatic bit sram_line_ok(scenario_line line);
    int count;
    count = line.words.size() - 1;
    if (line.words[0] == "upset") begin
      for (int i = 1; i <= 4; i++) if (!line.is_number(i)) return 0;
      return count == 4 && line.value(1) < LAYER_COUNT && line.value(2) < PANEL_COLUMNS &&
             line.value(3) < PANEL_ROWS && line.value(4) < SRAM_BITS;
    end
    for (int i = 2; i <= 5; i++) if (!line.is_number(i)) return 0;
    if (count != 5 || line.value(2) >= LAYER_COUNT || line.value(3) >= SRAM_WORDS) return 0;
    if (line.words[1] == "stuck") return line.value(4) < SRAM_BITS && line.value(5) <= 1;

    // The victim comes after the aggressor in the first, upward element, so
    // the unknown start content cannot leave it wrong.
    return line.words[1] == "coupled" && line.value(4) < SRAM_WORDS && line.value(4) > line.value(3) &&
           line.value(5) < SRAM_BITS;
  endfunction

  // Faults for the next BIST run, which only it sees
  task automatic arm_bist_fault(scenario_line line);
    int        m;
    bit        stuck;
    bit        ok;
    bit [38:0] mask;
    if (!sram_line_ok(line)) begin
      bench_fail($sformatf("scenario line %0d not understood: %s", line.number, line.text()));
      give_up();
    end
    m     = int'(line.value(2));
    stuck = (line.words[1] == "stuck");
    mask  = 39'd1 << (stuck ? line.value(4) : line.value(5));
    if (!fakeram7_2048x39_faults::present[m]) bench_fail($sformatf("no SRAM model u_sram_%0d for a fault", m));
    if (stuck) begin
      ok = fakeram7_2048x39_faults::arm(fakeram7_2048x39_faults::KIND_STUCK, m, 11'(line.value(3)), 11'd0, mask,
                                        (line.value(5) != 0) ? mask : '0);
    end else begin
      ok = fakeram7_2048x39_faults::arm(fakeram7_2048x39_faults::KIND_COUPLED, m, 11'(line.value(4)),
                                        11'(line.value(3)), mask, mask);
    end
    if (!ok) bench_fail("no free SRAM fault slot");
    bist_faults++;
  endtask

  // A stored signature word flips between frames, as in a soft error.
  task automatic do_upset(int l, int tx, int ty, int bit_index);
    int address;
    wait_frames("frames before an upset");
    address = ty * PANEL_COLUMNS + tx;
    if (!fakeram7_2048x39_faults::present[l]) bench_fail($sformatf("no SRAM model u_sram_%0d for an upset", l));
    if (!fakeram7_2048x39_faults::arm(fakeram7_2048x39_faults::KIND_UPSET, l, 11'(address), 11'd0,
                                      39'd1 << bit_index, '0)) begin
      bench_fail("no free SRAM fault slot");
    end
    repeat (2) @(posedge clk_core);
    fakeram7_2048x39_faults::disarm_all();
  endtask

  task automatic do_sleep();
    ahb_txn    t;
    bit [31:0] data;
    int        target;
    target = frames_ended + outstanding.size();
    t = command(REG_CTRL, 32'h4);
    wait_txn(t, outstanding_limit() + 2000, "CTRL.SLEEP");
    wait_event(EVENT_ASLEEP, outstanding_limit() + 8000, "ASLEEP");
    read_reg(REG_FRAME, data);
    if (int'(data[15:0]) != (target % 65536)) begin
      bench_fail($sformatf("asleep with FRAME.COUNT %0d, but %0d frames were kicked before the sleep", data[15:0], target));
    end
    wait_frames("frames before a sleep");
    read_reg(REG_STATUS, data);
    if (data[5:4] != 2 || data[0]) bench_fail($sformatf("STATUS %08h when asleep", data));
    if (pmic_sw_req !== 1'b0 || pmic_sw_ack !== 1'b0) bench_fail("asleep with the PMIC request or acknowledge high");
    asleep = 1'b1;
  endtask

  task automatic do_wake();
    bit [31:0] data;
    wait_txn(command(REG_CTRL, 32'h8), 2000, "CTRL.WAKE");
    wait_event(EVENT_AWAKE, 6000, "AWAKE");
    read_reg(REG_STATUS, data);
    if (data[5:4] != 0 || data[0]) bench_fail($sformatf("STATUS %08h after a wake", data));
    asleep = 1'b0;
  endtask

  task automatic expect_pending();
    bit [31:0] status;
    repeat (40) @(posedge clk_fab);
    read_reg(REG_STATUS, status);
    if (!status[0] || !status[1]) bench_fail($sformatf("STATUS %08h, BUSY and CMD_PENDING expected", status));
  endtask

  // ==========================================================================
  // Scan shift
  // ==========================================================================

  // After the frames before it, both clocks go to the shift period, and
  // scan_en and test_mode rise together while clk_core is low. Every clock
  // gate is then open on every edge, the SRAM clock gates of release 1.2
  // among them. Both resets are asserted before the block leaves shift mode
  // and held at the functional periods, because a netlist's chains leave any
  // state behind them. The port checks stop from the start of shift mode
  // until the resets have reached every register, since the ports carry
  // chain data in between.
  //
  // The bus leaves the block deselected from before shift mode until both
  // resets have ended, as an interconnect in reset does at power-up. Its
  // ready is then 1, so the fabric reset clears a data phase that the chains
  // left behind in the AHB front end, whose reset synchronizer never saw
  // rst_fab_n high after shift.
  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam int  SHIFT_CYCLES    = 40;

  task automatic do_scan_shift();
    real low_ns;
    real high_ns;
    wait_frames("frames before scan shift");
    wait_idle("idle before scan shift");

    // Bus off
    bus_enable = 1'b0;
    repeat (4) @(posedge clk_fab);

    // Shift mode, entered three quarters into a shift cycle, with clk_core low
    @(posedge clk_core);
    checks_on    = 1'b0;
    low_ns       = core_low_ns;
    high_ns      = core_high_ns;
    core_low_ns  = SHIFT_PERIOD_NS / 2.0;
    core_high_ns = SHIFT_PERIOD_NS / 2.0;
    fab_half_ns  = SHIFT_PERIOD_NS / 2.0;
    repeat (2) @(posedge clk_core);
    #(SHIFT_PERIOD_NS * 0.75);
    scan_en   = 1'b1;
    test_mode = 1'b1;
    repeat (SHIFT_CYCLES) @(posedge clk_core);

    // Both resets, then the functional mode
    #(SHIFT_PERIOD_NS / 4.0);
    rst_core_n = 1'b0;
    rst_fab_n  = 1'b0;
    @(posedge clk_core);
    #(SHIFT_PERIOD_NS * 0.75);
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    core_low_ns  = low_ns;
    core_high_ns = high_ns;
    fab_half_ns  = FAB_HALF_NS;
    repeat (RESET_SETTLE) @(posedge clk_core);
    checks_on = 1'b1;
    repeat (12) @(posedge clk_core);
    #(0.41);
    rst_fab_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #(0.23);
    rst_core_n        = 1'b1;
    core_release_time = $realtime;
    bus_enable        = 1'b1;
    blend_take_cycles.delete();
    after_core_reset();
    clear_register_shadow();
    write_reg(REG_IRQ_ENABLE, {27'b0, irq_enable});

    // The state that shift left may set ABORT, as at power-up.
    wait_event(EVENT_AWAKE, 8000, "AWAKE after scan shift");
    awake_pending = 1'b0;
    repeat (20) @(posedge clk_fab);
    poll_events();
    events = 5'b0;
    expect_reg(REG_STATUS, 32'h0, "STATUS after scan shift and both resets");
    expect_reg(REG_PANEL, PANEL_RESET, "PANEL after scan shift and both resets");
    bench_note($sformatf("scan shift for %0d cycles of %0.1f ns", SHIFT_CYCLES, SHIFT_PERIOD_NS));
  endtask

  // ==========================================================================
  // BIST in test mode
  // ==========================================================================

  // With +test_mode_bist=N the Nth BIST run of the scenario, and the register
  // traffic around it, runs with test_mode at 1 and scan_en at 0. That is
  // functional capture with every clock gate open, so each macro's clock also
  // runs on the edges without an access. Test mode also holds the clamps open
  // and pmic_sw_req high, which is only legal while the block is awake.
  int test_mode_bist = 0;
  int bist_runs      = 0;

  initial void'($value$plusargs("test_mode_bist=%d", test_mode_bist));

  // test_mode changes just after a falling core edge, while the gates'
  // latches are open, so the next rising edge already follows the new mode.
  task automatic set_test_mode(bit value);
    @(negedge clk_core);
    #(0.1);
    test_mode = value;
  endtask

  task automatic run_bist();
    bit [31:0] status;
    int        edges [LAYER_COUNT];
    bist_runs++;
    if (bist_runs != test_mode_bist) begin
      do_bist();
      return;
    end

    // Entry while awake and idle
    wait_frames("frames before test mode");
    read_reg(REG_STATUS, status);
    if (status[5:4] != 0 || asleep) begin
      bench_fail($sformatf("BIST run %0d in test mode asked for with STATUS %08h, not awake", bist_runs, status));
      give_up();
    end
    foreach (edges[m]) edges[m] = fakeram7_2048x39_faults::test_mode_edges[m];
    set_test_mode(1'b1);

    // Registers, the BIST run and its results
    expect_reg(REG_ID, ID_VALUE, "ID in test mode");
    expect_reg(REG_BIST, bist_done ? 32'h2 : 32'h0, "BIST in test mode before the run");
    do_bist();
    read_reg(REG_STATUS, status);
    if (status[6] || status[5:4] != 0 || status[0]) bench_fail($sformatf("STATUS %08h in test mode after BIST", status));
    if (pmic_sw_req !== 1'b1 || pmic_sw_ack !== 1'b1) bench_fail("PMIC request or acknowledge low in test mode");
    repeat (100) @(posedge clk_core);
    set_test_mode(1'b0);

`ifdef DTC_SRAM_CLOCK_CHECK
    // Every macro's clock must have run without an access.
    foreach (edges[m]) begin
      edges[m] = fakeram7_2048x39_faults::test_mode_edges[m] - edges[m];
      if (edges[m] == 0) bench_fail($sformatf("SRAM %0d took no clock edge without an access in test mode", m));
    end
    bench_note($sformatf("BIST run %0d in test mode: %0d, %0d, %0d, %0d, %0d and %0d clock edges without an access on SRAM 0 to 5",
                         bist_runs, edges[0], edges[1], edges[2], edges[3], edges[4], edges[5]));
`endif
  endtask

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic transfer_expect_error(bit write, bit [11:0] addr, bit [31:0] data, bit [2:0] size);
    ahb_txn t;
    t = new(write, addr, data, size);
    u_ahb.submit(t);
    wait_txn(t, 100, "transfer with a size other than a word");
  endtask

  task automatic register_checks();
    bit [31:0] value;
    ahb_txn    write_txn;
    ahb_txn    read_txn;
    bit [11:0] unmapped [8];

    unmapped = '{12'h038, 12'h03C, 12'h04C, 12'h09C, 12'h0A0, 12'h100, 12'h800, 12'hFFC};

    // Identity and read-only registers
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(12'h003, ID_VALUE, "ID with address bits 1:0 set");
    write_reg(REG_ID, 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    expect_reg(REG_CTRL, 32'h0, "CTRL");
    expect_reg(REG_STATUS, 32'h0, "STATUS while idle and awake");
    expect_reg(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS with no event");
    expect_reg(REG_FRAME, {16'(last_windows), 16'(frames_ended)}, "FRAME");
    expect_reg(REG_BIST, bist_done ? 32'h2 : 32'h0, "BIST");
    for (int m = 0; m < LAYER_COUNT; m++) expect_reg(REG_BIST_ADDR + 12'(4 * m), 32'h0, "BIST_ADDR");
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_FRAME, 32'hFFFF_FFFF);
    write_reg(REG_BIST_ADDR, 32'hFFFF_FFFF);
    expect_reg(REG_FRAME, {16'(last_windows), 16'(frames_ended)}, "FRAME after a write");
    expect_reg(REG_BIST_ADDR, 32'h0, "BIST_ADDR after a write");

    // Field widths and clamping
    expect_reg(REG_PANEL, panel_reg, "PANEL");
    write_reg(REG_PANEL, 32'h0);
    expect_reg(REG_PANEL, 32'h0040_0040, "PANEL written 0");
    write_reg(REG_PANEL, 32'hFFFF_FFFF);
    expect_reg(REG_PANEL, 32'h0B40_0A00, "PANEL written all ones");
    write_reg(REG_PANEL, 32'h1234_5678);
    expect_reg(REG_PANEL, 32'h0234_0678, "PANEL written 0x12345678");
    write_reg(REG_PANEL, panel_reg);
    write_reg(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE written all ones");
    write_reg(REG_IRQ_ENABLE, {27'b0, irq_enable});
    for (int r = 0; r < 3; r++) write_reg(REG_LAYER + 12'(80 + 4 * r), 32'hFFFF_FFFF);
    expect_reg(REG_LAYER + 12'd80, 32'h0FFF_0FFF, "LAYER_POS5 written all ones");
    expect_reg(REG_LAYER + 12'd84, 32'h0FFF_0FFF, "LAYER_SIZE5 written all ones");
    expect_reg(REG_LAYER + 12'd88, 32'h0000_0001, "LAYER_CTRL5 written all ones");

    // A read right behind a write to the same register
    write_txn = new(1'b1, REG_LAYER + 12'd80, 32'h0005_0007, 3'd2);
    read_txn  = new(1'b0, REG_LAYER + 12'd80, 32'h0, 3'd2);
    u_ahb.submit(write_txn);
    u_ahb.submit(read_txn);
    wait_txn(read_txn, 100, "read behind a write");
    if (read_txn.rdata !== 32'h0005_0007) bench_fail($sformatf("read behind a write returns %08h", read_txn.rdata));
    write_reg(REG_LAYER + 12'd80, {4'b0, 12'(layer_y0[5]), 4'b0, 12'(layer_x0[5])});
    write_reg(REG_LAYER + 12'd84, {4'b0, 12'(layer_h[5]), 4'b0, 12'(layer_w[5])});
    write_reg(REG_LAYER + 12'd88, {31'b0, layer_enable[5]});

    // Addresses with no register
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      expect_reg(unmapped[i], 32'h0, "address with no register");
    end

    // Sizes other than a word get the two-cycle ERROR and have no effect.
    transfer_expect_error(1'b1, REG_PANEL, 32'h0, 3'd0);
    transfer_expect_error(1'b1, REG_PANEL, 32'h0, 3'd1);
    transfer_expect_error(1'b1, REG_PANEL, 32'h0, 3'd3);
    transfer_expect_error(1'b0, REG_ID, 32'h0, 3'd1);
    transfer_expect_error(1'b1, REG_CTRL, 32'h1, 3'd0);
    transfer_expect_error(1'b1, REG_BIST, 32'h1, 3'd1);
    expect_reg(REG_PANEL, panel_reg, "PANEL after ERROR writes");

    // Writes that are not commands, and a wake while awake
    write_reg(REG_CTRL, 32'h0);
    write_reg(REG_CTRL, 32'h2);
    write_reg(REG_CTRL, 32'h5);
    write_reg(REG_CTRL, 32'h9);
    write_reg(REG_CTRL, 32'hE);
    write_reg(REG_CTRL, 32'hC);
    write_reg(REG_CTRL, 32'hF);
    write_reg(REG_CTRL, 32'h10);
    write_reg(REG_BIST, 32'h2);
    write_reg(REG_BIST, 32'h100);
    write_reg(REG_IRQ_STATUS, 32'h1F);
    wait_txn(command(REG_CTRL, 32'h8), 200, "CTRL.WAKE while awake");
    repeat (400) @(posedge clk_fab);
    expect_reg(REG_STATUS, 32'h0, "STATUS after writes that start nothing");
    expect_reg(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writes that start nothing");
    expect_reg(REG_FRAME, {16'(last_windows), 16'(frames_ended)}, "FRAME after writes that start nothing");
    expect_reg(REG_BIST, bist_done ? 32'h2 : 32'h0, "BIST after writes that start nothing");
    expect_reg(REG_IRQ_ENABLE, {27'b0, irq_enable}, "IRQ_ENABLE after the register checks");
    for (int l = 0; l < LAYER_COUNT; l++) begin
      expect_reg(REG_LAYER + 12'(16 * l), {4'b0, 12'(layer_y0[l]), 4'b0, 12'(layer_x0[l])}, "LAYER_POS");
      expect_reg(REG_LAYER + 12'(16 * l + 4), {4'b0, 12'(layer_h[l]), 4'b0, 12'(layer_w[l])}, "LAYER_SIZE");
      expect_reg(REG_LAYER + 12'(16 * l + 8), {31'b0, layer_enable[l]}, "LAYER_CTRL");
    end
  endtask

  // ==========================================================================
  // Scenario and expected results
  // ==========================================================================

  function automatic bit arguments_ok(scenario_line line);
    int    count;
    string op;
    count = line.words.size() - 1;
    op    = line.words[0];
    case (op)
      "panel":           return count == 2 && line.is_number(1) && line.is_number(2);
      "layer":           begin
                           for (int i = 1; i <= 7; i++) if (!line.is_number(i)) return 0;
                           return count == 7 && line.value(1) < LAYER_COUNT;
                         end
      "damage":          begin
                           if (count == 2) return line.is_number(1) && line.words[2] == "none" && line.value(1) < LAYER_COUNT;
                           for (int i = 1; i <= 6; i++) if (!line.is_number(i)) return 0;
                           return count == 6 && line.value(1) < LAYER_COUNT;
                         end
      "kick":            return count == 0 || (count == 1 && line.words[1] == "full");
      "kick_reset_core", "bist_reset_core", "kick_request_reset", "bist_write_reset", "sleep_write_reset":
                         return count == 1 && line.is_number(1);
      "upset":           return count == 4;
      "reset_core", "reset_fab", "bist", "sleep", "wake", "scan_shift": return count == 0;
      "@west":           return (count == 1 && (line.words[1] == "none" || line.words[1] == "wait_ready")) ||
                                (count == 2 && line.words[1] == "random" && line.is_number(2)) ||
                                (count == 3 && line.words[1] == "periodic" && line.is_number(2) && line.is_number(3) &&
                                 line.value(2) > 0);
      "@request":        return (count == 1 && (line.words[1] == "always" || line.words[1] == "wait_valid")) ||
                                (count == 2 && line.words[1] == "random" && line.is_number(2));
      "@east":           return (count == 1 && (line.words[1] == "always" || line.words[1] == "wait_valid")) ||
                                (count == 2 && line.words[1] == "random" && line.is_number(2)) ||
                                (count == 3 && line.words[1] == "periodic" && line.is_number(2) && line.is_number(3) &&
                                 line.value(2) > 0);
      "@pmic":           return count == 2 && line.is_number(1) && line.is_number(2);
      "@irq_enable":     return count == 1 && line.is_number(1);
      "@bist_fault":     return count == 5;
      "@measure":        return count == 1;
      "@cover":          return count == 1 && (line.words[1] == "bubble_stall" || line.words[1] == "hash_held" ||
                                               line.words[1] == "owed_at_cancel");
      "@abort_in":       return count == 1 && (line.words[1] == "hash" || line.words[1] == "blend");
      "@fab_access":     return count == 1 && (line.words[1] == "during" || line.words[1] == "first");
      "@east_hold", "@nowait", "@early_next", "@cmd_during_reset", "@sleep_reset", "@lost_kicks", "@regs",
      "@expect_pending", "@nested_resets", "@first_request":
                         return count == 0;
      default:           return 0;
    endcase
  endfunction

  task automatic load_scenario(string name);
    string        path;
    string        text;
    int           fd;
    int           number;
    scenario_line line;
    path = {"tests/cases/", name, ".scn"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      bench_fail($sformatf("cannot read %s", path));
      give_up();
    end
    number = 0;
    while ($fgets(text, fd) > 0) begin
      number++;
      line = new(number, text);
      if (line.words.size() == 0) continue;
      if (!arguments_ok(line)) bench_fail($sformatf("%s line %0d not understood: %s", path, number, line.text()));
      lines.push_back(line);
    end
    $fclose(fd);
    if (lines.size() == 0) bench_fail($sformatf("%s holds no command", path));
  endtask

  task automatic load_expected(string name);
    string        path;
    string        text;
    int           fd;
    int           number;
    scenario_line line;
    exp_frame     frame;
    window_record w;
    bit           ok;
    path  = {"tests/cases/", name, ".exp"};
    frame = null;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      bench_fail($sformatf("cannot read %s", path));
      give_up();
    end
    number = 0;
    while ($fgets(text, fd) > 0) begin
      number++;
      line = new(number, text);
      if (line.words.size() == 0) continue;
      ok = 1'b0;
      if (line.words[0] == "frame" && line.words.size() == 3 && line.is_number(1) && line.words[2] == "aborted") begin
        frame = new();
        frame.number  = int'(line.value(1));
        frame.aborted = 1'b1;
        expected.push_back(frame);
        ok = (frame.number == expected.size());
      end else if (line.words[0] == "frame" && line.words.size() == 4 && line.is_number(1) &&
                   line.words[2] == "windows" && line.is_number(3)) begin
        frame = new();
        frame.number = int'(line.value(1));
        frame.count  = int'(line.value(3));
        expected.push_back(frame);
        ok = (frame.number == expected.size());
      end else if (line.words[0] == "window" && line.words.size() == 9 && frame != null && !frame.aborted &&
                   line.words[5] == "beats" && line.words[7] == "crc") begin
        ok = 1'b1;
        foreach (line.words[i]) if (i > 0 && i != 5 && i != 7 && !line.is_number(i)) ok = 1'b0;
        if (ok) begin
          w = new();
          w.frame = frame.number;
          w.x0    = int'(line.value(1));
          w.y0    = int'(line.value(2));
          w.x1    = int'(line.value(3));
          w.y1    = int'(line.value(4));
          w.beats = int'(line.value(6));
          w.crc   = 32'(line.value(8));
          frame.windows.push_back(w);
          ok = (w.beats == ceil_div(w.x1 - w.x0 + 1, LANE_COUNT) * (w.y1 - w.y0 + 1));
        end
      end
      if (!ok) bench_fail($sformatf("%s line %0d not understood: %s", path, number, line.text()));
    end
    $fclose(fd);
    foreach (expected[i]) begin
      if (!expected[i].aborted && expected[i].windows.size() != expected[i].count) begin
        bench_fail($sformatf("%s frame %0d lists %0d windows, not %0d", path, expected[i].number,
                             expected[i].windows.size(), expected[i].count));
      end
    end
  endtask

  // ==========================================================================
  // Testbench-only commands
  // ==========================================================================
  //
  // Lines that start with '@' change how the testbench drives the ports or
  // times its accesses, never what the block must send.
  //
  //   @west none                 fetch engine offers a beat whenever it owes one
  //   @west random P             ... and leaves a bubble in P percent of the cycles
  //   @west periodic N L         ... and leaves a bubble in the first L cycles of every N
  //   @west wait_ready           ... only in a cycle after it saw west_ready high
  //   @request always            west_req_ready is held high
  //   @request random P          west_req_ready is low in P percent of the cycles
  //   @request wait_valid        west_req_ready rises only after west_req_valid
  //   @east always               east_ready is held high
  //   @east random P             east_ready is low in P percent of the cycles
  //   @east periodic N L         east_ready is low in the first L cycles of every N
  //   @east wait_valid           east_ready rises in the cycle after a beat is offered
  //   @east_hold                 east_ready is held low until the next beat is offered
  //   @pmic ON OFF               PMIC answers a rise after ON and a fall after OFF cycles
  //   @irq_enable MASK           IRQ_ENABLE value written and kept from here
  //   @bist_fault stuck M A B V  bit B of word A of SRAM M stores and reads V in the
  //                              next BIST run
  //   @bist_fault coupled M A V B
  //                              in the next BIST run, a write that takes bit B of
  //                              word A of SRAM M from 1 to 0 sets bit B of word V
  //   @nowait                    the next kick does not wait for its frame to end
  //   @measure NAME              figures of the next kick: update (the workload's)
  //                              or any other name for a throughput figure
  //   @abort_in hash|blend       the next kick_reset_core must land in that pass
  //   @early_next                the kick after the next kick_reset_core is written
  //                              before its reset, so it waits in the slot across it
  //   @cmd_during_reset          the next reset_core lasts 300 cycles and the command
  //                              after it is written while the reset is asserted
  //   @sleep_reset               the next reset_core comes during a sleep sequence,
  //                              after pmic_sw_req fell and while pmic_sw_ack is still 1
  //   @nested_resets             the next reset_core stays asserted through the reset_fab
  //                              that follows it, and a CTRL.WAKE arrives during that
  //                              fabric reset
  //   @lost_kicks                before the next reset_fab, one kick is left in the slot
  //                              and one held in its data phase, and the reset drops both
  //   @fab_access during|first   the next reset_fab's access is written during the reset
  //                              or in the first cycle after it (first by default)
  //   @regs                      register, field, response and interrupt checks
  //   @expect_pending            STATUS must show BUSY and CMD_PENDING now
  //   @cover bubble_stall        the run must see a stall reach the west port in a
  //                              bubble of the blend pass
  //   @cover hash_held           ... a hash pass with east_ready low throughout
  //   @cover owed_at_cancel      ... west beats still owed when west_cancel dropped them
  //   @first_request             the next kick's hash request must come at the first
  //                              edge that the wake before it allows
  //
  // kick_reset_core N counts N core cycles from the end of the CTRL.KICK
  // write, and bist_reset_core N from the end of the BIST.START write. The
  // core resets of kick_reset_core and of a plain reset_core are followed by
  // a STATUS read in the first fabric cycle after them, and that of
  // bist_reset_core by the BIST.START held through it. Every fabric reset is
  // followed by an IRQ_ENABLE write.

  task automatic bench_option(scenario_line line);
    string op;
    string mode;
    op   = line.words[0];
    mode = (line.words.size() > 1) ? line.words[1] : "";
    case (op)
      "@west": begin
        if (mode == "random")          u_fetch.set_beats(1, int'(line.value(2)), 0);
        else if (mode == "periodic")   u_fetch.set_beats(2, int'(line.value(2)), int'(line.value(3)));
        else if (mode == "wait_ready") u_fetch.set_beats(3, 0, 0);
        else                           u_fetch.set_beats(0, 0, 0);
      end
      "@request": begin
        if (mode == "random")          u_fetch.set_requests(1, int'(line.value(2)));
        else if (mode == "wait_valid") u_fetch.set_requests(2, 0);
        else                           u_fetch.set_requests(0, 0);
      end
      "@east": begin
        if (mode == "random")          u_east.set_ready(1, int'(line.value(2)), 0);
        else if (mode == "periodic")   u_east.set_ready(2, int'(line.value(2)), int'(line.value(3)));
        else if (mode == "wait_valid") u_east.set_ready(3, 0, 0);
        else                           u_east.set_ready(0, 0, 0);
      end
      "@east_hold":        u_east.hold_until_offer();
      "@pmic":             u_pmic.set_delays(int'(line.value(1)), int'(line.value(2)));
      "@bist_fault":       arm_bist_fault(line);
      "@irq_enable": begin
        irq_enable = 5'(line.value(1));
        write_reg(REG_IRQ_ENABLE, {27'b0, irq_enable});
      end
      "@nowait":           no_wait = 1'b1;
      "@measure":          measure_name = mode;
      "@abort_in":         abort_in = mode;
      "@early_next":       early_next = 1'b1;
      "@cmd_during_reset": cmd_in_reset = 1'b1;
      "@sleep_reset":      sleep_reset = 1'b1;
      "@nested_resets":    nested_resets = 1'b1;
      "@lost_kicks":       lost_kicks = 1'b1;
      "@fab_access":       fab_during = (mode == "during");
      "@regs":             register_checks();
      "@cover":            covers.push_back(mode);
      "@expect_pending":   expect_pending();
      "@first_request":    request_armed = 1'b1;
      default:             bench_fail($sformatf("unknown testbench command %s", op));
    endcase
  endtask

  task automatic execute(int index);
    scenario_line line;
    string        op;
    int           l;
    line = lines[index];
    op   = line.words[0];
    if (core_held && op != "reset_fab" && op.substr(0, 0) != "@") begin
      bench_fail("@nested_resets must be followed by reset_core and then reset_fab");
      give_up();
    end
    if (bist_faults > 0 && op != "bist" && op.substr(0, 0) != "@") begin
      bench_fail("@bist_fault must be followed by bist");
      give_up();
    end
    case (op)
      "panel":  do_panel(int'(line.value(1)), int'(line.value(2)));
      "layer":  do_layer(int'(line.value(1)), line.value(2) != 0, int'(line.value(3)), int'(line.value(4)),
                         int'(line.value(5)), int'(line.value(6)), 32'(line.value(7)));
      "damage": begin
        l = int'(line.value(1));
        if (line.words[2] == "none") begin
          damaged[l] = 1'b0;
        end else begin
          damaged[l]     = 1'b1;
          damage_x0[l]   = int'(line.value(2));
          damage_y0[l]   = int'(line.value(3));
          damage_x1[l]   = int'(line.value(4));
          damage_y1[l]   = int'(line.value(5));
          damage_seed[l] = 32'(line.value(6));
        end
      end
      "kick":            do_kick(line.words.size() == 2);
      "kick_reset_core": do_kick_reset_core(int'(line.value(1)), index);
      "bist_reset_core": do_bist_reset_core(int'(line.value(1)));
      "kick_request_reset": do_command_cut("CTRL.KICK", int'(line.value(1)));
      "bist_write_reset":   do_command_cut("BIST.START", int'(line.value(1)));
      "sleep_write_reset":  do_command_cut("CTRL.SLEEP", int'(line.value(1)));
      "upset": begin
        if (!sram_line_ok(line)) begin
          bench_fail($sformatf("scenario line %0d not understood: %s", line.number, line.text()));
          give_up();
        end
        do_upset(int'(line.value(1)), int'(line.value(2)), int'(line.value(3)), int'(line.value(4)));
      end
      "reset_core":      do_reset_core();
      "reset_fab":       do_reset_fab();
      "bist":            run_bist();
      "sleep":           do_sleep();
      "wake":            do_wake();
      "scan_shift":      do_scan_shift();
      default:           bench_option(line);
    endcase
  endtask

  // ==========================================================================
  // Power-up and run
  // ==========================================================================

  task automatic power_up();
    bit [31:0] status;
    repeat (6) @(posedge clk_core);
    checks_on = 1'b1;
    repeat (12) @(posedge clk_core);
    #(0.41);
    rst_fab_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #(0.23);
    rst_core_n        = 1'b1;
    core_release_time = $realtime;
    bus_enable        = 1'b1;
    repeat (4) @(posedge clk_fab);

    expect_reg(REG_ID, ID_VALUE, "ID after power-up");
    read_reg(REG_STATUS, status);
    if (status[5:4] != 2'd3) bench_fail($sformatf("STATUS %08h just after power-up, POWER 3 expected", status));
    write_reg(REG_IRQ_ENABLE, {27'b0, irq_enable});
    wait_event(EVENT_AWAKE, 6000, "AWAKE after power-up");

    // Nothing was running before power-up, but a random start state may
    // leave an ABORT behind, so the events so far are dropped.
    repeat (20) @(posedge clk_fab);
    poll_events();
    events = 5'b0;
    expect_reg(REG_STATUS, 32'h0, "STATUS when awake after power-up");
    expect_reg(REG_FRAME, 32'h0, "FRAME after power-up");
    expect_reg(REG_BIST, 32'h0, "BIST after power-up");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    u_fetch.set_seed(32'(seed));
    u_east.set_seed(32'(seed));
    $display("test %s seed %0d clk_core %0.3f ns clk_fab %0.3f ns", test_name, seed, core_period_ns, 2.0 * FAB_HALF_NS);

    load_scenario(test_name);
    load_expected(test_name);
    if (error_count > 0) give_up();

    power_up();
    for (int i = 0; i < lines.size(); i++) execute(i);
    if (core_held) bench_fail("@nested_resets must be followed by reset_core and then reset_fab");

    wait_frames("frames at the end of the scenario");
    wait_idle("idle at the end of the scenario");
    if (kicks != expected.size()) bench_fail($sformatf("%0d kicks in the scenario, %0d frames expected", kicks, expected.size()));
    if (u_east.expected.size() > 0) bench_fail($sformatf("%0d expected windows never sent", u_east.expected.size()));
    if (u_fetch.owed() > 0) bench_fail($sformatf("%0d west beats still owed at the end", u_fetch.owed()));
    repeat (200) @(posedge clk_core);
    close_access_span();
    bench_note($sformatf("SRAM accesses: %0d frames and %0d idle spans checked, %0d spans cut by a reset not checked",
                         access_frames, access_idle, access_skipped));
    bench_note($sformatf("west: %0d hash and %0d window beats, %0d bubbles, %0d stalls starting in a bubble, %0d beats dropped by west_cancel",
                         u_fetch.hash_beats, u_fetch.window_beats, u_fetch.bubbles, u_fetch.bubble_stalls, u_fetch.dropped_beats));
    bench_note($sformatf("east: %0d windows, %0d pixel beats, %0d stall cycles, %0d of %0d hash passes with east_ready low",
                         u_east.headers, u_east.pixel_beats, u_east.stall_cycles, u_east.hash_held, u_east.hash_passes));
    foreach (covers[i]) begin
      if ((covers[i] == "bubble_stall" && u_fetch.bubble_stalls == 0) ||
          (covers[i] == "hash_held" && u_east.hash_held == 0) ||
          (covers[i] == "owed_at_cancel" && u_fetch.dropped_beats == 0)) begin
        bench_fail($sformatf("case %s was not reached", covers[i]));
      end
    end
    report_and_finish();
  end

endmodule
