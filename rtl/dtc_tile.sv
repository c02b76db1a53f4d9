// ============================================================================
// dtc_tile.sv: one 320-pixel strip, hash and blend
// ============================================================================

module dtc_tile
  import dtc_pkg::*;
(
  // Clock, reset and test
  input  logic                      clk_core,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [TILE_CHAINS-1:0]    scan_in,
  output logic [TILE_CHAINS-1:0]    scan_out,

  // West lane
  input  logic                      west_valid,
  input  logic [LANE_BITS-1:0]      west_data,

  // Pass control from the top
  input  logic                      ctl_run,
  input  logic                      ctl_hash,

  // East lane
  output logic                      east_valid,
  output logic [RGB_BITS-1:0]       east_data,

  // Signatures of the finished screen tile
  output logic                      sig_valid,
  output logic [2:0]                sig_col,
  output logic [LANE_BITS-1:0]      sig_data
);

  logic                 reset;
  logic                 run;
  logic                 hash;
  logic                 blend_bank;
  logic                 clk_west;
  logic [LAYERS-1:0]    clk_crc;
  logic                 clk_sig;
  logic                 clk_blend;
  logic [1:0]           clk_bank;

  logic                 beat_valid;
  logic [LANE_BITS-1:0] beat_data;
  logic                 hash_beat;
  logic                 last_beat;
  logic                 first;
  logic [2:0]           column;

  logic [LANE_BITS-1:0] signatures;
  logic                 blend_valid;
  logic [RGB_BITS-1:0]  blend_rgb;

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = '0;

  // ==========================================================================
  // Control and clock gates
  // ==========================================================================

  dtc_tile_ctrl u_ctrl (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .ctl_run    (ctl_run),
    .ctl_hash   (ctl_hash),
    .hash_beat  (hash_beat),
    .last_beat  (last_beat),
    .reset      (reset),
    .run        (run),
    .hash       (hash),
    .blend_bank (blend_bank),
    .clk_west   (clk_west),
    .clk_crc    (clk_crc),
    .clk_sig    (clk_sig),
    .clk_blend  (clk_blend),
    .clk_bank   (clk_bank)
  );

  // ==========================================================================
  // West input
  // ==========================================================================

  dtc_tile_ingress u_ingress (
    .clk_core   (clk_core),
    .clk_west   (clk_west),
    .reset      (reset),
    .run        (run),
    .hash       (hash),
    .west_valid (west_valid),
    .west_data  (west_data),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .hash_beat  (hash_beat),
    .last_beat  (last_beat),
    .first      (first),
    .column     (column)
  );

  // ==========================================================================
  // Hash pass
  // ==========================================================================

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_crc
    dtc_crc32 u_crc (
      .clk_crc   (clk_crc[layer]),
      .reset     (reset),
      .enable    (hash_beat),
      .pixel     (beat_data[layer*PIXEL_BITS +: PIXEL_BITS]),
      .column    (column),
      .first     (first),
      .signature (signatures[layer*SIG_BITS +: SIG_BITS])
    );
  end

  // ==========================================================================
  // Blend pass
  // ==========================================================================

  dtc_blend u_blend (
    .clk_blend   (clk_blend),
    .clk_bank    (clk_bank),
    .reset       (reset),
    .blend_bank  (blend_bank),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .blend_valid (blend_valid),
    .blend_rgb   (blend_rgb)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  dtc_tile_egress u_egress (
    .clk_core    (clk_core),
    .clk_blend   (clk_blend),
    .clk_sig     (clk_sig),
    .reset       (reset),
    .run         (run),
    .hash        (hash),
    .blend_valid (blend_valid),
    .blend_rgb   (blend_rgb),
    .last_beat   (last_beat),
    .column      (column),
    .signatures  (signatures),
    .east_valid  (east_valid),
    .east_data   (east_data),
    .sig_valid   (sig_valid),
    .sig_col     (sig_col),
    .sig_data    (sig_data)
  );

endmodule
