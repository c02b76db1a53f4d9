// ============================================================================
// dtc_top.sv: Oamaru-DTC top level
// ============================================================================

module dtc_top
  import dtc_pkg::*;
(
  // Clocks and resets
  input  logic                      clk_core,
  input  logic                      clk_fab,
  input  logic                      rst_core_n,
  input  logic                      rst_fab_n,

  // West: fetch engine
  input  logic [LANES-1:0]          west_valid,
  input  logic [WEST_BITS-1:0]      west_data,
  output logic                      west_ready,
  output logic                      west_req_valid,
  input  logic                      west_req_ready,
  output logic                      west_req_hash,
  output logic [COORD_BITS-1:0]     west_req_x0,
  output logic [COORD_BITS-1:0]     west_req_y0,
  output logic [COORD_BITS-1:0]     west_req_x1,
  output logic [COORD_BITS-1:0]     west_req_y1,
  output logic                      west_cancel,
  input  logic                      west_cancel_ack,

  // East: compressor
  output logic [LANES-1:0]          east_valid,
  output logic [EAST_BITS-1:0]      east_data,
  output logic                      east_hdr_valid,
  output logic [COORD_BITS-1:0]     east_hdr_x0,
  output logic [COORD_BITS-1:0]     east_hdr_y0,
  output logic [COORD_BITS-1:0]     east_hdr_x1,
  output logic [COORD_BITS-1:0]     east_hdr_y1,
  input  logic                      east_ready,

  // AHB-Lite slave
  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,
  output logic                      irq,

  // PMIC handshake for VDD_SW
  output logic                      pmic_sw_req,
  input  logic                      pmic_sw_ack,

  // Test
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_PORTS-1:0]     scan_in,
  output logic [SCAN_PORTS-1:0]     scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset;
  logic fab_reset;

  dtc_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_n_in (rst_core_n),
    .reset    (core_reset)
  );

  dtc_reset_sync u_fab_reset_sync (
    .clk      (clk_fab),
    .rst_n_in (rst_fab_n),
    .reset    (fab_reset)
  );

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  // Fabric side of the command slot
  logic                       fab_cmd_write;
  logic [1:0]                 fab_cmd_code;
  logic                       fab_cmd_full;
  logic [COORD_BITS-1:0]      fab_cmd_panel_w;
  logic [COORD_BITS-1:0]      fab_cmd_panel_h;
  logic [DESCS_BITS-1:0]      fab_cmd_desc;
  logic                       fab_slot_busy;
  logic                       fab_core_in_reset;

  // Fabric copy of the status snapshot
  logic                       fab_st_frame_busy;
  logic [1:0]                 fab_st_power_state;
  logic                       fab_st_bist_busy;
  logic                       fab_st_bist_done;
  logic [LAYERS-1:0]          fab_st_bist_fail;
  logic [LAYERS*SRAM_ADDR_BITS-1:0] fab_st_bist_addr;
  logic [3:0]                 fab_st_bist_count;
  logic [15:0]                fab_st_frame_count;
  logic [15:0]                fab_st_windows;
  logic [3:0]                 fab_st_sleep_count;
  logic [3:0]                 fab_st_wake_count;
  logic                       fab_st_load;

  // Core side of the command slot
  logic                       cmd_valid;
  logic [1:0]                 cmd_code;
  logic                       cmd_full;
  logic [COORD_BITS-1:0]      cmd_panel_w;
  logic [COORD_BITS-1:0]      cmd_panel_h;
  logic [DESCS_BITS-1:0]      cmd_desc;
  logic                       cmd_take;

  // Core status
  logic                       st_frame_busy;
  logic [15:0]                st_frame_count;
  logic [15:0]                st_windows;
  logic                       bist_busy;
  logic                       bist_done;
  logic                       bist_ever_done;
  logic [LAYERS-1:0]          bist_fail;
  logic [LAYERS*SRAM_ADDR_BITS-1:0] bist_addr;
  logic [3:0]                 bist_count;
  logic [1:0]                 power_state;
  logic [3:0]                 sleep_count;
  logic [3:0]                 wake_count;

  // Power sequencer
  logic                       sleep_start;
  logic                       wake_start;
  logic                       iso_en;
  logic                       clamp_pass;
  logic                       tile_rst_n;
  logic                       tile_clk_en;

  // Frame control
  logic                       frame_start;
  logic                       hash_active;
  logic                       full_refresh;
  logic [TX_BITS-1:0]         panel_nx;
  logic [TY_BITS-1:0]         panel_ny;
  logic [COORD_BITS-1:0]      panel_w;
  logic [COORD_BITS-1:0]      panel_h;
  logic [DESCS_BITS-1:0]      desc_new;
  logic [DESCS_BITS-1:0]      desc_old;
  logic                       compare_done;
  logic                       coalesce_start;
  logic                       coalesce_done;
  logic                       coalesce_active;
  logic                       bist_start;
  logic                       tile_run;
  logic                       tile_hash;
  logic                       tiles_advanced;

  // Rectangles and windows
  logic                       rect_push;
  logic [RECT_BITS-1:0]       rect_push_data;
  logic                       rect_full;
  logic                       rect_valid;
  logic [RECT_BITS-1:0]       rect_data;
  logic                       rect_take;
  logic                       hdr_push;
  logic [COORD_BITS-1:0]      hdr_x0;
  logic [COORD_BITS-1:0]      hdr_y0;
  logic [COORD_BITS-1:0]      hdr_x1;
  logic [COORD_BITS-1:0]      hdr_y1;
  logic                       hdr_full;
  logic                       egress_room;
  logic                       egress_idle;

  // Clamped tile outputs
  logic [LANES-1:0]           tile_east_valid;
  logic [EAST_BITS-1:0]       tile_east_data;
  logic [LANES-1:0]           tile_sig_valid;
  logic [LANES*3-1:0]         tile_sig_col;
  logic [WEST_BITS-1:0]       tile_sig_data;
  logic [LANES*TILE_CHAINS-1:0] tile_scan_out;

  // SRAM ports
  logic [LAYERS-1:0]                  sram_enable;
  logic [LAYERS-1:0]                  sram_write;
  logic [LAYERS*SRAM_ADDR_BITS-1:0]   sram_address;
  logic [LAYERS*SRAM_BITS-1:0]        sram_write_data;
  logic [LAYERS*SRAM_BITS-1:0]        sram_read_data;

  logic [LAYERS-1:0]                  cmp_sram_enable;
  logic [LAYERS-1:0]                  cmp_sram_write;
  logic [SRAM_ADDR_BITS-1:0]          cmp_sram_address;
  logic [LAYERS*SRAM_BITS-1:0]        cmp_sram_write_data;
  logic                               coal_sram_enable;
  logic [SRAM_ADDR_BITS-1:0]          coal_sram_address;
  logic                               bist_sram_enable;
  logic                               bist_sram_write;
  logic [SRAM_ADDR_BITS-1:0]          bist_sram_address;
  logic [SRAM_BITS-1:0]               bist_sram_write_data;

  // ==========================================================================
  // Fabric side: AHB-Lite registers and crossings
  // ==========================================================================

  dtc_ahb_regs u_ahb_regs (
    .clk               (clk_fab),
    .reset             (fab_reset),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .irq               (irq),
    .cmd_write         (fab_cmd_write),
    .cmd_code          (fab_cmd_code),
    .cmd_full          (fab_cmd_full),
    .cmd_panel_w       (fab_cmd_panel_w),
    .cmd_panel_h       (fab_cmd_panel_h),
    .cmd_desc          (fab_cmd_desc),
    .slot_busy         (fab_slot_busy),
    .core_in_reset     (fab_core_in_reset),
    .st_frame_busy     (fab_st_frame_busy),
    .st_power_state    (fab_st_power_state),
    .st_bist_busy      (fab_st_bist_busy),
    .st_bist_done      (fab_st_bist_done),
    .st_bist_fail      (fab_st_bist_fail),
    .st_bist_addr      (fab_st_bist_addr),
    .st_bist_count     (fab_st_bist_count),
    .st_frame_count    (fab_st_frame_count),
    .st_windows        (fab_st_windows),
    .st_sleep_count    (fab_st_sleep_count),
    .st_wake_count     (fab_st_wake_count),
    .st_load           (fab_st_load)
  );

  dtc_cdc u_cdc (
    .clk_fab           (clk_fab),
    .fab_reset         (fab_reset),
    .clk_core          (clk_core),
    .core_reset        (core_reset),
    .fab_cmd_write     (fab_cmd_write),
    .fab_cmd_code      (fab_cmd_code),
    .fab_cmd_full      (fab_cmd_full),
    .fab_cmd_panel_w   (fab_cmd_panel_w),
    .fab_cmd_panel_h   (fab_cmd_panel_h),
    .fab_cmd_desc      (fab_cmd_desc),
    .fab_slot_busy     (fab_slot_busy),
    .fab_core_in_reset (fab_core_in_reset),
    .fab_st_frame_busy (fab_st_frame_busy),
    .fab_st_power_state(fab_st_power_state),
    .fab_st_bist_busy  (fab_st_bist_busy),
    .fab_st_bist_done  (fab_st_bist_done),
    .fab_st_bist_fail  (fab_st_bist_fail),
    .fab_st_bist_addr  (fab_st_bist_addr),
    .fab_st_bist_count (fab_st_bist_count),
    .fab_st_frame_count(fab_st_frame_count),
    .fab_st_windows    (fab_st_windows),
    .fab_st_sleep_count(fab_st_sleep_count),
    .fab_st_wake_count (fab_st_wake_count),
    .fab_st_load       (fab_st_load),
    .cmd_valid         (cmd_valid),
    .cmd_code          (cmd_code),
    .cmd_full          (cmd_full),
    .cmd_panel_w       (cmd_panel_w),
    .cmd_panel_h       (cmd_panel_h),
    .cmd_desc          (cmd_desc),
    .cmd_take          (cmd_take),
    .st_frame_busy     (st_frame_busy),
    .st_power_state    (power_state),
    .st_bist_busy      (bist_busy),
    .st_bist_done      (bist_ever_done),
    .st_bist_fail      (bist_fail),
    .st_bist_addr      (bist_addr),
    .st_bist_count     (bist_count),
    .st_frame_count    (st_frame_count),
    .st_windows        (st_windows),
    .st_sleep_count    (sleep_count),
    .st_wake_count     (wake_count)
  );

  // ==========================================================================
  // Power sequencer
  // ==========================================================================

  dtc_power_seq u_power_seq (
    .clk         (clk_core),
    .reset       (core_reset),
    .test_mode   (test_mode),
    .sleep_start (sleep_start),
    .wake_start  (wake_start),
    .power_state (power_state),
    .sleep_count (sleep_count),
    .wake_count  (wake_count),
    .iso_en      (iso_en),
    .clamp_pass  (clamp_pass),
    .tile_rst_n  (tile_rst_n),
    .tile_clk_en (tile_clk_en),
    .pmic_sw_req (pmic_sw_req),
    .pmic_sw_ack (pmic_sw_ack)
  );

  // ==========================================================================
  // Frame control
  // ==========================================================================

  dtc_frame_ctrl u_frame_ctrl (
    .clk             (clk_core),
    .reset           (core_reset),
    .cmd_valid       (cmd_valid),
    .cmd_code        (cmd_code),
    .cmd_full        (cmd_full),
    .cmd_panel_w     (cmd_panel_w),
    .cmd_panel_h     (cmd_panel_h),
    .cmd_desc        (cmd_desc),
    .cmd_take        (cmd_take),
    .power_state     (power_state),
    .sleep_start     (sleep_start),
    .wake_start      (wake_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_start      (bist_start),
    .frame_start     (frame_start),
    .hash_active     (hash_active),
    .full_refresh    (full_refresh),
    .panel_nx        (panel_nx),
    .panel_ny        (panel_ny),
    .panel_w         (panel_w),
    .panel_h         (panel_h),
    .desc_new        (desc_new),
    .desc_old        (desc_old),
    .compare_done    (compare_done),
    .coalesce_start  (coalesce_start),
    .coalesce_done   (coalesce_done),
    .rect_valid      (rect_valid),
    .rect_data       (rect_data),
    .rect_take       (rect_take),
    .hdr_push        (hdr_push),
    .hdr_x0          (hdr_x0),
    .hdr_y0          (hdr_y0),
    .hdr_x1          (hdr_x1),
    .hdr_y1          (hdr_y1),
    .hdr_full        (hdr_full),
    .egress_room     (egress_room),
    .egress_idle     (egress_idle),
    .tile_run        (tile_run),
    .tile_hash       (tile_hash),
    .tiles_advanced  (tiles_advanced),
    .west_valid      (west_valid),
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
    .st_frame_busy   (st_frame_busy),
    .st_frame_count  (st_frame_count),
    .st_windows      (st_windows)
  );

  // ==========================================================================
  // Compare, coalescer, rectangle queue, BIST
  // ==========================================================================

  dtc_compare u_compare (
    .clk               (clk_core),
    .reset             (core_reset),
    .frame_start       (frame_start),
    .hash_active       (hash_active),
    .full_refresh      (full_refresh),
    .panel_nx          (panel_nx),
    .panel_ny          (panel_ny),
    .desc_new          (desc_new),
    .desc_old          (desc_old),
    .sig_valid         (tile_sig_valid),
    .sig_col           (tile_sig_col),
    .sig_data          (tile_sig_data),
    .compare_done      (compare_done),
    .sram_enable       (cmp_sram_enable),
    .sram_write        (cmp_sram_write),
    .sram_address      (cmp_sram_address),
    .sram_write_data   (cmp_sram_write_data),
    .sram_read_data    (sram_read_data)
  );

  dtc_coalesce u_coalesce (
    .clk               (clk_core),
    .reset             (core_reset),
    .start             (coalesce_start),
    .panel_nx          (panel_nx),
    .panel_ny          (panel_ny),
    .sram_enable       (coal_sram_enable),
    .sram_address      (coal_sram_address),
    .sram_read_data    (sram_read_data),
    .rect_push         (rect_push),
    .rect_data         (rect_push_data),
    .rect_full         (rect_full),
    .active            (coalesce_active),
    .done              (coalesce_done)
  );

  dtc_rect_queue u_rect_queue (
    .clk        (clk_core),
    .reset      (core_reset),
    .push       (rect_push),
    .push_data  (rect_push_data),
    .full       (rect_full),
    .valid      (rect_valid),
    .data       (rect_data),
    .take       (rect_take)
  );

  dtc_bist u_bist (
    .clk               (clk_core),
    .reset             (core_reset),
    .start             (bist_start),
    .busy              (bist_busy),
    .done              (bist_done),
    .ever_done         (bist_ever_done),
    .fail              (bist_fail),
    .fail_address      (bist_addr),
    .run_count         (bist_count),
    .sram_enable       (bist_sram_enable),
    .sram_write        (bist_sram_write),
    .sram_address      (bist_sram_address),
    .sram_write_data   (bist_sram_write_data),
    .sram_read_data    (sram_read_data)
  );

  // ==========================================================================
  // SRAM port select
  // ==========================================================================

  // BIST, the coalescer and the compare unit never run at once, so the
  // select follows whichever of them is active.
  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (bist_busy) begin
        sram_enable[layer]                                      = bist_sram_enable;
        sram_write[layer]                                       = bist_sram_write;
        sram_address[layer*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]    = bist_sram_address;
        sram_write_data[layer*SRAM_BITS +: SRAM_BITS]           = bist_sram_write_data;
      end else if (coalesce_active) begin
        sram_enable[layer]                                      = coal_sram_enable;
        sram_write[layer]                                       = 1'b0;
        sram_address[layer*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]    = coal_sram_address;
        sram_write_data[layer*SRAM_BITS +: SRAM_BITS]           = cmp_sram_write_data[layer*SRAM_BITS +: SRAM_BITS];
      end else begin
        sram_enable[layer]                                      = cmp_sram_enable[layer];
        sram_write[layer]                                       = cmp_sram_write[layer];
        sram_address[layer*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]    = cmp_sram_address;
        sram_write_data[layer*SRAM_BITS +: SRAM_BITS]           = cmp_sram_write_data[layer*SRAM_BITS +: SRAM_BITS];
      end
    end
  end

  dtc_sram u_sram_0 (.clk(clk_core), .test_enable(test_mode), .enable(sram_enable[0]), .write(sram_write[0]), .address(sram_address[0*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[0*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[0*SRAM_BITS +: SRAM_BITS]));
  dtc_sram u_sram_1 (.clk(clk_core), .test_enable(test_mode), .enable(sram_enable[1]), .write(sram_write[1]), .address(sram_address[1*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[1*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[1*SRAM_BITS +: SRAM_BITS]));
  dtc_sram u_sram_2 (.clk(clk_core), .test_enable(test_mode), .enable(sram_enable[2]), .write(sram_write[2]), .address(sram_address[2*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[2*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[2*SRAM_BITS +: SRAM_BITS]));
  dtc_sram u_sram_3 (.clk(clk_core), .test_enable(test_mode), .enable(sram_enable[3]), .write(sram_write[3]), .address(sram_address[3*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[3*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[3*SRAM_BITS +: SRAM_BITS]));
  dtc_sram u_sram_4 (.clk(clk_core), .test_enable(test_mode), .enable(sram_enable[4]), .write(sram_write[4]), .address(sram_address[4*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[4*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[4*SRAM_BITS +: SRAM_BITS]));
  dtc_sram u_sram_5 (.clk(clk_core), .test_enable(test_mode), .enable(sram_enable[5]), .write(sram_write[5]), .address(sram_address[5*SRAM_ADDR_BITS +: SRAM_ADDR_BITS]), .write_data(sram_write_data[5*SRAM_BITS +: SRAM_BITS]), .read_data(sram_read_data[5*SRAM_BITS +: SRAM_BITS]));

  // ==========================================================================
  // Egress
  // ==========================================================================

  dtc_egress u_egress (
    .clk             (clk_core),
    .reset           (core_reset),
    .hdr_push        (hdr_push),
    .hdr_x0          (hdr_x0),
    .hdr_y0          (hdr_y0),
    .hdr_x1          (hdr_x1),
    .hdr_y1          (hdr_y1),
    .hdr_full        (hdr_full),
    .tiles_advanced  (tiles_advanced),
    .tile_east_valid (tile_east_valid),
    .tile_east_data  (tile_east_data),
    .room            (egress_room),
    .idle            (egress_idle),
    .east_valid      (east_valid),
    .east_data       (east_data),
    .east_hdr_valid  (east_hdr_valid),
    .east_hdr_x0     (east_hdr_x0),
    .east_hdr_y0     (east_hdr_y0),
    .east_hdr_x1     (east_hdr_x1),
    .east_hdr_y1     (east_hdr_y1),
    .east_ready      (east_ready)
  );

  // ==========================================================================
  // Tile column
  // ==========================================================================

  localparam int TILE_OUT_BITS = TILE_CHAINS + 1 + RGB_BITS + 1 + 3 + LANE_BITS;

  logic [LANES-1:0]               tile_clk;
  logic [LANES*TILE_OUT_BITS-1:0] tile_raw_out;
  logic [LANES*TILE_OUT_BITS-1:0] tile_clamped_out;
  logic [LANES-1:0]               tile_raw_east_valid;
  logic [LANES-1:0]               tile_raw_sig_valid;

  // Clock gates and clamps
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dtc_icg u_icg (
      .clk         (clk_core),
      .enable      (tile_clk_en),
      .test_enable (test_mode),
      .gated_clk   (tile_clk[lane])
    );

    for (genvar bit_index = 0; bit_index < TILE_OUT_BITS; bit_index++) begin : g_clamp
      dtc_clamp u_clamp (
        .data_in  (tile_raw_out[lane*TILE_OUT_BITS + bit_index]),
        .pass     (clamp_pass),
        .data_out (tile_clamped_out[lane*TILE_OUT_BITS + bit_index])
      );
    end

    assign tile_scan_out[lane*TILE_CHAINS +: TILE_CHAINS] = tile_clamped_out[lane*TILE_OUT_BITS +: TILE_CHAINS];
    assign tile_east_valid[lane]                          = tile_clamped_out[lane*TILE_OUT_BITS + TILE_CHAINS];
    assign tile_east_data[lane*RGB_BITS +: RGB_BITS]      = tile_clamped_out[lane*TILE_OUT_BITS + TILE_CHAINS + 1 +: RGB_BITS];
    assign tile_sig_valid[lane]                           = tile_clamped_out[lane*TILE_OUT_BITS + TILE_CHAINS + 1 + RGB_BITS];
    assign tile_sig_col[lane*3 +: 3]                      = tile_clamped_out[lane*TILE_OUT_BITS + TILE_CHAINS + 2 + RGB_BITS +: 3];
    assign tile_sig_data[lane*LANE_BITS +: LANE_BITS]     = tile_clamped_out[lane*TILE_OUT_BITS + TILE_CHAINS + 5 + RGB_BITS +: LANE_BITS];

    assign tile_raw_east_valid[lane] = tile_raw_out[lane*TILE_OUT_BITS + TILE_CHAINS];
    assign tile_raw_sig_valid[lane]  = tile_raw_out[lane*TILE_OUT_BITS + TILE_CHAINS + 1 + RGB_BITS];
  end

  dtc_tile u_tile_0 (
    .clk_core   (tile_clk[0]),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (tile_raw_out[0*TILE_OUT_BITS +: TILE_CHAINS]),
    .west_valid (west_valid[0]),
    .west_data  (west_data[0*LANE_BITS +: LANE_BITS]),
    .ctl_run    (tile_run),
    .ctl_hash   (tile_hash),
    .east_valid (tile_raw_out[0*TILE_OUT_BITS + TILE_CHAINS]),
    .east_data  (tile_raw_out[0*TILE_OUT_BITS + TILE_CHAINS + 1 +: RGB_BITS]),
    .sig_valid  (tile_raw_out[0*TILE_OUT_BITS + TILE_CHAINS + 1 + RGB_BITS]),
    .sig_col    (tile_raw_out[0*TILE_OUT_BITS + TILE_CHAINS + 2 + RGB_BITS +: 3]),
    .sig_data   (tile_raw_out[0*TILE_OUT_BITS + TILE_CHAINS + 5 + RGB_BITS +: LANE_BITS])
  );

  dtc_tile u_tile_1 (
    .clk_core   (tile_clk[1]),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (tile_raw_out[1*TILE_OUT_BITS +: TILE_CHAINS]),
    .west_valid (west_valid[1]),
    .west_data  (west_data[1*LANE_BITS +: LANE_BITS]),
    .ctl_run    (tile_run),
    .ctl_hash   (tile_hash),
    .east_valid (tile_raw_out[1*TILE_OUT_BITS + TILE_CHAINS]),
    .east_data  (tile_raw_out[1*TILE_OUT_BITS + TILE_CHAINS + 1 +: RGB_BITS]),
    .sig_valid  (tile_raw_out[1*TILE_OUT_BITS + TILE_CHAINS + 1 + RGB_BITS]),
    .sig_col    (tile_raw_out[1*TILE_OUT_BITS + TILE_CHAINS + 2 + RGB_BITS +: 3]),
    .sig_data   (tile_raw_out[1*TILE_OUT_BITS + TILE_CHAINS + 5 + RGB_BITS +: LANE_BITS])
  );

  dtc_tile u_tile_2 (
    .clk_core   (tile_clk[2]),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (tile_raw_out[2*TILE_OUT_BITS +: TILE_CHAINS]),
    .west_valid (west_valid[2]),
    .west_data  (west_data[2*LANE_BITS +: LANE_BITS]),
    .ctl_run    (tile_run),
    .ctl_hash   (tile_hash),
    .east_valid (tile_raw_out[2*TILE_OUT_BITS + TILE_CHAINS]),
    .east_data  (tile_raw_out[2*TILE_OUT_BITS + TILE_CHAINS + 1 +: RGB_BITS]),
    .sig_valid  (tile_raw_out[2*TILE_OUT_BITS + TILE_CHAINS + 1 + RGB_BITS]),
    .sig_col    (tile_raw_out[2*TILE_OUT_BITS + TILE_CHAINS + 2 + RGB_BITS +: 3]),
    .sig_data   (tile_raw_out[2*TILE_OUT_BITS + TILE_CHAINS + 5 + RGB_BITS +: LANE_BITS])
  );

  dtc_tile u_tile_3 (
    .clk_core   (tile_clk[3]),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (tile_raw_out[3*TILE_OUT_BITS +: TILE_CHAINS]),
    .west_valid (west_valid[3]),
    .west_data  (west_data[3*LANE_BITS +: LANE_BITS]),
    .ctl_run    (tile_run),
    .ctl_hash   (tile_hash),
    .east_valid (tile_raw_out[3*TILE_OUT_BITS + TILE_CHAINS]),
    .east_data  (tile_raw_out[3*TILE_OUT_BITS + TILE_CHAINS + 1 +: RGB_BITS]),
    .sig_valid  (tile_raw_out[3*TILE_OUT_BITS + TILE_CHAINS + 1 + RGB_BITS]),
    .sig_col    (tile_raw_out[3*TILE_OUT_BITS + TILE_CHAINS + 2 + RGB_BITS +: 3]),
    .sig_data   (tile_raw_out[3*TILE_OUT_BITS + TILE_CHAINS + 5 + RGB_BITS +: LANE_BITS])
  );

  dtc_tile u_tile_4 (
    .clk_core   (tile_clk[4]),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (tile_raw_out[4*TILE_OUT_BITS +: TILE_CHAINS]),
    .west_valid (west_valid[4]),
    .west_data  (west_data[4*LANE_BITS +: LANE_BITS]),
    .ctl_run    (tile_run),
    .ctl_hash   (tile_hash),
    .east_valid (tile_raw_out[4*TILE_OUT_BITS + TILE_CHAINS]),
    .east_data  (tile_raw_out[4*TILE_OUT_BITS + TILE_CHAINS + 1 +: RGB_BITS]),
    .sig_valid  (tile_raw_out[4*TILE_OUT_BITS + TILE_CHAINS + 1 + RGB_BITS]),
    .sig_col    (tile_raw_out[4*TILE_OUT_BITS + TILE_CHAINS + 2 + RGB_BITS +: 3]),
    .sig_data   (tile_raw_out[4*TILE_OUT_BITS + TILE_CHAINS + 5 + RGB_BITS +: LANE_BITS])
  );

  dtc_tile u_tile_5 (
    .clk_core   (tile_clk[5]),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (tile_raw_out[5*TILE_OUT_BITS +: TILE_CHAINS]),
    .west_valid (west_valid[5]),
    .west_data  (west_data[5*LANE_BITS +: LANE_BITS]),
    .ctl_run    (tile_run),
    .ctl_hash   (tile_hash),
    .east_valid (tile_raw_out[5*TILE_OUT_BITS + TILE_CHAINS]),
    .east_data  (tile_raw_out[5*TILE_OUT_BITS + TILE_CHAINS + 1 +: RGB_BITS]),
    .sig_valid  (tile_raw_out[5*TILE_OUT_BITS + TILE_CHAINS + 1 + RGB_BITS]),
    .sig_col    (tile_raw_out[5*TILE_OUT_BITS + TILE_CHAINS + 2 + RGB_BITS +: 3]),
    .sig_data   (tile_raw_out[5*TILE_OUT_BITS + TILE_CHAINS + 5 + RGB_BITS +: LANE_BITS])
  );

  dtc_tile u_tile_6 (
    .clk_core   (tile_clk[6]),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (tile_raw_out[6*TILE_OUT_BITS +: TILE_CHAINS]),
    .west_valid (west_valid[6]),
    .west_data  (west_data[6*LANE_BITS +: LANE_BITS]),
    .ctl_run    (tile_run),
    .ctl_hash   (tile_hash),
    .east_valid (tile_raw_out[6*TILE_OUT_BITS + TILE_CHAINS]),
    .east_data  (tile_raw_out[6*TILE_OUT_BITS + TILE_CHAINS + 1 +: RGB_BITS]),
    .sig_valid  (tile_raw_out[6*TILE_OUT_BITS + TILE_CHAINS + 1 + RGB_BITS]),
    .sig_col    (tile_raw_out[6*TILE_OUT_BITS + TILE_CHAINS + 2 + RGB_BITS +: 3]),
    .sig_data   (tile_raw_out[6*TILE_OUT_BITS + TILE_CHAINS + 5 + RGB_BITS +: LANE_BITS])
  );

  dtc_tile u_tile_7 (
    .clk_core   (tile_clk[7]),
    .rst_n      (tile_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out   (tile_raw_out[7*TILE_OUT_BITS +: TILE_CHAINS]),
    .west_valid (west_valid[7]),
    .west_data  (west_data[7*LANE_BITS +: LANE_BITS]),
    .ctl_run    (tile_run),
    .ctl_hash   (tile_hash),
    .east_valid (tile_raw_out[7*TILE_OUT_BITS + TILE_CHAINS]),
    .east_data  (tile_raw_out[7*TILE_OUT_BITS + TILE_CHAINS + 1 +: RGB_BITS]),
    .sig_valid  (tile_raw_out[7*TILE_OUT_BITS + TILE_CHAINS + 1 + RGB_BITS]),
    .sig_col    (tile_raw_out[7*TILE_OUT_BITS + TILE_CHAINS + 2 + RGB_BITS +: 3]),
    .sig_data   (tile_raw_out[7*TILE_OUT_BITS + TILE_CHAINS + 5 + RGB_BITS +: LANE_BITS])
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // Top chains are stitched on the database after synthesis.
  assign scan_out = {{TOP_CHAINS{1'b0}}, tile_scan_out};

  // ==========================================================================
  // Isolation enable checks
  // ==========================================================================

  // The paths from iso_en through the clamps are timed over two cycles, so
  // no register behind the clamps may take a tile output at the first edge
  // after iso_en changes. The egress lane registers load under advanced,
  // the signature strobe under hash_active and the signature select under
  // stage2_valid, and the strobe column is used only after a strobe. All
  // three must be off in that cycle, and the tiles must present no valid
  // beat or signature. In the cycle before the change and the one after it,
  // an enable may be on only while the valids that it qualifies are 0 at the
  // tiles.

  // A random start state can change iso_en before the first reset, so the
  // checks wait for one and look back only past it. Nothing else reads this
  // register, and synthesis removes it.
  logic core_reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      core_reset_seen <= 1'b1;
    end
  end

  iso_change_egress_idle: assert property (
    @(posedge clk_core) disable iff (core_reset)
    $past(core_reset_seen, 2) && $changed(iso_en) |-> !u_egress.advanced
  );

  iso_change_strobe_idle: assert property (
    @(posedge clk_core) disable iff (core_reset)
    $past(core_reset_seen, 2) && $changed(iso_en) |-> !hash_active
  );

  iso_change_select_idle: assert property (
    @(posedge clk_core) disable iff (core_reset)
    $past(core_reset_seen, 2) && $changed(iso_en) |-> !u_compare.stage2_valid
  );

  iso_change_tiles_idle: assert property (
    @(posedge clk_core) disable iff (core_reset)
    $past(core_reset_seen, 2) && $changed(iso_en) |-> (tile_raw_east_valid == '0) && (tile_raw_sig_valid == '0)
  );

  iso_before_change_nothing_taken: assert property (
    @(posedge clk_core) disable iff (core_reset)
    $past(core_reset_seen, 2) && $changed(iso_en) |-> !($past(u_egress.advanced) && ($past(tile_raw_east_valid) != '0))
                                         && !($past(hash_active) && ($past(tile_raw_sig_valid) != '0))
                                         && !$past(u_compare.stage2_valid)
  );

  iso_after_change_nothing_taken: assert property (
    @(posedge clk_core) disable iff (core_reset)
    $past(core_reset_seen, 2) && ($past(iso_en) != $past(iso_en, 2)) |-> !(u_egress.advanced && (tile_raw_east_valid != '0))
                                                            && !(hash_active && (tile_raw_sig_valid != '0))
                                                            && !u_compare.stage2_valid
  );

endmodule
