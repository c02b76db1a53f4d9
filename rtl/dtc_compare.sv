// ============================================================================
// dtc_compare.sv: signature compare and SRAM read-modify-write
// ============================================================================

module dtc_compare
  import dtc_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // Frame control
  input  logic                             frame_start,
  input  logic                             hash_active,
  input  logic                             full_refresh,
  input  logic [TX_BITS-1:0]               panel_nx,
  input  logic [TY_BITS-1:0]               panel_ny,
  input  logic [DESCS_BITS-1:0]            desc_new,
  input  logic [DESCS_BITS-1:0]            desc_old,

  // Signatures from the tiles, held for at least 64 cycles
  input  logic [LANES-1:0]                 sig_valid,
  input  logic [LANES*3-1:0]               sig_col,
  input  logic [WEST_BITS-1:0]             sig_data,
  output logic                             compare_done,

  // SRAM port
  output logic [LAYERS-1:0]                sram_enable,
  output logic [LAYERS-1:0]                sram_write,
  output logic [SRAM_ADDR_BITS-1:0]        sram_address,
  output logic [LAYERS*SRAM_BITS-1:0]      sram_write_data,
  input  logic [LAYERS*SRAM_BITS-1:0]      sram_read_data
);

  localparam int LANE_INDEX_BITS = $clog2(LANES);
  localparam int LAST_COLUMN     = STRIP_COLUMNS - 1;

  // ==========================================================================
  // Descriptor coverage
  // ==========================================================================

  // A layer covers screen tile (tx, ty) when it is enabled, not empty, and
  // reaches from column x0 / 64 to (x0 + w - 1) / 64 and likewise in y. The
  // descriptors hold through the frame, so the last columns and rows are
  // registered to keep the adders out of the compare path.
  typedef struct packed {
    logic             present;
    logic [TX_BITS:0] x_last;
    logic [TY_BITS:0] y_last;
  } extent_t;

  function automatic extent_t extent_of(input logic [DESC_BITS-1:0] desc);
    extent_t extent;
    extent.present = desc[DESC_ENABLE] && (desc[DESC_W +: COORD_BITS] != '0) && (desc[DESC_H +: COORD_BITS] != '0);
    extent.x_last  = (TX_BITS+1)'(({1'b0, desc[DESC_X0 +: COORD_BITS]} + {1'b0, desc[DESC_W +: COORD_BITS]} - 1'b1) >> 6);
    extent.y_last  = (TY_BITS+1)'(({1'b0, desc[DESC_Y0 +: COORD_BITS]} + {1'b0, desc[DESC_H +: COORD_BITS]} - 1'b1) >> 6);
    return extent;
  endfunction

  function automatic logic covers(
    input logic [TX_BITS-1:0] x_first,
    input logic [TY_BITS-1:0] y_first,
    input extent_t            extent,
    input logic [TX_BITS-1:0] tx,
    input logic [TY_BITS-1:0] ty
  );
    return extent.present
        && (x_first <= tx) && ({1'b0, tx} <= extent.x_last)
        && (y_first <= ty) && ({1'b0, ty} <= extent.y_last);
  endfunction

  extent_t extent_new [LAYERS];
  extent_t extent_old [LAYERS];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        extent_new[layer] <= '0;
        extent_old[layer] <= '0;
      end
    end else begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        extent_new[layer] <= extent_of(desc_new[layer*DESC_BITS +: DESC_BITS]);
        extent_old[layer] <= extent_of(desc_old[layer*DESC_BITS +: DESC_BITS]);
      end
    end
  end

  // Moved layers, constant through the pass
  logic [LAYERS-1:0] moved;

  always_ff @(posedge clk) begin
    if (reset) begin
      moved <= '0;
    end else begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        moved[layer] <= (desc_new[layer*DESC_BITS +: DESC_BITS] != desc_old[layer*DESC_BITS +: DESC_BITS]);
      end
    end
  end

  // ==========================================================================
  // Burst capture
  // ==========================================================================

  // The strobe is registered first, since the tile outputs arrive late.
  // Every active tile finishes the same column on the same beat, so the
  // column is taken once from the valid lanes.
  logic                         burst_active;
  logic [2:0]                   burst_column;
  logic                         issue_slot;
  logic [LANES-1:0]             pending;
  logic                         strobe;
  logic [LANES-1:0]             strobe_lanes;
  logic [2:0]                   strobe_column;
  logic [2:0]                   valid_column;
  logic [LANES-1:0]             lane_in_panel;

  always_comb begin
    valid_column = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      valid_column = valid_column | (sig_valid[lane] ? sig_col[lane*3 +: 3] : 3'd0);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_in_panel[lane] = (TX_BITS'(STRIP_COLUMNS * lane) + TX_BITS'(strobe_column) < panel_nx);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_lanes  <= '0;
      strobe_column <= '0;
    end else begin
      strobe_lanes  <= hash_active ? sig_valid : '0;
      strobe_column <= valid_column;
    end
  end

  assign strobe = hash_active && (strobe_lanes != '0) && !burst_active;

  // ==========================================================================
  // Issue, one screen tile every second cycle
  // ==========================================================================

  // Reads go out on odd cycles of the burst and write-backs follow three
  // cycles later, so the single-port macros see reads and writes alternate.
  logic                         issue;
  logic [LANE_INDEX_BITS-1:0]   issue_lane;
  logic [TX_BITS-1:0]           issue_tx;
  logic [SRAM_ADDR_BITS-1:0]    issue_address;
  logic [SRAM_ADDR_BITS-1:0]    row_base;
  logic [TY_BITS-1:0]           ty;

  // The next lane and its address are registered in the cycle between two
  // issues, from the pending lanes that the last issue left.
  logic [LANE_INDEX_BITS-1:0]   next_lane;
  logic [TX_BITS-1:0]           next_tx;
  logic [SRAM_ADDR_BITS-1:0]    burst_base;

  always_comb begin
    next_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (pending[lane]) begin
        next_lane = LANE_INDEX_BITS'(lane);
      end
    end
  end

  assign next_tx = TX_BITS'(STRIP_COLUMNS) * TX_BITS'(next_lane) + TX_BITS'(burst_column);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_lane    <= '0;
      issue_tx      <= '0;
      issue_address <= '0;
    end else begin
      issue_lane    <= next_lane;
      issue_tx      <= next_tx;
      issue_address <= burst_base + SRAM_ADDR_BITS'(STRIP_COLUMNS) * SRAM_ADDR_BITS'(next_lane);
    end
  end

  assign issue = burst_active && issue_slot && (pending != '0);

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  // Stage 1: read presented to the macros
  // Stage 2: macro read data valid, coverage and signature select
  // Stage 3: read data and signature registered, new word formed
  logic                         stage1_valid;
  logic [LANE_INDEX_BITS-1:0]   stage1_lane;
  logic [TX_BITS-1:0]           stage1_tx;
  logic [SRAM_ADDR_BITS-1:0]    stage1_address;
  logic                         stage2_valid;
  logic [LANE_INDEX_BITS-1:0]   stage2_lane;
  logic [TX_BITS-1:0]           stage2_tx;
  logic [SRAM_ADDR_BITS-1:0]    stage2_address;
  logic                         stage3_valid;
  logic [SRAM_ADDR_BITS-1:0]    stage3_address;
  logic [LAYERS-1:0]            stage3_cover;
  logic [LAYERS-1:0]            stage3_cover_old;
  logic [LAYERS*SRAM_BITS-1:0]  read_data;
  logic [LANE_BITS-1:0]         stage2_signatures;
  logic [LAYERS-1:0]            stage2_cover;
  logic [LAYERS-1:0]            stage2_cover_old;

  assign stage2_signatures = sig_data[stage2_lane*LANE_BITS +: LANE_BITS];

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      stage2_cover[layer]     = covers(desc_new[layer*DESC_BITS + DESC_X0 + 6 +: TX_BITS],
                                       desc_new[layer*DESC_BITS + DESC_Y0 + 6 +: TY_BITS],
                                       extent_new[layer], stage2_tx, ty);
      stage2_cover_old[layer] = covers(desc_old[layer*DESC_BITS + DESC_X0 + 6 +: TX_BITS],
                                       desc_old[layer*DESC_BITS + DESC_Y0 + 6 +: TY_BITS],
                                       extent_old[layer], stage2_tx, ty);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid     <= 1'b0;
      stage1_lane      <= '0;
      stage1_tx        <= '0;
      stage1_address   <= '0;
      stage2_valid     <= 1'b0;
      stage2_lane      <= '0;
      stage2_tx        <= '0;
      stage2_address   <= '0;
      stage3_valid     <= 1'b0;
      stage3_address   <= '0;
      stage3_cover     <= '0;
      stage3_cover_old <= '0;
      read_data        <= '0;
    end else begin
      stage1_valid <= issue;
      if (issue) begin
        stage1_lane    <= issue_lane;
        stage1_tx      <= issue_tx;
        stage1_address <= issue_address;
      end

      stage2_valid <= stage1_valid;
      if (stage1_valid) begin
        stage2_lane    <= stage1_lane;
        stage2_tx      <= stage1_tx;
        stage2_address <= stage1_address;
      end

      stage3_valid <= stage2_valid;
      if (stage2_valid) begin
        stage3_address   <= stage2_address;
        stage3_cover     <= stage2_cover;
        stage3_cover_old <= stage2_cover_old;
        read_data        <= sram_read_data;
      end
    end
  end

  // ==========================================================================
  // Dirty rule and new word
  // ==========================================================================

  logic [LAYERS*SIG_BITS-1:0]   new_signature;
  logic [LAYERS-1:0]            new_dirty;
  logic [LAYERS-1:0]            parity_error;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      logic [SRAM_BITS-1:0] stored;
      logic [SIG_BITS-1:0]  signature;
      logic                 covered;

      stored    = read_data[layer*SRAM_BITS +: SRAM_BITS];
      signature = new_signature[layer*SIG_BITS +: SIG_BITS];
      covered   = stage3_cover[layer];

      parity_error[layer] = 1'b0;
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if ((^stored[byte_index*8 +: 8]) != stored[WORD_PARITY_LO + byte_index]) begin
          parity_error[layer] = 1'b1;
        end
      end
      if ((stored[WORD_VALID] ^ stored[WORD_DIRTY]) != stored[WORD_FLAG_PARITY]) begin
        parity_error[layer] = 1'b1;
      end

      new_dirty[layer] = full_refresh
                       || parity_error[layer]
                       || (covered != stored[WORD_VALID])
                       || (covered && (signature != stored[SIG_BITS-1:0]))
                       || (moved[layer] && (covered || stage3_cover_old[layer]));
    end
  end

  // ==========================================================================
  // SRAM port registers
  // ==========================================================================

  // The signature field is loaded a cycle before the write-back, in the
  // cycle after the previous tile's write, and doubles as the compare input.
  logic                         op_enable;
  logic                         op_write;
  logic [SRAM_ADDR_BITS-1:0]    op_address;
  logic [LAYERS*SRAM_BITS-1:0]  op_data;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      new_signature[layer*SIG_BITS +: SIG_BITS] = op_data[layer*SRAM_BITS +: SIG_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_enable  <= 1'b0;
      op_write   <= 1'b0;
      op_address <= '0;
      op_data    <= '0;
    end else begin
      op_enable <= stage3_valid || issue;
      op_write  <= stage3_valid;
      if (stage3_valid) begin
        op_address <= stage3_address;
      end else if (issue) begin
        op_address <= issue_address;
      end

      for (int layer = 0; layer < LAYERS; layer++) begin
        if (stage2_valid) begin
          op_data[layer*SRAM_BITS +: SIG_BITS] <= stage2_signatures[layer*SIG_BITS +: SIG_BITS];
        end
        if (stage3_valid) begin
          for (int byte_index = 0; byte_index < 4; byte_index++) begin
            op_data[layer*SRAM_BITS + WORD_PARITY_LO + byte_index] <= ^new_signature[layer*SIG_BITS + byte_index*8 +: 8];
          end
          op_data[layer*SRAM_BITS + WORD_VALID]       <= stage3_cover[layer];
          op_data[layer*SRAM_BITS + WORD_DIRTY]       <= new_dirty[layer];
          op_data[layer*SRAM_BITS + WORD_FLAG_PARITY] <= stage3_cover[layer] ^ new_dirty[layer];
        end
      end
    end
  end

  assign sram_enable     = {LAYERS{op_enable && hash_active}};
  assign sram_write      = {LAYERS{op_write && hash_active}};
  assign sram_address    = op_address;
  assign sram_write_data = op_data;

  // ==========================================================================
  // Burst and row control
  // ==========================================================================

  logic burst_end;

  assign burst_end = burst_active && (pending == '0) && !stage1_valid && !stage2_valid && !stage3_valid && !op_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_active      <= 1'b0;
      burst_column      <= '0;
      burst_base        <= '0;
      issue_slot        <= 1'b0;
      pending           <= '0;
      ty                <= '0;
      row_base          <= '0;
      compare_done      <= 1'b0;
    end else begin
      compare_done <= 1'b0;

      if (frame_start) begin
        burst_active <= 1'b0;
        pending      <= '0;
        ty           <= '0;
        row_base     <= '0;
      end else if (strobe) begin
        burst_active      <= 1'b1;
        burst_column      <= strobe_column;
        burst_base        <= row_base + SRAM_ADDR_BITS'(strobe_column);
        issue_slot        <= 1'b0;
        pending           <= strobe_lanes & lane_in_panel;
      end else if (burst_active) begin
        issue_slot <= !issue_slot;
        if (issue) begin
          pending[issue_lane] <= 1'b0;
        end
        if (burst_end) begin
          burst_active <= 1'b0;
          if (burst_column == 3'(LAST_COLUMN)) begin
            ty           <= ty + 1'b1;
            row_base     <= row_base + SRAM_ADDR_BITS'(PANEL_COLUMNS);
            compare_done <= (ty + 1'b1 == panel_ny);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A random start state can break these checks before the first reset,
  // so they wait for one. Nothing else reads this register, and synthesis
  // removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // A burst ends long before the next strobe, which comes 64 beats later
  strobe_outside_burst: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    (hash_active && strobe_lanes != '0) |-> !burst_active
  );

  // The top times the tiles' signatures into op_data over two cycles, so
  // sig_data must hold through the cycle before op_data takes it.
  signature_held_before_select: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    stage2_valid |-> $stable(sig_data)
  );

endmodule
