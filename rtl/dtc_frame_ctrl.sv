// ============================================================================
// dtc_frame_ctrl.sv: command dispatch, frame passes and fetch requests
// ============================================================================

module dtc_frame_ctrl
  import dtc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Command slot
  input  logic                      cmd_valid,
  input  logic [1:0]                cmd_code,
  input  logic                      cmd_full,
  input  logic [COORD_BITS-1:0]     cmd_panel_w,
  input  logic [COORD_BITS-1:0]     cmd_panel_h,
  input  logic [DESCS_BITS-1:0]     cmd_desc,
  output logic                      cmd_take,

  // Power sequencer and BIST
  input  logic [1:0]                power_state,
  output logic                      sleep_start,
  output logic                      wake_start,
  input  logic                      bist_busy,
  input  logic                      bist_done,
  output logic                      bist_start,

  // Frame
  output logic                      frame_start,
  output logic                      hash_active,
  output logic                      full_refresh,
  output logic [TX_BITS-1:0]        panel_nx,
  output logic [TY_BITS-1:0]        panel_ny,
  output logic [COORD_BITS-1:0]     panel_w,
  output logic [COORD_BITS-1:0]     panel_h,
  output logic [DESCS_BITS-1:0]     desc_new,
  output logic [DESCS_BITS-1:0]     desc_old,
  input  logic                      compare_done,
  output logic                      coalesce_start,
  input  logic                      coalesce_done,

  // Rectangles and window headers
  input  logic                      rect_valid,
  input  logic [RECT_BITS-1:0]      rect_data,
  output logic                      rect_take,
  output logic                      hdr_push,
  output logic [COORD_BITS-1:0]     hdr_x0,
  output logic [COORD_BITS-1:0]     hdr_y0,
  output logic [COORD_BITS-1:0]     hdr_x1,
  output logic [COORD_BITS-1:0]     hdr_y1,
  input  logic                      hdr_full,
  input  logic                      egress_room,
  input  logic                      egress_idle,

  // Tile pass control
  output logic                      tile_run,
  output logic                      tile_hash,
  output logic                      tiles_advanced,

  // West port
  input  logic [LANES-1:0]          west_valid,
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

  // Status
  output logic                      st_frame_busy,
  output logic [15:0]               st_frame_count,
  output logic [15:0]               st_windows
);

  localparam int BEAT_BITS   = 20;
  localparam int WINDOW_BITS = 11;

  typedef enum logic [2:0] {
    IDLE,
    WAKE_FOR_FRAME,
    WAKE_ONLY,
    SLEEP_WAIT,
    BIST_WAIT,
    HASH,
    BLEND
  } state_t;

  typedef enum logic [1:0] {
    CANCEL_RAISE,
    CANCEL_DROP,
    CANCEL_DONE
  } cancel_t;

  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_HEADER,
    WINDOW_REQUEST
  } window_t;

  state_t  state;
  cancel_t cancel_state;
  window_t window_state;

  // ==========================================================================
  // Fetch cancel after a core reset
  // ==========================================================================

  logic cancel_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      cancel_state <= CANCEL_RAISE;
    end else begin
      case (cancel_state)
        CANCEL_RAISE: begin
          if (west_cancel_ack) begin
            cancel_state <= CANCEL_DROP;
          end
        end
        CANCEL_DROP: begin
          if (!west_cancel_ack) begin
            cancel_state <= CANCEL_DONE;
          end
        end
        default: begin
          cancel_state <= CANCEL_DONE;
        end
      endcase
    end
  end

  assign west_cancel = (cancel_state == CANCEL_RAISE);
  assign cancel_done = (cancel_state == CANCEL_DONE);

  // ==========================================================================
  // Command take
  // ==========================================================================

  // The slot's valid stays high until the handshake returns, so a command is
  // taken only after valid has been seen low since the previous take.
  logic take_armed;
  logic awake;
  logic asleep;
  logic take_kick;
  logic take_sleep;
  logic take_wake;
  logic take_bist;

  assign awake      = (power_state == POWER_AWAKE);
  assign asleep     = (power_state == POWER_ASLEEP);
  assign cmd_take   = cmd_valid && take_armed && (state == IDLE) && !bist_busy && (awake || asleep);
  assign take_kick  = cmd_take && (cmd_code == CMD_KICK);
  assign take_sleep = cmd_take && (cmd_code == CMD_SLEEP);
  assign take_wake  = cmd_take && (cmd_code == CMD_WAKE);
  assign take_bist  = cmd_take && (cmd_code == CMD_BIST);

  always_ff @(posedge clk) begin
    if (reset) begin
      take_armed <= 1'b0;
    end else if (cmd_take) begin
      take_armed <= 1'b0;
    end else if (!cmd_valid) begin
      take_armed <= 1'b1;
    end
  end

  // ==========================================================================
  // Committed frame
  // ==========================================================================

  // W and H are at most 2,560 and 2,880, so the tile counts fit six bits
  logic [TX_BITS-1:0] columns;
  logic [TY_BITS-1:0] rows;
  logic               panel_changed;

  assign columns = cmd_panel_w[COORD_BITS-1:6] + TX_BITS'(cmd_panel_w[5:0] != '0);
  assign rows    = cmd_panel_h[COORD_BITS-1:6] + TY_BITS'(cmd_panel_h[5:0] != '0);

  // panel_w and panel_h still hold the previous frame's PANEL, or 0 after a
  // core reset. A stored word describes the panel only inside the panel of
  // the frame that wrote it, so a new PANEL forces a full refresh.
  assign panel_changed = (cmd_panel_w != panel_w) || (cmd_panel_h != panel_h);

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_new <= '0;
      desc_old <= '0;
      panel_w  <= '0;
      panel_h  <= '0;
      panel_nx <= '0;
      panel_ny <= '0;
    end else if (take_kick) begin
      desc_new <= cmd_desc;
      desc_old <= desc_new;
      panel_w  <= cmd_panel_w;
      panel_h  <= cmd_panel_h;
      panel_nx <= columns;
      panel_ny <= rows;
    end
  end

  // ==========================================================================
  // Frame sequence
  // ==========================================================================

  logic                   hash_complete;
  logic                   frame_end;
  logic                   frame_ended;
  logic                   compare_seen;
  logic                   coalesce_seen;
  logic                   beat;
  logic [BEAT_BITS-1:0]   hash_beats_left;
  logic [WINDOW_BITS-1:0] window_count;
  logic [WINDOW_BITS-1:0] last_windows;

  // The beat count and flags are loaded in the first cycle of the pass
  assign hash_complete = (state == HASH) && !frame_start && compare_seen && (hash_beats_left == '0);
  assign frame_end     = (state == BLEND) && coalesce_seen && !rect_valid && (window_state == WINDOW_IDLE) && egress_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      state          <= IDLE;
      sleep_start    <= 1'b0;
      wake_start     <= 1'b0;
      bist_start     <= 1'b0;
      frame_start    <= 1'b0;
      coalesce_start <= 1'b0;
      full_refresh   <= 1'b1;
      st_frame_busy  <= 1'b0;
      st_frame_count <= '0;
      last_windows   <= '0;
      frame_ended    <= 1'b0;
    end else begin
      sleep_start    <= 1'b0;
      wake_start     <= 1'b0;
      bist_start     <= 1'b0;
      frame_start    <= 1'b0;
      coalesce_start <= 1'b0;

      // The counters follow the frame end by a cycle. A kick taken in that
      // cycle keeps the busy flag set.
      frame_ended <= frame_end;
      if (frame_ended) begin
        st_frame_busy  <= 1'b0;
        st_frame_count <= st_frame_count + 1'b1;
        last_windows   <= window_count;
      end

      case (state)
        IDLE: begin
          if (take_kick) begin
            st_frame_busy <= 1'b1;
            full_refresh  <= full_refresh || cmd_full || panel_changed;
            if (awake) begin
              state       <= HASH;
              frame_start <= 1'b1;
            end else begin
              state      <= WAKE_FOR_FRAME;
              wake_start <= 1'b1;
            end
          end else if (take_sleep && awake) begin
            state       <= SLEEP_WAIT;
            sleep_start <= 1'b1;
          end else if (take_wake && asleep) begin
            state      <= WAKE_ONLY;
            wake_start <= 1'b1;
          end else if (take_bist) begin
            state        <= BIST_WAIT;
            bist_start   <= 1'b1;
            full_refresh <= 1'b1;
          end
        end

        WAKE_FOR_FRAME: begin
          if (awake) begin
            state       <= HASH;
            frame_start <= 1'b1;
          end
        end

        WAKE_ONLY: begin
          if (awake) begin
            state <= IDLE;
          end
        end

        SLEEP_WAIT: begin
          if (asleep) begin
            state <= IDLE;
          end
        end

        BIST_WAIT: begin
          if (bist_done) begin
            state <= IDLE;
          end
        end

        HASH: begin
          if (hash_complete) begin
            state          <= BLEND;
            coalesce_start <= 1'b1;
            full_refresh   <= 1'b0;
          end
        end

        BLEND: begin
          if (frame_end) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign hash_active = (state == HASH);
  assign st_windows  = 16'(last_windows);

  // Hash beats, counted a cycle late to keep the west port off the counter,
  // and completion flags of the compare and coalesce units
  always_ff @(posedge clk) begin
    if (reset) begin
      beat            <= 1'b0;
      hash_beats_left <= '0;
      compare_seen    <= 1'b0;
      coalesce_seen   <= 1'b0;
    end else if (frame_start) begin
      beat            <= 1'b0;
      hash_beats_left <= {panel_ny, 14'd0} + {2'd0, panel_ny, 12'd0};
      compare_seen    <= 1'b0;
      coalesce_seen   <= 1'b0;
    end else begin
      beat <= west_ready && (west_valid != '0);
      if (state == HASH && beat && hash_beats_left != '0) begin
        hash_beats_left <= hash_beats_left - 1'b1;
      end
      if (compare_done) begin
        compare_seen <= 1'b1;
      end
      if (coalesce_done) begin
        coalesce_seen <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Windows
  // ==========================================================================

  logic [COORD_BITS-1:0] rect_x1;
  logic [COORD_BITS-1:0] rect_y1;
  logic [COORD_BITS-1:0] panel_x_last;
  logic [COORD_BITS-1:0] panel_y_last;
  logic                  rect_x_edge;
  logic                  rect_y_edge;
  logic                  request_pending;
  logic                  request_taken;

  assign panel_x_last  = panel_w - 1'b1;
  assign panel_y_last  = panel_h - 1'b1;
  // Only a rectangle that reaches the last screen-tile column or row is
  // clipped, because W - 1 and H - 1 lie in that column and row.
  assign rect_x1       = {rect_data[TX_BITS +: TX_BITS], 6'h3F};
  assign rect_y1       = {rect_data[3*TX_BITS +: TY_BITS], 6'h3F};
  assign rect_x_edge   = (rect_data[TX_BITS +: TX_BITS] + 1'b1 == panel_nx);
  assign rect_y_edge   = (rect_data[3*TX_BITS +: TY_BITS] + 1'b1 == panel_ny);
  assign rect_take     = (state == BLEND) && (window_state == WINDOW_IDLE) && rect_valid;
  assign hdr_push      = (window_state == WINDOW_HEADER) && !hdr_full;
  assign request_taken = west_req_valid && west_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_state    <= WINDOW_IDLE;
      window_count    <= '0;
      request_pending <= 1'b0;
      west_req_hash   <= 1'b0;
      west_req_x0     <= '0;
      west_req_y0     <= '0;
      west_req_x1     <= '0;
      west_req_y1     <= '0;
    end else begin
      if (frame_start) begin
        window_count    <= '0;
        request_pending <= 1'b1;
        west_req_hash   <= 1'b1;
        west_req_x0     <= '0;
        west_req_y0     <= '0;
        west_req_x1     <= panel_x_last;
        west_req_y1     <= panel_y_last;
      end else if (request_taken) begin
        request_pending <= 1'b0;
      end

      case (window_state)
        WINDOW_IDLE: begin
          if (rect_take) begin
            window_state  <= WINDOW_HEADER;
            west_req_hash <= 1'b0;
            west_req_x0   <= {rect_data[0 +: TX_BITS], 6'd0};
            west_req_y0   <= {rect_data[2*TX_BITS +: TY_BITS], 6'd0};
            west_req_x1   <= rect_x_edge ? panel_x_last : rect_x1;
            west_req_y1   <= rect_y_edge ? panel_y_last : rect_y1;
          end
        end

        WINDOW_HEADER: begin
          if (hdr_push) begin
            window_state    <= WINDOW_REQUEST;
            window_count    <= window_count + 1'b1;
            request_pending <= 1'b1;
          end
        end

        default: begin
          if (request_taken) begin
            window_state <= WINDOW_IDLE;
          end
        end
      endcase
    end
  end

  assign west_req_valid = request_pending && cancel_done;
  assign hdr_x0         = west_req_x0;
  assign hdr_y0         = west_req_y0;
  assign hdr_x1         = west_req_x1;
  assign hdr_y1         = west_req_y1;

  // ==========================================================================
  // Tile pass control
  // ==========================================================================

  // west_ready loads tile_run at the edge at which every tile loads its own
  // ctl_run register, so it is 1 in exactly the cycles in which the tiles
  // advance. tiles_advanced is the same value, kept at 0 in the hash pass
  // because the egress takes no beat there.
  logic pass_run;

  always_comb begin
    case (state)
      HASH:    pass_run = 1'b1;
      BLEND:   pass_run = egress_room;
      default: pass_run = 1'b0;
    endcase
  end

  assign tile_run  = pass_run && awake && cancel_done;
  assign tile_hash = (state == HASH);

  always_ff @(posedge clk) begin
    if (reset) begin
      west_ready     <= 1'b0;
      tiles_advanced <= 1'b0;
    end else begin
      west_ready     <= tile_run;
      tiles_advanced <= tile_run && (state == BLEND);
    end
  end

endmodule
