// ============================================================================
// dtc_tile_ctrl.sv: tile reset, pass registers and clock gates
// ============================================================================

module dtc_tile_ctrl
  import dtc_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              ctl_run,
  input  logic              ctl_hash,
  input  logic              hash_beat,
  input  logic              last_beat,
  output logic              reset,
  output logic              run,
  output logic              hash,
  output logic              blend_bank,
  output logic              clk_west,
  output logic [LAYERS-1:0] clk_crc,
  output logic              clk_sig,
  output logic              clk_blend,
  output logic [1:0]        clk_bank
);

  // ==========================================================================
  // Reset and pass registers
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    reset <= ~rst_n;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      run  <= 1'b0;
      hash <= 1'b0;
    end else begin
      run  <= ctl_run;
      hash <= ctl_hash;
    end
  end

  // ==========================================================================
  // Delay-line bank
  // ==========================================================================

  // The bank that the next blend edge loads. It alternates on every blend
  // edge, so each bank of the blend delay lines runs at half the rate.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      blend_bank <= 1'b0;
    end else if (run && !hash) begin
      blend_bank <= ~blend_bank;
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Every gate is held open while the tile is in reset, so that the
  // synchronous reset reaches every register behind it.
  logic       west_enable;
  logic       crc_enable;
  logic       sig_enable;
  logic       blend_enable;
  logic [1:0] bank_enable;

  assign west_enable    = run | reset;
  assign crc_enable     = hash_beat | reset;
  assign sig_enable     = last_beat | reset;
  assign blend_enable   = (run & ~hash) | reset;
  assign bank_enable[0] = (run & ~hash & ~blend_bank) | reset;
  assign bank_enable[1] = (run & ~hash & blend_bank) | reset;

  dtc_icg u_west_gate (
    .clk         (clk_core),
    .enable      (west_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_west)
  );

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_crc_gate
    dtc_icg u_crc_gate (
      .clk         (clk_core),
      .enable      (crc_enable),
      .test_enable (test_mode),
      .gated_clk   (clk_crc[layer])
    );
  end

  dtc_icg u_sig_gate (
    .clk         (clk_core),
    .enable      (sig_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_sig)
  );

  dtc_icg u_blend_gate (
    .clk         (clk_core),
    .enable      (blend_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_blend)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_gate
    dtc_icg u_bank_gate (
      .clk         (clk_core),
      .enable      (bank_enable[bank]),
      .test_enable (test_mode),
      .gated_clk   (clk_bank[bank])
    );
  end

endmodule
