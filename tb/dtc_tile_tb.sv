// ============================================================================
// dtc_tile_tb.sv: self-checking testbench of the tile partition
// ============================================================================

`timescale 1ns / 1ps

module dtc_tile_tb;

  import dtc_tb_pkg::*;

  localparam int BEAT_BITS      = 192;
  localparam int RGB_BITS       = 30;
  localparam int LATENCY        = 12;
  localparam int SIG_SLACK      = 2;   // run edges from the last beat to sig_valid
  localparam int MAX_GROUPS     = 8;
  localparam int RESET_CYCLES   = 8;    // the shortest tile reset allowed
  localparam int FIRST_TAKEN    = 3;    // cycle with rst_n high that takes the first beat
  localparam int ERROR_LIMIT    = 30;
  localparam longint WATCHDOG   = 400_000;

  localparam bit [31:0] POLYNOMIAL = 32'hEDB8_8320;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                 clk_core;
  logic                 rst_n;
  logic                 scan_en;
  logic                 test_mode;
  logic [3:0]           scan_in;
  logic [3:0]           scan_out;
  logic                 west_valid;
  logic [BEAT_BITS-1:0] west_data;
  logic                 ctl_run;
  logic                 ctl_hash;
  logic                 east_valid;
  logic [RGB_BITS-1:0]  east_data;
  logic                 sig_valid;
  logic [2:0]           sig_col;
  logic [BEAT_BITS-1:0] sig_data;

  dtc_tile dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .west_valid (west_valid),
    .west_data  (west_data),
    .ctl_run    (ctl_run),
    .ctl_hash   (ctl_hash),
    .east_valid (east_valid),
    .east_data  (east_data),
    .sig_valid  (sig_valid),
    .sig_col    (sig_col),
    .sig_data   (sig_data)
  );

  // ==========================================================================
  // Reference functions
  // ==========================================================================

  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] value);
    crc ^= {24'h0, value};
    for (int i = 0; i < 8; i++) crc = crc[0] ? ((crc >> 1) ^ POLYNOMIAL) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [RGB_BITS-1:0] blend_beat(bit [BEAT_BITS-1:0] beat);
    bit [31:0] px;
    int        d [3];
    px = beat[31:0];
    for (int c = 0; c < 3; c++) d[c] = widen(px[8*c +: 8]);
    for (int l = 1; l < LAYER_COUNT; l++) begin
      px = beat[32*l +: 32];
      for (int c = 0; c < 3; c++) d[c] = over(d[c], widen(px[8*c +: 8]), px[31:24]);
    end
    return {d[0][9:0], d[1][9:0], d[2][9:0]};
  endfunction

  // Screen-tile rows 1 and 2 repeat row 0 but for one bit of one pixel, at
  // the last position of every screen tile in row 1 and at the first in row
  // 2, on the layers below. Rows 3 and up are unrelated.
  function automatic bit changed_last(int column, int layer);
    return layer == column || (column == 4 && layer == 5);
  endfunction

  function automatic bit changed_first(int column, int layer);
    return layer == column + 1 || (column == 0 && layer == 0);
  endfunction

  function automatic bit [31:0] hash_pixel(bit [31:0] key, int layer, int p, int y);
    int        group;
    int        row;
    int        column;
    int        offset;
    bit [31:0] seed;
    bit [31:0] px;
    group  = y / TILE;
    row    = y % TILE;
    column = p / TILE;
    offset = p % TILE;
    seed   = key ^ (32'h9E37_79B9 * (layer + 1));
    if (group > 2) seed ^= 32'h5BD1_E995 * group;
    px = content_hash(seed, p, row);
    if (group == 1 && row == TILE - 1 && offset == TILE - 1 && changed_last(column, layer))
      px ^= 32'h1 << ((7 * column + 3 * layer) % 32);
    if (group == 2 && row == 0 && offset == 0 && changed_first(column, layer))
      px ^= 32'h1 << ((5 * column + 11 * layer + 1) % 32);
    return px;
  endfunction

  // zlib's crc32 of the screen tile's bytes R, G, B, A in raster order
  function automatic bit [31:0] tile_signature(bit [31:0] key, int layer, int column, int group);
    bit [31:0] crc;
    bit [31:0] px;
    int        count;
    crc   = 32'hFFFF_FFFF;
    count = 0;
    while (count < TILE * TILE) begin
      px = hash_pixel(key, layer, TILE * column + count % TILE, TILE * group + count / TILE);
      for (int b = 0; b < 4; b++) crc = crc_byte(crc, px[8*b +: 8]);
      count++;
    end
    return ~crc;
  endfunction

  function automatic bit [BEAT_BITS-1:0] random_beat();
    bit [BEAT_BITS-1:0] beat;
    for (int l = 0; l < LAYER_COUNT; l++) beat[32*l +: 32] = $urandom;
    return beat;
  endfunction

  // Premultiplied, invalid, opaque, clear and saturating pixels
  function automatic bit [BEAT_BITS-1:0] blend_data();
    bit [BEAT_BITS-1:0] beat;
    bit [31:0]          px;
    bit [7:0]           alpha;
    for (int l = 0; l < LAYER_COUNT; l++) begin
      px = $urandom;
      case ($urandom_range(0, 9))
        0:       px[31:24] = 8'h00;
        1:       px[31:24] = 8'hFF;
        2:       px = 32'hFFFF_FFFF;
        3:       px = 32'h0000_0000;
        4:       px = {8'h00, 24'hFF_FFFF};
        5, 6: begin
          alpha = px[31:24];
          for (int c = 0; c < 3; c++) px[8*c +: 8] = 8'($urandom_range(0, int'(alpha)));
        end
        default: ;
      endcase
      beat[32*l +: 32] = px;
    end
    return beat;
  endfunction

  // ==========================================================================
  // Clock
  // ==========================================================================

  real period_ns;

  initial begin
    clk_core  = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // ==========================================================================
  // Reference pipeline
  // ==========================================================================

  // The tile registers rst_n, ctl_run and ctl_hash. Its west input register
  // is stage 0 and its east output register stage LATENCY. The blend stages
  // advance on a registered run in the blend pass and hold in the hash pass,
  // where the east port is idle.
  typedef struct {
    longint             taken_edge;
    int                 run_edges;
    int                 group;
    int                 column;
    bit [BEAT_BITS-1:0] signatures;
  } expected_sig_t;

  bit                   model_reset;
  bit                   model_run;
  bit                   model_hash;
  bit                   stage_valid [LATENCY+1];
  bit [BEAT_BITS-1:0]   stage_data  [LATENCY+1];
  longint               edge_count;
  longint               blend_edges;
  bit                   tile_cleared;
  bit                   checking;
  expected_sig_t        pending[$];
  bit [2:0]             held_col;
  bit [BEAT_BITS-1:0]   held_data;
  bit                   sig_valid_before;
  longint               strobes;
  longint               east_beats;
  longint               reset_checks;
  longint               release_edge;

  initial begin
    model_reset      = 1'b0;
    model_run        = 1'b0;
    model_hash       = 1'b0;
    edge_count       = 0;
    blend_edges      = 0;
    tile_cleared     = 1'b0;
    checking         = 1'b0;
    held_col         = '0;
    held_data        = '0;
    sig_valid_before = 1'b0;
    strobes          = 0;
    east_beats       = 0;
    reset_checks     = 0;
    release_edge     = 0;
    for (int i = 0; i <= LATENCY; i++) begin
      stage_valid[i] = 1'b0;
      stage_data[i]  = '0;
    end
  end

  always @(posedge clk_core) begin
    edge_count++;
    if (edge_count > WATCHDOG) begin
      bench_fail($sformatf("watchdog after %0d edges", edge_count));
      $finish;
    end

    tile_cleared = model_reset;
    if (model_reset) begin
      for (int i = 0; i <= LATENCY; i++) begin
        stage_valid[i] = 1'b0;
        stage_data[i]  = '0;
      end
      pending.delete();
      held_col    = '0;
      held_data   = '0;
      blend_edges = 0;
      checking    = 1'b1;
    end else begin
      if (model_run && !model_hash) begin
        blend_edges++;
        for (int i = LATENCY; i > 0; i--) begin
          stage_valid[i] = stage_valid[i-1];
          stage_data[i]  = stage_data[i-1];
        end
      end
      if (model_hash) stage_valid[LATENCY] = 1'b0;
      if (model_run) begin
        stage_valid[0] = west_valid;
        stage_data[0]  = west_data;
        foreach (pending[i]) if (pending[i].taken_edge < edge_count) pending[i].run_edges++;
      end
    end

    model_run   = model_reset ? 1'b0 : ctl_run;
    model_hash  = model_reset ? 1'b0 : ctl_hash;
    model_reset = !rst_n;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int                 observed_valid [MAX_GROUPS][5];
  bit [BEAT_BITS-1:0] observed       [MAX_GROUPS][5];

  function automatic void fail(string message);
    bench_fail(message);
    if (error_count >= ERROR_LIMIT) begin
      $fatal(1, "BENCH FAIL: stopped after %0d errors", error_count);
    end
  endfunction

  function automatic void check_outputs();
    bit [RGB_BITS-1:0] expected_rgb;
    expected_sig_t     entry;
    string             pass;

    if (!checking) return;
    pass = model_hash ? "hash pass" : "blend pass";

    // Ports after an edge of the tile reset
    if (tile_cleared) begin
      if (east_valid !== 1'b0 || sig_valid !== 1'b0)
        fail($sformatf("in reset: east_valid %b and sig_valid %b, expected 0", east_valid, sig_valid));
      if (east_data !== '0 || sig_col !== '0 || sig_data !== '0)
        fail($sformatf("in reset: east_data %08h, sig_col %0d or sig_data not cleared", east_data, sig_col));
      reset_checks++;
    end

    // East lane. The data is checked in every cycle, valid or not, because
    // every stage loads its data on each run edge and is cleared by reset.
    expected_rgb = blend_beat(stage_data[LATENCY]);
    if (east_valid !== stage_valid[LATENCY])
      fail($sformatf("%s: east_valid %b, expected %b", pass, east_valid, stage_valid[LATENCY]));
    if (east_data !== expected_rgb)
      fail($sformatf("%s: east_data %08h, expected %08h (valid %b) for%s", pass, east_data,
                     expected_rgb, stage_valid[LATENCY], describe_beat(stage_data[LATENCY])));
    if (east_valid === 1'b1) east_beats++;
    if (scoring) score_east();

    // Signatures
    if (sig_valid === 1'b1) begin
      if (sig_valid_before) fail("sig_valid high for two cycles in a row");
      if (pending.size() == 0) begin
        fail($sformatf("sig_valid with no finished screen tile (sig_col %0d)", sig_col));
      end else begin
        entry = pending.pop_front();
        if (entry.run_edges == 0)
          fail($sformatf("sig_valid for column %0d before its last beat was taken", entry.column));
        if (sig_col !== 3'(entry.column))
          fail($sformatf("sig_col %0d, expected %0d", sig_col, entry.column));
        for (int l = 0; l < LAYER_COUNT; l++) begin
          if (sig_data[32*l +: 32] !== entry.signatures[32*l +: 32])
            fail($sformatf("signature of layer %0d, column %0d, screen-tile row %0d: %08h, expected %08h",
                           l, entry.column, entry.group, sig_data[32*l +: 32],
                           entry.signatures[32*l +: 32]));
        end
        if (entry.group < MAX_GROUPS) begin
          observed[entry.group][entry.column]       = sig_data;
          observed_valid[entry.group][entry.column] = 1;
        end
        strobes++;
      end
      held_col  = sig_col;
      held_data = sig_data;
    end else begin
      if (sig_valid !== 1'b0) fail("sig_valid is not 0 or 1");
      if (sig_col !== held_col || sig_data !== held_data)
        fail($sformatf("sig_col or sig_data changed without sig_valid (sig_col %0d, held %0d)",
                       sig_col, held_col));
      if (pending.size() != 0 && pending[0].run_edges >= SIG_SLACK) begin
        fail($sformatf("no sig_valid for column %0d, screen-tile row %0d, %0d run edges after its last beat",
                       pending[0].column, pending[0].group, pending[0].run_edges));
        void'(pending.pop_front());
      end
    end
    sig_valid_before = (sig_valid === 1'b1);
  endfunction

  function automatic string describe_beat(bit [BEAT_BITS-1:0] beat);
    string text;
    text = "";
    for (int l = 0; l < LAYER_COUNT; l++) text = {text, $sformatf(" L%0d=%08h", l, beat[32*l +: 32])};
    return text;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Outputs are checked at the falling edge, before the stimulus moves on
  event checked;

  always @(negedge clk_core) begin
    check_outputs();
    ->checked;
  end

  task automatic next_cycle();
    @(checked);
  endtask

  task automatic idle_inputs();
    west_valid = 1'($urandom);
    west_data  = random_beat();
  endtask

  task automatic apply_reset(int cycles, bit hash);
    for (int i = 0; i < cycles; i++) begin
      next_cycle();
      rst_n    = 1'b0;
      ctl_run  = 1'($urandom);
      ctl_hash = hash;
      idle_inputs();
    end
    next_cycle();
    rst_n = 1'b1;
  endtask

  // The lane keeps offering beats through the reset. The task returns in the
  // first cycle with rst_n high, before that cycle's inputs are driven.
  task automatic reset_in_traffic(bit hash, bit run);
    for (int i = 0; i < RESET_CYCLES; i++) begin
      next_cycle();
      rst_n      = 1'b0;
      ctl_run    = run;
      ctl_hash   = hash;
      west_valid = 1'b1;
      west_data  = hash ? random_beat() : blend_data();
    end
    next_cycle();
    rst_n        = 1'b1;
    release_edge = edge_count + 1;
  endtask

  // Both rst_n and run are registered, so ctl_run in the first cycle with
  // rst_n high is lost and the first beat is taken in cycle FIRST_TAKEN.
  function automatic void check_first_taken(string pass, longint taken_edge);
    int cycle;
    cycle = int'(taken_edge - release_edge) + 1;
    if (cycle != FIRST_TAKEN)
      fail($sformatf("%s: first beat after the reset taken in cycle %0d with rst_n high, expected %0d",
                     pass, cycle, FIRST_TAKEN));
    else
      bench_note($sformatf("%s: beat offered from the first cycle with rst_n high, taken in cycle %0d",
                           pass, cycle));
  endfunction

  // Beats that are offered while the registered run is 0 are not taken, so
  // random values are driven then. A reset at beat reset_at restarts the
  // strip from position 0. With offer_at_release the reset comes in traffic,
  // and the beat at position 0 is offered with ctl_run high from the first
  // cycle with rst_n high until the tile takes it.
  task automatic run_hash(int groups, int beats, int bubble_percent, int stall_percent,
                          int reset_at = -1, bit offer_at_release = 1'b0);
    bit [31:0]          key;
    bit [BEAT_BITS-1:0] beat;
    expected_sig_t      entry;
    int                 k;
    int                 p;
    int                 y;
    bit                 reset_done;
    bit                 released;
    bit                 holding;

    key        = $urandom;
    k          = 0;
    reset_done = 1'b0;
    released   = 1'b0;
    holding    = 1'b0;
    foreach (observed_valid[g, c]) observed_valid[g][c] = 0;
    if (beats < 0) beats = groups * TILE * STRIP;

    // A valid blend beat left in the west input register would be counted
    // as the first hash beat, so a bubble is taken first.
    while (stage_valid[0]) begin
      next_cycle();
      ctl_hash   = 1'b0;
      ctl_run    = 1'b1;
      west_valid = 1'b0;
      west_data  = random_beat();
    end

    while (k < beats) begin
      if (k == reset_at && !reset_done) begin
        if (offer_at_release) reset_in_traffic(1'b1, 1'b1);
        else apply_reset(RESET_CYCLES, 1'b1);
        reset_done = 1'b1;
        released   = offer_at_release;
        holding    = offer_at_release;
        k          = 0;
        beats      = groups * TILE * STRIP;
        foreach (observed_valid[g, c]) observed_valid[g][c] = 0;
      end
      if (released) released = 1'b0;
      else next_cycle();
      p = k % STRIP;
      y = k / STRIP;
      if (holding) for (int l = 0; l < LAYER_COUNT; l++) beat[32*l +: 32] = hash_pixel(key, l, p, y);
      ctl_hash = 1'b1;
      ctl_run  = holding || ($urandom_range(0, 99) >= stall_percent);
      if (!model_run && holding) begin
        west_valid = 1'b1;
        west_data  = beat;
      end else if (!model_run) begin
        idle_inputs();
      end else if (!model_hash) begin
        west_valid = 1'b0;
        west_data  = random_beat();
      end else if (!holding && $urandom_range(0, 99) < bubble_percent) begin
        west_valid = 1'b0;
        west_data  = random_beat();
      end else begin
        if (holding) check_first_taken("hash", edge_count + 1);
        else for (int l = 0; l < LAYER_COUNT; l++) beat[32*l +: 32] = hash_pixel(key, l, p, y);
        holding    = 1'b0;
        west_valid = 1'b1;
        west_data  = beat;
        if (p % TILE == TILE - 1 && y % TILE == TILE - 1) begin
          entry.taken_edge = edge_count + 1;
          entry.run_edges  = 0;
          entry.group      = y / TILE;
          entry.column     = p / TILE;
          for (int l = 0; l < LAYER_COUNT; l++)
            entry.signatures[32*l +: 32] = tile_signature(key, l, entry.column, entry.group);
          pending.push_back(entry);
        end
        k++;
      end
    end

    // Drain with the last beat taken as a bubble
    for (int i = 0; i < 6; i++) begin
      next_cycle();
      ctl_hash   = 1'b1;
      ctl_run    = 1'b1;
      west_valid = 1'b0;
      west_data  = random_beat();
    end
    if (pending.size() != 0) fail($sformatf("%0d signatures never presented", pending.size()));

    if (groups >= 3 && beats == groups * TILE * STRIP) check_one_pixel_changes();
  endtask

  // Signatures as the tile gave them: a screen tile that differs from its
  // copy in one pixel has a different signature on exactly the changed layers.
  task automatic check_one_pixel_changes();
    bit        same;
    bit        changed;
    for (int g = 1; g <= 2; g++) begin
      for (int c = 0; c < 5; c++) begin
        if (!observed_valid[0][c] || !observed_valid[g][c]) begin
          fail($sformatf("no signature seen for column %0d, screen-tile row %0d or 0", c, g));
          continue;
        end
        for (int l = 0; l < LAYER_COUNT; l++) begin
          same    = observed[g][c][32*l +: 32] == observed[0][c][32*l +: 32];
          changed = (g == 1) ? changed_last(c, l) : changed_first(c, l);
          if (same == changed)
            fail($sformatf("column %0d layer %0d: a one-pixel change at the %s position %s the signature",
                           c, l, (g == 1) ? "last" : "first", changed ? "left" : "changed"));
        end
      end
    end
  endtask

  task automatic run_blend(int cycles, int valid_percent, int stall_percent, int reset_at = -1);
    for (int i = 0; i < cycles; i++) begin
      if (i == reset_at) apply_reset(RESET_CYCLES, 1'b0);
      next_cycle();
      ctl_hash   = 1'b0;
      ctl_run    = ($urandom_range(0, 99) >= stall_percent);
      west_valid = ($urandom_range(0, 99) < valid_percent);
      west_data  = blend_data();
    end
  endtask

  // Valid beats fill the lane from the first cycle with rst_n high. The first
  // east beat must be the blend of the beat of cycle FIRST_TAKEN, LATENCY
  // edges after it was taken. With run at 0 in the reset only the reset
  // opens the clock gates.
  task automatic reset_in_blend(bit run);
    bit [BEAT_BITS-1:0] offered [FIRST_TAKEN];
    longint             offered_edge [FIRST_TAKEN];
    longint             seen_edge;
    bit [RGB_BITS-1:0]  seen_rgb;
    int                 taken;

    reset_in_traffic(1'b0, run);
    seen_edge = -1;
    for (int i = 0; i < FIRST_TAKEN + LATENCY + 4; i++) begin
      if (i > 0) next_cycle();
      if (seen_edge < 0 && east_valid === 1'b1) begin
        seen_edge = edge_count;
        seen_rgb  = east_data;
      end
      ctl_hash   = 1'b0;
      ctl_run    = 1'b1;
      west_valid = 1'b1;
      west_data  = blend_data();
      if (i < FIRST_TAKEN) begin
        offered[i]      = west_data;
        offered_edge[i] = edge_count + 1;
      end
    end

    taken = -1;
    for (int i = 0; i < FIRST_TAKEN; i++) if (seen_edge == offered_edge[i] + LATENCY) taken = i;
    if (taken < 0) begin
      fail($sformatf("blend: no east beat %0d edges after a beat of the first %0d cycles with rst_n high",
                     LATENCY, FIRST_TAKEN));
    end else begin
      check_first_taken("blend", offered_edge[taken]);
      if (seen_rgb !== blend_beat(offered[taken]))
        fail($sformatf("blend: first east beat after the reset is %08h, the blend gives %08h",
                       seen_rgb, blend_beat(offered[taken])));
    end
  endtask

  // The next blend edge loads bank (blend_edges mod 2), as the edges
  // alternate from 0 at reset. The lane is left stalled with the requested
  // bank next and no valid beat in the west input register, so that a hash
  // pass can start on either bank.
  task automatic align_bank(bit bank);
    for (int i = 0; i < 2; i++) begin
      next_cycle();
      ctl_hash = 1'b0;
      ctl_run  = 1'b0;
      idle_inputs();
    end
    while (stage_valid[0] || blend_edges[0] != bank) begin
      next_cycle();
      ctl_run    = 1'b1;
      west_valid = 1'b0;
      west_data  = blend_data();
      next_cycle();
      ctl_run    = 1'b0;
      west_valid = 1'b0;
      west_data  = blend_data();
      next_cycle();
      idle_inputs();
    end
  endtask

  // Valid beats in the pipeline, a bubble in the west input register, and
  // the registered run at 0
  task automatic freeze_blend();
    bit frozen;
    for (int i = 0; i < LATENCY + 4; i++) begin
      next_cycle();
      ctl_hash   = 1'b0;
      ctl_run    = 1'b1;
      west_valid = 1'b1;
      west_data  = blend_data();
    end
    next_cycle();
    ctl_run    = 1'b0;
    west_valid = 1'b0;
    west_data  = blend_data();
    for (int i = 0; i < 4; i++) begin
      next_cycle();
      idle_inputs();
    end
    frozen = 1'b1;
    for (int i = 1; i <= LATENCY; i++) frozen &= stage_valid[i];
    if (!frozen || stage_valid[0]) fail("freeze did not leave valid beats behind a bubble");
  endtask

  task automatic measure_latency();
    longint taken;
    int     latency;
    for (int i = 0; i < LATENCY + 4; i++) begin
      next_cycle();
      ctl_hash   = 1'b0;
      ctl_run    = 1'b1;
      west_valid = 1'b0;
      west_data  = blend_data();
    end
    next_cycle();
    west_valid = 1'b1;
    west_data  = blend_data();
    taken      = edge_count + 1;
    latency    = -1;
    for (int i = 0; i < 3 * LATENCY; i++) begin
      next_cycle();
      west_valid = 1'b0;
      west_data  = blend_data();
      if (east_valid === 1'b1) begin
        latency = int'(edge_count - taken);
        break;
      end
    end
    if (latency != LATENCY)
      fail($sformatf("west input register to east output took %0d edges, expected %0d", latency, LATENCY));
    else
      bench_note($sformatf("west input register to east output: %0d edges", latency));
  endtask

  // ==========================================================================
  // Workload
  // ==========================================================================

  // Lane 0 of the top testbench's measured workload frame: a 2,560 x 64
  // window in which every pixel of all six layers changes, one beat a cycle.
  localparam int        WORKLOAD_WIDTH = 2560;
  localparam int        WORKLOAD_ROWS  = 64;
  localparam bit [31:0] WORKLOAD_SEED  = 32'h1000_0000;

  typedef struct {
    longint            taken_edge;
    bit [RGB_BITS-1:0] rgb;
  } expected_beat_t;

  bit             scoring;
  expected_beat_t scoreboard[$];
  longint         scored_beats;
  longint         first_beat_edge;
  longint         last_beat_edge;
  realtime        first_beat_time;
  realtime        last_beat_time;
  int             min_latency;
  int             max_latency;

  initial begin
    scoring      = 1'b0;
    scored_beats = 0;
  end

  function automatic bit [BEAT_BITS-1:0] workload_beat(int x, int y);
    bit [BEAT_BITS-1:0] beat;
    bit [31:0]          seed;
    for (int l = 0; l < LAYER_COUNT; l++) begin
      seed             = WORKLOAD_SEED | (32'h11 * (l + 1));
      beat[32*l +: 32] = content_hash(seed, x, y);
    end
    return beat;
  endfunction

  // Every east beat of the window in order, each the blend of its own west
  // beat and LATENCY edges after it was taken
  function automatic void score_east();
    expected_beat_t entry;
    int             latency;
    if (east_valid !== 1'b1) return;
    if (scoreboard.size() == 0) begin
      fail($sformatf("workload: east beat %0d with no west beat taken for it", scored_beats));
      return;
    end
    entry   = scoreboard.pop_front();
    latency = int'(edge_count - entry.taken_edge);
    if (east_data !== entry.rgb)
      fail($sformatf("workload: east beat %0d is %08h, the blend gives %08h", scored_beats, east_data, entry.rgb));
    if (scored_beats == 0) begin
      first_beat_edge = edge_count;
      first_beat_time = $realtime;
      min_latency     = latency;
      max_latency     = latency;
    end
    if (latency < min_latency) min_latency = latency;
    if (latency > max_latency) max_latency = latency;
    last_beat_edge = edge_count;
    last_beat_time = $realtime;
    scored_beats++;
  endfunction

  task automatic run_workload();
    expected_beat_t entry;
    longint         beats;
    longint         span;
    real            per_beat;
    int             x;
    int             y;

    // Prime the registered run with an empty pipeline
    for (int i = 0; i < LATENCY + 4; i++) begin
      next_cycle();
      ctl_hash   = 1'b0;
      ctl_run    = 1'b1;
      west_valid = 1'b0;
      west_data  = blend_data();
    end
    scoreboard.delete();
    scored_beats = 0;
    scoring      = 1'b1;

    beats = 0;
    for (y = 0; y < WORKLOAD_ROWS; y++) begin
      for (x = 0; x < WORKLOAD_WIDTH; x += LANE_COUNT) begin
        next_cycle();
        if (!model_run) fail("workload: the registered run fell at full rate");
        west_valid       = 1'b1;
        west_data        = workload_beat(x, y);
        entry.taken_edge = edge_count + 1;
        entry.rgb        = blend_beat(west_data);
        scoreboard.push_back(entry);
        beats++;
      end
    end

    for (int i = 0; i < LATENCY + 4; i++) begin
      next_cycle();
      west_valid = 1'b0;
      west_data  = blend_data();
    end
    scoring = 1'b0;

    // One east beat a cycle from the first to the last
    span = last_beat_edge - first_beat_edge + 1;
    if (scoreboard.size() != 0) fail($sformatf("workload: %0d west beats never left east", scoreboard.size()));
    if (scored_beats != beats) fail($sformatf("workload: %0d east beats for %0d west beats", scored_beats, beats));
    if (scored_beats == 0) return;
    if (min_latency != LATENCY || max_latency != LATENCY)
      fail($sformatf("workload: latency %0d to %0d edges, expected %0d", min_latency, max_latency, LATENCY));
    if (span != scored_beats)
      fail($sformatf("workload: %0d east beats over %0d edges", scored_beats, span));

    per_beat = real'(span) / real'(scored_beats);
    $display("FIGURE blend_start_ns %0.3f", first_beat_time);
    $display("FIGURE blend_end_ns %0.3f", last_beat_time);
    $display("FIGURE blend_cycles_per_beat %0.4f", per_beat);
    $display("FIGURE blend_beats %0d", scored_beats);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic self_test();
    bit [31:0] crc;
    string     text;
    text = "123456789";
    crc  = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) crc = crc_byte(crc, text.getc(i));
    if (~crc != 32'hCBF4_3926) fail($sformatf("reference CRC-32 of 123456789 is %08h", ~crc));

    // Blend reference: widening, a clear top, half black, saturation and a
    // stack of five equal layers
    check_reference_blend({160'h0, 32'hFF20_4080}, {10'd514, 10'd257, 10'd128});
    check_reference_blend({128'h0, 32'h8000_0000, 32'hFFFF_FFFF}, {10'd509, 10'd509, 10'd509});
    check_reference_blend({128'h0, 32'h00FF_FFFF, 32'hFFFF_FFFF}, {10'd1023, 10'd1023, 10'd1023});
    check_reference_blend({{5{32'h4010_2030}}, 32'hFF00_0000}, {10'd585, 10'd390, 10'd195});
  endtask

  function automatic void check_reference_blend(bit [BEAT_BITS-1:0] beat, bit [RGB_BITS-1:0] expected);
    if (blend_beat(beat) != expected)
      fail($sformatf("reference blend of%s is %08h, expected %08h", describe_beat(beat), blend_beat(beat), expected));
  endfunction

  task automatic test_hash();
    run_hash(4, -1, 20, 10);
  endtask

  task automatic test_blend();
    measure_latency();
    run_blend(4000, 70, 0);
    run_blend(8000, 60, 30);
    run_blend(4000, 90, 50, 2000);
    run_blend(2000, 100, 0);
  endtask

  // The hash passes start on both banks, and the banks must hold through
  // them.
  task automatic test_passes();
    run_blend(1500, 70, 20);
    freeze_blend();
    align_bank(1'b1);
    run_hash(1, 10 * STRIP + 17, 20, 10);
    run_blend(1500, 70, 20);
    freeze_blend();
    align_bank(1'b0);
    run_hash(1, -1, 10, 10);
    run_blend(1000, 70, 20, 500);
    run_hash(1, -1, 10, 10, 9000);
    freeze_blend();
    apply_reset(RESET_CYCLES, 1'b0);
    run_blend(500, 70, 20);
  endtask

  // The tile reset alone, in blend and hash traffic, a beat offered in the
  // first cycle after each, and a reset while a stall holds the pipeline
  task automatic test_resets();
    run_blend(800, 80, 20);
    reset_in_blend(1'b1);
    run_blend(800, 80, 20);
    freeze_blend();
    run_hash(1, -1, 10, 10, 4 * STRIP + 100, 1'b1);
    run_blend(600, 80, 20);
    freeze_blend();
    reset_in_blend(1'b0);
    run_blend(400, 80, 20);
    if (reset_checks < 4 * RESET_CYCLES)
      fail($sformatf("only %0d cycles of the ports checked in reset", reset_checks));
  endtask

  task automatic test_workload();
    measure_latency();
    run_workload();
  endtask

  initial begin
    string test;
    int    seed;

    rst_n      = 1'b0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = '0;
    ctl_run    = 1'b0;
    ctl_hash   = 1'b0;
    west_valid = 1'b0;
    west_data  = '0;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("test=%s", test)) test = "hash";

    self_test();
    apply_reset(RESET_CYCLES, 1'b0);

    case (test)
      "hash":     test_hash();
      "blend":    test_blend();
      "passes":   test_passes();
      "resets":   test_resets();
      "workload": test_workload();
      default:    fail($sformatf("unknown test %s", test));
    endcase

    for (int i = 0; i < 4; i++) next_cycle();
    bench_note($sformatf("%0d edges, %0d signature strobes, %0d east beats, %0d cycles checked in reset",
                         edge_count, strobes, east_beats, reset_checks));
    $display("FIGURE cycles %0d", edge_count);
    if (error_count == 0) $display("BENCH PASS");
    else $fatal(1, "BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
