// ============================================================================
// dtc_tb_east.sv: compressor model and east window checks
// ============================================================================

`timescale 1ns / 1ps

module dtc_tb_east
  import dtc_tb_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  longint        core_cycle,
  input  logic          checks_on,
  input  logic          hash_busy,

  input  logic [7:0]    east_valid,
  input  logic [239:0]  east_data,
  input  logic          east_hdr_valid,
  input  logic [11:0]   east_hdr_x0,
  input  logic [11:0]   east_hdr_y0,
  input  logic [11:0]   east_hdr_x1,
  input  logic [11:0]   east_hdr_y1,
  output logic          east_ready
);

  // A pixel beat may take at most LATENCY_LIMIT edges from the tile west
  // input register to the east output register while the east port does
  // not stall. A stall reaches the tiles through the skid buffer's fill and
  // room, and holds them until the skid buffer has drained, which ends
  // within STALL_REACH edges of the last cycle with east_ready low. A beat
  // is therefore checked when east_ready was high from STALL_REACH edges
  // before it was taken until it was offered.
  localparam int LATENCY_LIMIT    = 17;
  localparam int STALL_REACH      = 8;

  // Ready patterns
  localparam int READY_ALWAYS     = 0;
  localparam int READY_RANDOM     = 1;
  localparam int READY_PERIODIC   = 2;
  localparam int READY_WAIT_VALID = 3;

  window_record expected[$];

  int           ready_mode     = READY_ALWAYS;
  int           ready_a        = 0;
  int           ready_b        = 0;
  bit           hold_for_offer = 1'b0;
  bit [31:0]    rng            = 32'h0BAD_CAFE;

  // Frame of unchecked windows, while a frame that is to be aborted runs
  bit           aborted_mode   = 1'b0;
  frame_content aborted_frame  = null;

  // Window being received
  bit           in_window      = 1'b0;
  window_record current        = null;
  frame_content content        = null;
  int           win_x0         = 0;
  int           win_y0         = 0;
  int           win_x1         = 0;
  int           win_y1         = 0;
  int           per_row        = 1;
  longint       beat_index     = 0;
  longint       total_beats    = 0;
  bit [31:0]    crc            = 32'hFFFF_FFFF;
  bit           pixel_error    = 1'b0;
  bit           mask_error     = 1'b0;

  // Offered beat kept for the hold check
  bit           held           = 1'b0;
  logic         held_header    = 1'b0;
  logic [7:0]   held_valid     = 8'h00;
  logic [239:0] held_data      = '0;
  logic [47:0]  held_coords    = '0;

  int           reset_low      = 0;
  longint       headers        = 0;
  longint       pixel_beats    = 0;
  longint       stall_cycles   = 0;
  int           hash_passes    = 0;
  int           hash_held      = 0;
  bit           hash_low       = 1'b0;
  logic         hash_before    = 1'b0;

  // Latency of the beats checked against LATENCY_LIMIT
  longint       ready_low_cycle   = 0;
  longint       latency_checked   = 0;
  longint       latency_unchecked = 0;
  longint       latency_over      = 0;
  int           latency_worst     = 0;

  initial east_ready = 1'b0;

  function automatic bit [31:0] noise();
    return next_random(rng);
  endfunction

  // ==========================================================================
  // Window start and pixel beats
  // ==========================================================================

  function automatic void take_header();
    headers++;
    win_x0      = int'(east_hdr_x0);
    win_y0      = int'(east_hdr_y0);
    win_x1      = int'(east_hdr_x1);
    win_y1      = int'(east_hdr_y1);
    current     = null;
    content     = null;
    pixel_error = 1'b0;
    mask_error  = 1'b0;
    crc         = 32'hFFFF_FFFF;
    beat_index  = 0;
    if (win_x1 < win_x0 || win_y1 < win_y0) begin
      bench_fail($sformatf("window header (%0d,%0d)-(%0d,%0d) is empty", win_x0, win_y0, win_x1, win_y1));
      return;
    end
    per_row     = ceil_div(win_x1 - win_x0 + 1, LANE_COUNT);
    total_beats = longint'(per_row) * (win_y1 - win_y0 + 1);
    in_window   = 1'b1;

    if (aborted_mode) begin
      content = aborted_frame;
      return;
    end
    if (expected.size() == 0) begin
      bench_fail($sformatf("unexpected window header (%0d,%0d)-(%0d,%0d)", win_x0, win_y0, win_x1, win_y1));
      return;
    end
    current = expected.pop_front();
    content = current.content;
    if (current.x0 != win_x0 || current.y0 != win_y0 || current.x1 != win_x1 || current.y1 != win_y1) begin
      bench_fail($sformatf("frame %0d window %0d header (%0d,%0d)-(%0d,%0d), expected (%0d,%0d)-(%0d,%0d)",
                           current.frame, content.windows_sent + 1, win_x0, win_y0, win_x1, win_y1,
                           current.x0, current.y0, current.x1, current.y1));
    end
    if (!content.header_seen) content.first_header_cycle = core_cycle;
    content.header_seen = 1'b1;
    content.windows_sent++;
    content.east_beats++;
    content.last_beat_cycle = core_cycle;
  endfunction

  function automatic void take_pixels();
    int         row;
    int         n;
    int         count;
    int         x;
    int         y;
    logic [7:0] mask;
    bit [29:0]  pixel;
    bit [29:0]  model;

    pixel_beats++;
    row   = int'(beat_index / per_row);
    n     = int'(beat_index % per_row);
    y     = win_y0 + row;
    count = win_x1 - win_x0 + 1 - 8 * n;
    if (count > 8) count = 8;
    mask  = 8'((9'h1 << count) - 1);
    if (east_valid !== mask && !mask_error) begin
      bench_fail($sformatf("window (%0d,%0d)-(%0d,%0d) beat %0d has lanes %02h, expected %02h",
                           win_x0, win_y0, win_x1, win_y1, beat_index, east_valid, mask));
      mask_error = 1'b1;
    end

    for (int k = 0; k < LANE_COUNT; k++) begin
      if (mask[k]) begin
        x     = win_x0 + 8 * n + k;
        pixel = east_data[30*k +: 30];
        crc   = crc_update(crc, {2'b00, pixel});
        if (content != null && !pixel_error) begin
          model = content.blended(x, y);
          if (pixel !== model) begin
            bench_fail($sformatf("frame %0d pixel (%0d,%0d) lane %0d beat %0d is %08h, blend gives %08h;%s",
                                 content.number, x, y, k, beat_index, pixel, model, content.describe(x, y)));
            pixel_error = 1'b1;
          end
        end
      end
    end

    if (current != null) begin
      content.east_beats++;
      content.last_beat_cycle = core_cycle;
      if (content.first_pixel_time == 0) content.first_pixel_time = $realtime;
      content.last_pixel_time = $realtime;
    end

    beat_index++;
    if (beat_index == total_beats) begin
      in_window = 1'b0;
      if (current != null) begin
        if (current.beats != total_beats) begin
          bench_fail($sformatf("frame %0d window (%0d,%0d)-(%0d,%0d) has %0d beats, expected %0d", current.frame,
                               win_x0, win_y0, win_x1, win_y1, total_beats, current.beats));
        end
        if ((crc ^ 32'hFFFF_FFFF) != current.crc) begin
          bench_fail($sformatf("frame %0d window (%0d,%0d)-(%0d,%0d) crc %08h, expected %08h", current.frame,
                               win_x0, win_y0, win_x1, win_y1, crc ^ 32'hFFFF_FFFF, current.crc));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Port cycle
  // ==========================================================================

  always @(posedge clk_core) begin
    bit     offered;
    bit     taken;
    bit     ready_next;
    int     latency;
    longint take_cycle;

    if (rst_core_n !== 1'b1) begin
      if (reset_low == 0) begin
        in_window = 1'b0;
        held      = 1'b0;
      end
      reset_low++;
    end else begin
      reset_low = 0;
    end

    offered = (east_hdr_valid === 1'b1) || (east_valid != 8'h00);
    taken   = 1'b0;

    if (checks_on && (reset_low == 0 || reset_low >= RESET_SETTLE)) begin
      if ($isunknown(east_hdr_valid) || $isunknown(east_valid)) bench_fail("east valid unknown");
      if (east_hdr_valid === 1'b1 && east_valid != 8'h00) bench_fail("east header and pixel valid together");
      if (reset_low >= RESET_SETTLE && offered) bench_fail("east beat offered during a core reset");

      // An offered beat holds all its fields until it is taken.
      if (held && reset_low == 0) begin
        if (!offered || east_hdr_valid !== held_header) begin
          bench_fail("east beat withdrawn or changed before it was taken");
        end else if (held_header && {east_hdr_x0, east_hdr_y0, east_hdr_x1, east_hdr_y1} !== held_coords) begin
          bench_fail("east header fields changed before the header was taken");
        end else if (!held_header && east_valid !== held_valid) begin
          bench_fail("east lane valid bits changed before the beat was taken");
        end else if (!held_header) begin
          for (int k = 0; k < LANE_COUNT; k++) begin
            if (held_valid[k] && east_data[30*k +: 30] !== held_data[30*k +: 30]) begin
              bench_fail($sformatf("east lane %0d data changed before the beat was taken", k));
              break;
            end
          end
        end
      end

      if (offered && hash_busy) bench_fail("east beat offered during the hash pass");

      // West-to-east latency, counted to the edge after which the beat is first offered
      if (offered && !held && east_valid != 8'h00 && reset_low == 0) begin
        if (blend_take_cycles.size() == 0) begin
          bench_fail("east pixel beat offered with no west window beat taken before it");
        end else begin
          take_cycle = blend_take_cycles.pop_front();
          latency    = int'(core_cycle - 1 - take_cycle);
          if (current != null && latency > current.content.max_latency) current.content.max_latency = latency;
          if (ready_low_cycle < take_cycle - STALL_REACH) begin
            latency_checked++;
            if (latency > latency_worst) latency_worst = latency;
            if (latency > LATENCY_LIMIT) begin
              latency_over++;
              if (latency_over <= 4) begin
                bench_fail($sformatf("window (%0d,%0d)-(%0d,%0d) beat %0d: west-to-east latency %0d cycles with east_ready high, limit %0d",
                                     win_x0, win_y0, win_x1, win_y1, beat_index, latency, LATENCY_LIMIT));
              end
            end
          end else begin
            latency_unchecked++;
          end
        end
      end

      taken = offered && (east_ready === 1'b1) && reset_low == 0;
      if (taken) begin
        if (east_hdr_valid === 1'b1) begin
          if (in_window) begin
            bench_fail($sformatf("header (%0d,%0d)-(%0d,%0d) after %0d of %0d beats of window (%0d,%0d)-(%0d,%0d)",
                                 east_hdr_x0, east_hdr_y0, east_hdr_x1, east_hdr_y1, beat_index, total_beats,
                                 win_x0, win_y0, win_x1, win_y1));
          end
          take_header();
        end else if (!in_window) begin
          bench_fail("east pixel beat without a window header");
        end else begin
          take_pixels();
        end
      end

      held        = offered && !taken && reset_low == 0;
      held_header = east_hdr_valid;
      held_valid  = east_valid;
      held_data   = east_data;
      held_coords = {east_hdr_x0, east_hdr_y0, east_hdr_x1, east_hdr_y1};
    end

    // Hash passes through which east_ready stayed low
    if (hash_busy === 1'b1 && hash_before !== 1'b1) hash_low = 1'b1;
    if (hash_busy === 1'b1 && east_ready === 1'b1) hash_low = 1'b0;
    if (hash_busy !== 1'b1 && hash_before === 1'b1) begin
      hash_passes++;
      if (hash_low) hash_held++;
    end
    hash_before = hash_busy;
    if (offered && east_ready !== 1'b1) stall_cycles++;
    if (east_ready !== 1'b1) ready_low_cycle = core_cycle;

    // Ready for the next cycle
    case (ready_mode)
      READY_RANDOM:     ready_next = (noise() % 100) >= ready_a;
      READY_PERIODIC:   ready_next = ((core_cycle + 1) % ready_a) >= ready_b;
      READY_WAIT_VALID: ready_next = offered && !taken;
      default:          ready_next = 1'b1;
    endcase
    if (hold_for_offer) begin
      if (offered) hold_for_offer = 1'b0;
      else ready_next = 1'b0;
    end
    east_ready <= ready_next;
  end

  // ==========================================================================
  // Testbench interface
  // ==========================================================================

  function automatic void add_frame(frame_content f);
    foreach (f.windows[i]) expected.push_back(f.windows[i]);
  endfunction

  function automatic void set_aborted(bit on, frame_content f);
    aborted_mode  = on;
    aborted_frame = f;
  endfunction

  // Windows still expected of frames up to and including the given one
  function automatic int remaining(int number);
    int count;
    count = 0;
    foreach (expected[i]) if (expected[i].frame <= number) count++;
    return count;
  endfunction

  function automatic bit receiving();
    return in_window;
  endfunction

  function void report_latency();
    bench_note($sformatf("west-to-east latency: worst %0d cycles over %0d pixel beats with east_ready high, %0d over %0d, %0d beats with a stall not checked",
                         latency_worst, latency_checked, latency_over, LATENCY_LIMIT, latency_unchecked));
  endfunction

  function automatic void set_ready(int mode, int a, int b);
    ready_mode = mode;
    ready_a    = a;
    ready_b    = b;
  endfunction

  function automatic void hold_until_offer();
    hold_for_offer = 1'b1;
  endfunction

  function automatic void set_seed(bit [31:0] seed);
    rng = seed ^ 32'hEA57_0001;
    if (rng == 0) rng = 32'h1;
  endfunction

endmodule
