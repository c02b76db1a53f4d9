// ============================================================================
// dtc_ahb_regs.sv: AHB-Lite registers, commands and interrupt
// ============================================================================

module dtc_ahb_regs
  import dtc_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

  // AHB-Lite slave
  input  logic                              ahb_hsel,
  input  logic [11:0]                       ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [31:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic                              ahb_hreadyout,
  output logic                              ahb_hresp,
  output logic [31:0]                       ahb_hrdata,
  output logic                              irq,

  // Command slot
  output logic                              cmd_write,
  output logic [1:0]                        cmd_code,
  output logic                              cmd_full,
  output logic [COORD_BITS-1:0]             cmd_panel_w,
  output logic [COORD_BITS-1:0]             cmd_panel_h,
  output logic [DESCS_BITS-1:0]             cmd_desc,
  input  logic                              slot_busy,
  input  logic                              core_in_reset,

  // Core status snapshot
  input  logic                              st_frame_busy,
  input  logic [1:0]                        st_power_state,
  input  logic                              st_bist_busy,
  input  logic                              st_bist_done,
  input  logic [LAYERS-1:0]                 st_bist_fail,
  input  logic [LAYERS*SRAM_ADDR_BITS-1:0]  st_bist_addr,
  input  logic [3:0]                        st_bist_count,
  input  logic [15:0]                       st_frame_count,
  input  logic [15:0]                       st_windows,
  input  logic [3:0]                        st_sleep_count,
  input  logic [3:0]                        st_wake_count,
  input  logic                              st_load
);

  // Word addresses (byte offset / 4)
  localparam logic [9:0]  WORD_ID         = 10'd0;
  localparam logic [9:0]  WORD_CTRL       = 10'd1;
  localparam logic [9:0]  WORD_STATUS     = 10'd2;
  localparam logic [9:0]  WORD_IRQ_STATUS = 10'd3;
  localparam logic [9:0]  WORD_IRQ_ENABLE = 10'd4;
  localparam logic [9:0]  WORD_PANEL      = 10'd5;
  localparam logic [9:0]  WORD_FRAME      = 10'd6;
  localparam logic [9:0]  WORD_BIST       = 10'd7;
  localparam int          WORD_BIST_ADDR  = 8;
  localparam int          WORD_LAYER      = 16;

  // ID[7:4] base-layer set, ID[3:0] metal revision
  localparam logic [3:0]  ID_BASE_LAYERS  = 4'd2;
  localparam logic [3:0]  ID_REVISION     = 4'd1;
  localparam logic [31:0] ID_VALUE        = {24'h44_5443, ID_BASE_LAYERS, ID_REVISION};

  // Interrupt bits
  localparam int          IRQ_FRAME_DONE  = 0;
  localparam int          IRQ_BIST_DONE   = 1;
  localparam int          IRQ_ASLEEP      = 2;
  localparam int          IRQ_AWAKE       = 3;
  localparam int          IRQ_ABORT       = 4;
  localparam int          IRQ_BITS        = 5;

  function automatic logic [COORD_BITS-1:0] clamp_size(
    input logic [COORD_BITS-1:0] size,
    input logic [COORD_BITS-1:0] largest
  );
    if (size < COORD_BITS'(TILE_PIXELS)) begin
      return COORD_BITS'(TILE_PIXELS);
    end else if (size > largest) begin
      return largest;
    end
    return size;
  endfunction

  logic                  reset_last;
  logic                  transfer_start;
  logic                  data_phase;
  logic                  data_write;
  logic                  data_error;
  logic [9:0]            data_word;
  logic                  error_tail;
  logic                  command_access;
  logic                  command_wait;
  logic                  command_seen;
  logic                  command_blocked;
  logic                  ready;
  logic                  register_write;
  logic                  status_busy;
  logic [COORD_BITS-1:0] panel_width;
  logic [COORD_BITS-1:0] panel_height;
  logic [IRQ_BITS-1:0]   irq_status;
  logic [IRQ_BITS-1:0]   irq_enable;
  logic [31:0]           read_data;

  // ==========================================================================
  // Transfer front end
  // ==========================================================================

  assign transfer_start = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge clk) begin
    reset_last <= reset;
  end

  // A reset clears the front end in its first cycle, where a data phase still
  // waiting is ended, and from then on keeps one transfer taken during the
  // reset until the reset ends. The first-cycle branch is the final else, so
  // that an unknown reset_last at power-up takes it in a four-state RTL
  // simulation. In a netlist the power-up state clears only through a real
  // reset edge or through ahb_hready, which the bus holds high while no data
  // phase is ours.
  always_ff @(posedge clk) begin
    if (reset && reset_last) begin
      if (ahb_hready) begin
        data_phase <= transfer_start;
      end
    end else if (reset || ahb_hready) begin
      data_phase <= transfer_start;
    end else if (data_error) begin
      data_phase <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer_start) begin
      data_write <= ahb_hwrite;
      data_error <= ahb_hsize != 3'd2;
      data_word  <= ahb_haddr[11:2];
    end else if (reset && !(reset_last && data_phase)) begin
      data_write <= 1'b0;
      data_error <= 1'b0;
      data_word  <= '0;
    end
  end

  always_ff @(posedge clk) begin
    error_tail <= ~reset & data_phase & data_error;
  end

  // Command writes
  assign command_access = data_phase & data_write & ~data_error
                        & (data_word == WORD_CTRL || data_word == WORD_BIST);

  // Commands take one wait state, in which the write data is decoded, and
  // then wait for a free slot and a core out of reset. Ready never depends
  // on ahb_hwdata in the same cycle, to keep the port paths registered.
  assign command_blocked = command_seen & (slot_busy | core_in_reset);

  assign ready = ~data_phase | (command_access ? (command_wait & ~command_blocked) : ~data_error);

  assign ahb_hreadyout = reset ? (~reset_last | ~data_phase) : ready;
  assign ahb_hresp     = error_tail | (~reset & data_phase & data_error);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_wait <= 1'b0;
    end else begin
      command_wait <= command_access & ~ready;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      command_seen <= 1'b0;
      cmd_code     <= CMD_KICK;
      cmd_full     <= 1'b0;
    end else if (command_access && !command_wait) begin
      if (data_word == WORD_BIST) begin
        command_seen <= ahb_hwdata[0];
        cmd_code     <= CMD_BIST;
        cmd_full     <= 1'b0;
      end else begin
        command_seen <= (ahb_hwdata[0] | ahb_hwdata[2] | ahb_hwdata[3])
                      & ~(ahb_hwdata[0] & ahb_hwdata[2])
                      & ~(ahb_hwdata[0] & ahb_hwdata[3])
                      & ~(ahb_hwdata[2] & ahb_hwdata[3]);
        cmd_code     <= ahb_hwdata[2] ? CMD_SLEEP : (ahb_hwdata[3] ? CMD_WAKE : CMD_KICK);
        cmd_full     <= ahb_hwdata[0] & ahb_hwdata[1];
      end
    end
  end

  assign cmd_write = ~reset & command_access & command_wait & command_seen & ~slot_busy & ~core_in_reset;

  // Other writes end in their first data-phase cycle
  assign register_write = data_phase & data_write & ~data_error;

  // ==========================================================================
  // Panel and layer descriptors
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      panel_width  <= COORD_BITS'(MAX_WIDTH);
      panel_height <= COORD_BITS'(MAX_HEIGHT);
    end else if (register_write && data_word == WORD_PANEL) begin
      panel_width  <= clamp_size(ahb_hwdata[11:0], COORD_BITS'(MAX_WIDTH));
      panel_height <= clamp_size(ahb_hwdata[27:16], COORD_BITS'(MAX_HEIGHT));
    end
  end

  assign cmd_panel_w = panel_width;
  assign cmd_panel_h = panel_height;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    localparam logic [9:0] WORD_POS    = 10'(WORD_LAYER + 4 * layer);
    localparam logic [9:0] WORD_SIZE   = 10'(WORD_LAYER + 4 * layer + 1);
    localparam logic [9:0] WORD_ENABLE = 10'(WORD_LAYER + 4 * layer + 2);

    logic [DESC_BITS-1:0] descriptor;

    always_ff @(posedge clk) begin
      if (reset) begin
        descriptor <= '0;
      end else if (register_write) begin
        if (data_word == WORD_POS) begin
          descriptor[DESC_X0 +: COORD_BITS] <= ahb_hwdata[11:0];
          descriptor[DESC_Y0 +: COORD_BITS] <= ahb_hwdata[27:16];
        end
        if (data_word == WORD_SIZE) begin
          descriptor[DESC_W +: COORD_BITS] <= ahb_hwdata[11:0];
          descriptor[DESC_H +: COORD_BITS] <= ahb_hwdata[27:16];
        end
        if (data_word == WORD_ENABLE) begin
          descriptor[DESC_ENABLE] <= ahb_hwdata[0];
        end
      end
    end

    assign cmd_desc[layer*DESC_BITS +: DESC_BITS] = descriptor;
  end

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  logic [15:0]         seen_frame_count;
  logic [3:0]          seen_bist_count;
  logic [3:0]          seen_sleep_count;
  logic [3:0]          seen_wake_count;
  logic                seen_core_reset;
  logic                baseline_due;
  logic                snapshot_new;
  logic [IRQ_BITS-1:0] irq_event;
  logic [IRQ_BITS-1:0] irq_clear;
  logic [1:0]          command_loads;
  logic                command_owed;

  assign status_busy = st_frame_busy
                     | st_bist_busy
                     | (st_power_state == POWER_SLEEPING)
                     | (st_power_state == POWER_WAKING);

  // The first snapshot after either reset, and any that arrives while the
  // core is in reset, is only a baseline for the counts. A count cleared by
  // a core reset or first seen after a fabric reset is then never taken as
  // an event, while every later snapshot is compared with the one before.
  always_ff @(posedge clk) begin
    if (reset || core_in_reset) begin
      baseline_due <= 1'b1;
    end else if (st_load) begin
      baseline_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot_new <= 1'b0;
    end else begin
      snapshot_new <= st_load & ~baseline_due & ~core_in_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_frame_count <= '0;
      seen_bist_count  <= '0;
      seen_sleep_count <= '0;
      seen_wake_count  <= '0;
      seen_core_reset  <= 1'b1;
    end else begin
      seen_frame_count <= st_frame_count;
      seen_bist_count  <= st_bist_count;
      seen_sleep_count <= st_sleep_count;
      seen_wake_count  <= st_wake_count;
      seen_core_reset  <= core_in_reset;
    end
  end

  // A command that the core has taken shows in the status only some cycles
  // later, and the slot may be empty by then. The command is owed until two
  // snapshots have been loaded after the slot emptied, because the second
  // is taken by the core after the slot emptied, so after the take.
  always_ff @(posedge clk) begin
    if (reset || core_in_reset) begin
      command_loads <= '0;
    end else if (slot_busy) begin
      command_loads <= 2'd2;
    end else if (st_load && command_loads != '0) begin
      command_loads <= command_loads - 1'b1;
    end
  end

  assign command_owed = slot_busy | (command_loads != '0);

  assign irq_event[IRQ_FRAME_DONE] = snapshot_new & (st_frame_count != seen_frame_count);
  assign irq_event[IRQ_BIST_DONE]  = snapshot_new & (st_bist_count != seen_bist_count);
  assign irq_event[IRQ_ASLEEP]     = snapshot_new & (st_sleep_count != seen_sleep_count);
  assign irq_event[IRQ_AWAKE]      = snapshot_new & (st_wake_count != seen_wake_count);
  assign irq_event[IRQ_ABORT]      = core_in_reset & ~seen_core_reset & (status_busy | command_owed);

  assign irq_clear = (register_write && data_word == WORD_IRQ_STATUS) ? ahb_hwdata[IRQ_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      if (register_write && data_word == WORD_IRQ_ENABLE) begin
        irq_enable <= ahb_hwdata[IRQ_BITS-1:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    read_data = '0;
    case (data_word)
      WORD_ID:         read_data = ID_VALUE;
      WORD_STATUS:     read_data[6:0] = {st_bist_busy, st_power_state, 1'b0, core_in_reset, slot_busy, status_busy};
      WORD_IRQ_STATUS: read_data[IRQ_BITS-1:0] = irq_status;
      WORD_IRQ_ENABLE: read_data[IRQ_BITS-1:0] = irq_enable;
      WORD_PANEL:      read_data = {4'd0, panel_height, 4'd0, panel_width};
      WORD_FRAME:      read_data = {st_windows, st_frame_count};
      WORD_BIST:       read_data[13:0] = {st_bist_fail, 6'd0, st_bist_done, st_bist_busy};
      default:         read_data = '0;
    endcase

    for (int sram = 0; sram < LAYERS; sram++) begin
      if (data_word == 10'(WORD_BIST_ADDR + sram)) begin
        read_data[SRAM_ADDR_BITS-1:0] = st_bist_addr[sram*SRAM_ADDR_BITS +: SRAM_ADDR_BITS];
      end
    end

    for (int layer = 0; layer < LAYERS; layer++) begin
      if (data_word == 10'(WORD_LAYER + 4 * layer)) begin
        read_data = {4'd0, cmd_desc[layer*DESC_BITS + DESC_Y0 +: COORD_BITS],
                     4'd0, cmd_desc[layer*DESC_BITS + DESC_X0 +: COORD_BITS]};
      end
      if (data_word == 10'(WORD_LAYER + 4 * layer + 1)) begin
        read_data = {4'd0, cmd_desc[layer*DESC_BITS + DESC_H +: COORD_BITS],
                     4'd0, cmd_desc[layer*DESC_BITS + DESC_W +: COORD_BITS]};
      end
      if (data_word == 10'(WORD_LAYER + 4 * layer + 2)) begin
        read_data = {31'd0, cmd_desc[layer*DESC_BITS + DESC_ENABLE]};
      end
    end
  end

  assign ahb_hrdata = read_data;

endmodule
