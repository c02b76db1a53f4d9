// ============================================================================
// dtc_tb_fetch.sv: fetch engine model on the west port
// ============================================================================

`timescale 1ns / 1ps

module dtc_tb_fetch
  import dtc_tb_pkg::*;
(
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  longint        core_cycle,
  input  logic          checks_on,
  input  logic          power_good,

  output logic [7:0]    west_valid,
  output logic [1535:0] west_data,
  input  logic          west_ready,
  input  logic          west_req_valid,
  output logic          west_req_ready,
  input  logic          west_req_hash,
  input  logic [11:0]   west_req_x0,
  input  logic [11:0]   west_req_y0,
  input  logic [11:0]   west_req_x1,
  input  logic [11:0]   west_req_y1,
  input  logic          west_cancel,
  output logic          west_cancel_ack,

  output logic          hash_busy
);

  // Beat patterns
  localparam int BEATS_ALWAYS     = 0;
  localparam int BEATS_RANDOM     = 1;
  localparam int BEATS_PERIODIC   = 2;
  localparam int BEATS_WAIT_READY = 3;

  // Request acceptance patterns
  localparam int REQUEST_ALWAYS     = 0;
  localparam int REQUEST_RANDOM     = 1;
  localparam int REQUEST_WAIT_VALID = 2;

  // Cancel handshake
  localparam int CANCEL_IDLE  = 0;
  localparam int CANCEL_RESET = 1;
  localparam int CANCEL_WAIT  = 2;
  localparam int CANCEL_ACKED = 3;

  frame_content frames[$];
  frame_content current  = null;
  fetch_request requests[$];

  int        beat_mode      = BEATS_ALWAYS;
  int        beat_a         = 0;
  int        beat_b         = 0;
  int        request_mode   = REQUEST_ALWAYS;
  int        request_a      = 0;
  bit [31:0] rng            = 32'h1234_5678;

  bit        offered        = 1'b0;
  longint    hash_beats     = 0;
  longint    window_beats   = 0;
  longint    bubbles        = 0;
  longint    bubble_stalls  = 0;
  longint    dropped_beats  = 0;
  logic      ready_before   = 1'b0;

  int        cancel_state   = CANCEL_RESET;
  int        cancel_timer   = 0;
  int        cancel_delay   = 0;
  bit        cancel_seen    = 1'b0;
  int        reset_low      = 0;

  bit        request_held   = 1'b0;
  logic [48:0] held_fields  = '0;

  initial begin
    west_valid      = 8'h00;
    west_data       = '0;
    west_req_ready  = 1'b0;
    west_cancel_ack = 1'b0;
    hash_busy       = 1'b0;
  end

  // ==========================================================================
  // Beats
  // ==========================================================================

  function automatic bit [31:0] noise();
    return next_random(rng);
  endfunction

  // Lanes without a valid bit carry noise, which the block must ignore.
  function automatic void make_beat(fetch_request r, longint index, output logic [7:0] valid,
                                    output logic [1535:0] data);
    int x;
    int y;
    int n;
    valid = 8'h00;
    for (int k = 0; k < LANE_COUNT; k++) begin
      for (int l = 0; l < LAYER_COUNT; l++) data[192*k + 32*l +: 32] = noise();
    end
    if (r.hash) begin
      y = int'(index / STRIP);
      n = int'(index % STRIP);
      for (int k = 0; k < r.lanes; k++) begin
        x = STRIP * k + n;
        valid[k] = 1'b1;
        for (int l = 0; l < LAYER_COUNT; l++) data[192*k + 32*l +: 32] = r.content.pixel(l, x, y);
      end
    end else begin
      y = r.y0 + int'(index / r.per_row);
      n = int'(index % r.per_row);
      for (int k = 0; k < LANE_COUNT; k++) begin
        x = r.x0 + 8 * n + k;
        if (x <= r.x1) begin
          valid[k] = 1'b1;
          for (int l = 0; l < LAYER_COUNT; l++) data[192*k + 32*l +: 32] = r.content.pixel(l, x, y);
        end
      end
    end
  endfunction

  function automatic bit beat_allowed();
    case (beat_mode)
      BEATS_RANDOM:     return (noise() % 100) >= beat_a;
      BEATS_PERIODIC:   return (core_cycle % beat_a) >= beat_b;
      BEATS_WAIT_READY: return west_ready === 1'b1;
      default:          return 1'b1;
    endcase
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic longint owed();
    longint total;
    total = 0;
    foreach (requests[i]) total += requests[i].total - requests[i].taken;
    return total;
  endfunction

  function automatic void accept_request();
    fetch_request r;
    window_record expected;
    r    = new();
    r.x0 = int'(west_req_x0);
    r.y0 = int'(west_req_y0);
    r.x1 = int'(west_req_x1);
    r.y1 = int'(west_req_y1);

    if (west_req_hash === 1'b1) begin
      r.hash = 1'b1;
      if (frames.size() == 0) begin
        bench_fail($sformatf("hash request (%0d,%0d)-(%0d,%0d) with no frame kicked", r.x0, r.y0, r.x1, r.y1));
        return;
      end
      if (owed() > 0) begin
        bench_fail($sformatf("hash request while %0d beats of earlier requests are owed", owed()));
      end
      current = frames.pop_front();
      if (r.x0 != 0 || r.y0 != 0 || r.x1 != current.width - 1 || r.y1 != current.height - 1) begin
        bench_fail($sformatf("frame %0d hash request (%0d,%0d)-(%0d,%0d), expected (0,0)-(%0d,%0d)", current.number,
                             r.x0, r.y0, r.x1, r.y1, current.width - 1, current.height - 1));
      end
      r.content = current;
      r.lanes   = ceil_div(current.width, STRIP);
      r.total   = longint'(STRIP) * TILE * ceil_div(current.height, TILE);
    end else begin
      if (current == null) begin
        bench_fail($sformatf("window request (%0d,%0d)-(%0d,%0d) before any hash request", r.x0, r.y0, r.x1, r.y1));
        return;
      end
      if (r.x1 < r.x0 || r.y1 < r.y0 || r.x1 >= current.width || r.y1 >= current.height) begin
        bench_fail($sformatf("frame %0d window request (%0d,%0d)-(%0d,%0d) outside the %0dx%0d panel", current.number,
                             r.x0, r.y0, r.x1, r.y1, current.width, current.height));
        return;
      end
      if (!current.aborted) begin
        if (current.window_requests >= current.windows.size()) begin
          bench_fail($sformatf("frame %0d window request %0d (%0d,%0d)-(%0d,%0d), but %0d windows expected",
                               current.number, current.window_requests + 1, r.x0, r.y0, r.x1, r.y1,
                               current.windows.size()));
        end else begin
          expected = current.windows[current.window_requests];
          if (expected.x0 != r.x0 || expected.y0 != r.y0 || expected.x1 != r.x1 || expected.y1 != r.y1) begin
            bench_fail($sformatf("frame %0d window request %0d (%0d,%0d)-(%0d,%0d), expected (%0d,%0d)-(%0d,%0d)",
                                 current.number, current.window_requests + 1, r.x0, r.y0, r.x1, r.y1,
                                 expected.x0, expected.y0, expected.x1, expected.y1));
          end
        end
      end
      current.window_requests++;
      r.content = current;
      r.per_row = ceil_div(r.x1 - r.x0 + 1, LANE_COUNT);
      r.total   = longint'(r.per_row) * (r.y1 - r.y0 + 1);
    end
    requests.push_back(r);
  endfunction

  // ==========================================================================
  // Port cycle
  // ==========================================================================

  always @(posedge clk_core) begin
    bit               took;
    bit               request_taken;
    bit               quiet;
    logic [7:0]       valid;
    logic [1535:0]    data;
    fetch_request     head;

    if (rst_core_n !== 1'b1) begin
      reset_low++;
      cancel_state = CANCEL_RESET;
    end else begin
      reset_low = 0;
    end

    // No beat or request may pass from the start of a core reset until the
    // cancel handshake has ended.
    quiet = (cancel_state == CANCEL_RESET && reset_low >= RESET_SETTLE) || cancel_state == CANCEL_WAIT ||
            cancel_state == CANCEL_ACKED;

    if (checks_on) begin
      if ($isunknown(west_ready) || $isunknown(west_req_valid) || $isunknown(west_cancel)) begin
        if (reset_low == 0 || reset_low >= RESET_SETTLE) bench_fail("west_ready, west_req_valid or west_cancel unknown");
      end
      if (west_ready === 1'b1 && quiet) bench_fail("west_ready high during a core reset or the cancel handshake");
      if (west_ready === 1'b1 && !power_good) bench_fail("west_ready high while VDD_SW is off");
      if (west_req_valid === 1'b1 && quiet) bench_fail("request offered during a core reset or the cancel handshake");
      if (west_req_valid === 1'b1 && !power_good) bench_fail("request offered while VDD_SW is off");
      if (request_held && rst_core_n === 1'b1 && reset_low == 0) begin
        if (west_req_valid !== 1'b1) bench_fail("west_req_valid fell before the request was taken");
        else if ({west_req_hash, west_req_x0, west_req_y0, west_req_x1, west_req_y1} !== held_fields) begin
          bench_fail("request fields changed before the request was taken");
        end
      end
    end

    // Beat taken
    took = (west_ready === 1'b1) && (west_valid != 8'h00) && !quiet;
    if (took) begin
      head = requests[0];
      if (head.hash) begin
        hash_beats++;
      end else begin
        window_beats++;
        blend_take_cycles.push_back(core_cycle);
      end
      head.taken++;
      if (head.taken == head.total) void'(requests.pop_front());
      offered = 1'b0;
    end

    // A stall that reaches the west port in a cycle without a beat
    if (requests.size() > 0 && !requests[0].hash && west_valid == 8'h00) begin
      bubbles++;
      if (ready_before === 1'b1 && west_ready === 1'b0) bubble_stalls++;
    end
    ready_before = west_ready;

    // Request taken, never while the checks are off, because the port then
    // carries chain data in scan shift
    request_taken = (west_req_valid === 1'b1) && (west_req_ready === 1'b1) && !quiet && rst_core_n === 1'b1 &&
                    checks_on;
    if (request_taken) accept_request();
    request_held = (west_req_valid === 1'b1) && (west_req_ready !== 1'b1) && rst_core_n === 1'b1;
    held_fields  = {west_req_hash, west_req_x0, west_req_y0, west_req_x1, west_req_y1};

    // Cancel handshake
    case (cancel_state)
      CANCEL_RESET: begin
        if (rst_core_n === 1'b1) begin
          cancel_state = CANCEL_WAIT;
          cancel_seen  = 1'b0;
          cancel_timer = 0;
          cancel_delay = noise() % 5;
        end
      end
      CANCEL_WAIT: begin
        if (west_cancel !== 1'b1 && cancel_seen) begin
          bench_fail("west_cancel fell before west_cancel_ack rose");
          cancel_state = CANCEL_IDLE;
        end else if (west_cancel === 1'b1) begin
          cancel_seen = 1'b1;
          if (cancel_delay == 0) begin
            // Every earlier request and the beat on the port are dropped now.
            west_cancel_ack <= 1'b1;
            dropped_beats += owed();
            requests.delete();
            current = null;
            offered = 1'b0;
            cancel_state = CANCEL_ACKED;
            cancel_timer = 0;
            cancel_delay = noise() % 5;
          end else begin
            cancel_delay--;
          end
        end else begin
          cancel_timer++;
          if (cancel_timer == 16) begin
            bench_fail("west_cancel did not rise within 16 cycles of the core reset's end");
            cancel_state = CANCEL_IDLE;
          end
        end
      end
      CANCEL_ACKED: begin
        if (west_cancel !== 1'b1) begin
          if (cancel_delay == 0) begin
            west_cancel_ack <= 1'b0;
            cancel_state = CANCEL_IDLE;
          end else begin
            cancel_delay--;
          end
        end else begin
          cancel_timer++;
          if (cancel_timer == 16) bench_fail("west_cancel still high 16 cycles after west_cancel_ack");
        end
      end
      default: begin
        if (checks_on && west_cancel === 1'b1 && rst_core_n === 1'b1) begin
          bench_fail("west_cancel raised without a core reset");
          cancel_state = CANCEL_ACKED;
          cancel_timer = 0;
        end
      end
    endcase

    // Next beat; an offered beat holds until it is taken
    if (!offered && cancel_state != CANCEL_ACKED) begin
      if (requests.size() > 0 && beat_allowed()) begin
        make_beat(requests[0], requests[0].taken, valid, data);
        west_valid <= valid;
        west_data  <= data;
        offered = 1'b1;
      end else begin
        west_valid <= 8'h00;
        west_data  <= {48{noise()}};
      end
    end else if (cancel_state == CANCEL_ACKED) begin
      west_valid <= 8'h00;
    end

    // Request acceptance
    case (request_mode)
      REQUEST_RANDOM:     west_req_ready <= (noise() % 100) >= request_a;
      REQUEST_WAIT_VALID: west_req_ready <= (west_req_valid === 1'b1) && !request_taken;
      default:            west_req_ready <= 1'b1;
    endcase

    hash_busy <= (requests.size() > 0 && requests[0].hash);
  end

  // ==========================================================================
  // Testbench interface
  // ==========================================================================

  function automatic void add_frame(frame_content f);
    frames.push_back(f);
  endfunction

  // A frame whose hash request never came is removed after its abort.
  function automatic void drop_frame(int number);
    foreach (frames[i]) begin
      if (frames[i].number == number) begin
        frames.delete(i);
        return;
      end
    end
  endfunction

  function automatic bit frame_started(int number);
    return current != null && current.number == number;
  endfunction

  function automatic void set_beats(int mode, int a, int b);
    beat_mode = mode;
    beat_a    = a;
    beat_b    = b;
  endfunction

  function automatic void set_requests(int mode, int a);
    request_mode = mode;
    request_a    = a;
  endfunction

  function automatic void set_seed(bit [31:0] seed);
    rng = seed ^ 32'h5EED_F00D;
    if (rng == 0) rng = 32'h1;
  endfunction

endmodule
