// ============================================================================
// dtc_egress.sv: window headers, skid buffer and east registers
// ============================================================================

module dtc_egress
  import dtc_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,

  // Window headers from frame control
  input  logic                      hdr_push,
  input  logic [COORD_BITS-1:0]     hdr_x0,
  input  logic [COORD_BITS-1:0]     hdr_y0,
  input  logic [COORD_BITS-1:0]     hdr_x1,
  input  logic [COORD_BITS-1:0]     hdr_y1,
  output logic                      hdr_full,

  // Blended beats from the tiles, behind their clamps
  input  logic                      tiles_advanced,
  input  logic [LANES-1:0]          tile_east_valid,
  input  logic [EAST_BITS-1:0]      tile_east_data,
  output logic                      room,
  output logic                      idle,

  // East port
  output logic [LANES-1:0]          east_valid,
  output logic [EAST_BITS-1:0]      east_data,
  output logic                      east_hdr_valid,
  output logic [COORD_BITS-1:0]     east_hdr_x0,
  output logic [COORD_BITS-1:0]     east_hdr_y0,
  output logic [COORD_BITS-1:0]     east_hdr_x1,
  output logic [COORD_BITS-1:0]     east_hdr_y1,
  input  logic                      east_ready
);

  localparam int HEADER_DEPTH  = 2;
  localparam int HEADER_BITS   = 4 * COORD_BITS;
  localparam int SKID_DEPTH    = 6;
  localparam int SKID_BITS     = $clog2(SKID_DEPTH + 1);
  localparam int SKID_INDEX    = $clog2(SKID_DEPTH);
  localparam int COLUMN_BITS   = COORD_BITS - 3;
  localparam int COUNT_BITS    = SKID_BITS + 1;

  // ==========================================================================
  // Header queue
  // ==========================================================================

  // Two entries keep a third window out of the tiles, which the latency
  // bound of the skid buffer below rests on.
  logic [HEADER_BITS-1:0] header_entry [HEADER_DEPTH];
  logic                   header_write_index;
  logic                   header_read_index;
  logic [1:0]             header_count;
  logic                   header_pop;
  logic                   header_push;
  logic [HEADER_BITS-1:0] header_head;

  assign hdr_full    = (header_count == 2'(HEADER_DEPTH));
  assign header_push = hdr_push && !hdr_full;
  assign header_head = header_entry[header_read_index];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < HEADER_DEPTH; index++) begin
        header_entry[index] <= '0;
      end
      header_write_index <= 1'b0;
      header_read_index  <= 1'b0;
      header_count       <= '0;
    end else begin
      if (header_push) begin
        header_entry[header_write_index] <= {hdr_y1, hdr_x1, hdr_y0, hdr_x0};
        header_write_index               <= !header_write_index;
      end
      if (header_pop) begin
        header_read_index <= !header_read_index;
      end
      if (header_push && !header_pop) begin
        header_count <= header_count + 1'b1;
      end else if (header_pop && !header_push) begin
        header_count <= header_count - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Lane registers
  // ==========================================================================

  // A tile holds its last beat while frozen, so a beat is taken only in the
  // cycle after one in which the tiles advanced. These registers keep the
  // tile outputs off the skid write enable, which spans the whole column.
  logic                   advanced;
  logic [LANES-1:0]       lane_valid;
  logic [EAST_BITS-1:0]   lane_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      advanced   <= 1'b0;
      lane_valid <= '0;
      lane_data  <= '0;
    end else begin
      advanced   <= tiles_advanced;
      lane_valid <= advanced ? tile_east_valid : '0;
      if (advanced) begin
        lane_data <= tile_east_data;
      end
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // room is loaded at edge m from the values of cycle m - 1, tile_run
  // follows it in cycle m, the tiles' ctl_run and west_ready load it at edge
  // m + 1, the tiles advance at edge m + 2, the lane registers take the beat
  // at edge m + 3 and the skid buffer captures it at edge m + 4. room counts
  // every beat that can still reach the skid buffer whatever room does next:
  // the fill, the lane registers, the advance just made (its valid bits are
  // not read, to keep the tile outputs off this path), the advance about to
  // be made and room itself. It rises only while that count is five or
  // less, so the count never exceeds six and the skid buffer has six
  // entries.
  //
  // With east_ready at 1 the skid buffer is read in every cycle except the
  // one in which a header is sent. That header lifts the count to six for one
  // cycle, room falls for that cycle, and the tiles hold at edge h + 3 for a
  // header sent at edge h. Each beat behind the header loses one edge,
  // either in the skid buffer or in the tiles, and beats that enter the tiles
  // after edge h + 2 lose nothing. The request of a window is made only
  // after its header has entered the two-entry header queue, so its first
  // beat enters the tiles three edges after the header two windows back has
  // been sent at the earliest. At most two headers, those of the beat's own
  // window and of the one before it, therefore cost a beat an edge, and the
  // latency of 15 edges grows to 17 at most for any train of windows.
  //
  // The registered east_ready is not used: it cannot promise that a beat
  // will leave, and stopping the tiles on it only costs throughput.
  logic                   capture;
  logic [COUNT_BITS-1:0]  committed;
  logic [LANES-1:0]       skid_valid [SKID_DEPTH];
  logic [EAST_BITS-1:0]   skid_data  [SKID_DEPTH];
  logic [SKID_INDEX-1:0]  skid_write_index;
  logic [SKID_INDEX-1:0]  skid_read_index;
  logic [SKID_BITS-1:0]   skid_fill;
  logic                   skid_pop;

  assign capture   = (lane_valid != '0);
  assign committed = COUNT_BITS'(skid_fill)
                   + COUNT_BITS'(capture)
                   + COUNT_BITS'(advanced)
                   + COUNT_BITS'(tiles_advanced)
                   + COUNT_BITS'(room);

  function automatic logic [SKID_INDEX-1:0] skid_next(input logic [SKID_INDEX-1:0] index);
    return (index == SKID_INDEX'(SKID_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < SKID_DEPTH; index++) begin
        skid_valid[index] <= '0;
        skid_data[index]  <= '0;
      end
      skid_write_index <= '0;
      skid_read_index  <= '0;
      skid_fill        <= '0;
      room             <= 1'b0;
    end else begin
      if (capture) begin
        skid_valid[skid_write_index] <= lane_valid;
        skid_data[skid_write_index]  <= lane_data;
        skid_write_index             <= skid_next(skid_write_index);
      end
      if (skid_pop) begin
        skid_read_index <= skid_next(skid_read_index);
      end
      if (capture && !skid_pop) begin
        skid_fill <= skid_fill + 1'b1;
      end else if (skid_pop && !capture) begin
        skid_fill <= skid_fill - 1'b1;
      end
      room <= (committed < COUNT_BITS'(SKID_DEPTH));
    end
  end

  // ==========================================================================
  // Window sequence and east output register
  // ==========================================================================

  // east_ready enables only the output register, the skid read side and the
  // window counters, and comes last in their enables. A header goes out only
  // after the last pixel beat of the window before it.
  logic                   offered;
  logic                   out_free;
  logic                   in_window;
  logic                   header_ready;
  logic                   pixel_ready;
  logic                   window_end;
  logic [COLUMN_BITS-1:0] columns_last;
  logic [COLUMN_BITS-1:0] columns_left;
  logic [COORD_BITS-1:0]  rows_left;
  logic [COORD_BITS-1:0]  head_x0;
  logic [COORD_BITS-1:0]  head_y0;
  logic [COORD_BITS-1:0]  head_x1;
  logic [COORD_BITS-1:0]  head_y1;
  logic [COLUMN_BITS-1:0] head_width;
  logic [COORD_BITS-1:0]  head_height;

  assign {head_y1, head_x1, head_y0, head_x0} = header_head;
  assign head_width  = COLUMN_BITS'((head_x1 - head_x0) >> 3);
  assign head_height = head_y1 - head_y0;

  assign header_ready = !in_window && (header_count != '0);
  assign pixel_ready  = in_window && (skid_fill != '0);
  assign window_end   = (columns_left == '0) && (rows_left == '0);
  assign out_free     = !offered || east_ready;
  assign header_pop   = out_free && header_ready;
  assign skid_pop     = out_free && pixel_ready;

  // Next state of the output stage once its beat has gone
  logic                   next_in_window;
  logic [COLUMN_BITS-1:0] next_columns_left;
  logic [COORD_BITS-1:0]  next_rows_left;

  always_comb begin
    next_in_window    = in_window;
    next_columns_left = columns_left;
    next_rows_left    = rows_left;
    if (header_ready) begin
      next_in_window    = 1'b1;
      next_columns_left = head_width;
      next_rows_left    = head_height;
    end else if (pixel_ready) begin
      next_in_window    = !window_end;
      next_columns_left = (columns_left == '0) ? columns_last : columns_left - 1'b1;
      next_rows_left    = (columns_left == '0) ? rows_left - 1'b1 : rows_left;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offered        <= 1'b0;
      east_valid     <= '0;
      east_data      <= '0;
      east_hdr_valid <= 1'b0;
      east_hdr_x0    <= '0;
      east_hdr_y0    <= '0;
      east_hdr_x1    <= '0;
      east_hdr_y1    <= '0;
      in_window      <= 1'b0;
      columns_last   <= '0;
      columns_left   <= '0;
      rows_left      <= '0;
    end else if (out_free) begin
      offered        <= header_ready || pixel_ready;
      east_hdr_valid <= header_ready;
      east_valid     <= pixel_ready ? skid_valid[skid_read_index] : '0;
      east_data      <= skid_data[skid_read_index];
      in_window      <= next_in_window;
      columns_left   <= next_columns_left;
      rows_left      <= next_rows_left;
      if (header_ready) begin
        east_hdr_x0  <= head_x0;
        east_hdr_y0  <= head_y0;
        east_hdr_x1  <= head_x1;
        east_hdr_y1  <= head_y1;
        columns_last <= head_width;
      end
    end
  end

  assign idle = !offered && !in_window && (header_count == '0) && (skid_fill == '0);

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

  skid_never_overflows: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    capture |-> (skid_fill != SKID_BITS'(SKID_DEPTH)) || skid_pop
  );

  committed_within_depth: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    committed <= COUNT_BITS'(SKID_DEPTH)
  );

  // With east_ready at 1, each header holds the tiles for one cycle alone
  header_holds_one_cycle: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    !$past(reset) && !$past(room) && $past(east_ready, 2) && $past(east_ready, 3) |-> room
  );

endmodule
