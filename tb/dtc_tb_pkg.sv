// ============================================================================
// dtc_tb_pkg.sv: testbench content, blend, CRC and records
// ============================================================================

`timescale 1ns / 1ps

package dtc_tb_pkg;

  localparam int LAYER_COUNT = 6;
  localparam int LANE_COUNT  = 8;
  localparam int STRIP       = 320;
  localparam int TILE        = 64;

  // Outputs must be idle by this many core edges after a reset starts: a
  // reset is held at least four cycles, which covers a two- or three-stage
  // synchronizer and the register behind it.
  localparam int RESET_SETTLE = 5;

  // Register offsets
  localparam bit [11:0] REG_ID         = 12'h000;
  localparam bit [11:0] REG_CTRL       = 12'h004;
  localparam bit [11:0] REG_STATUS     = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] REG_PANEL      = 12'h014;
  localparam bit [11:0] REG_FRAME      = 12'h018;
  localparam bit [11:0] REG_BIST       = 12'h01C;
  localparam bit [11:0] REG_BIST_ADDR  = 12'h020;
  localparam bit [11:0] REG_LAYER      = 12'h040;

  localparam bit [31:0] ID_VALUE       = 32'h4454_4321;
  localparam bit [31:0] PANEL_RESET    = 32'h0B40_0A00;

  // IRQ_STATUS bits
  localparam bit [4:0] EVENT_FRAME_DONE = 5'b00001;
  localparam bit [4:0] EVENT_BIST_DONE  = 5'b00010;
  localparam bit [4:0] EVENT_ASLEEP     = 5'b00100;
  localparam bit [4:0] EVENT_AWAKE      = 5'b01000;
  localparam bit [4:0] EVENT_ABORT      = 5'b10000;

  // Shared between the fetch engine and the compressor: the edge at which each
  // window beat was taken on the west port, oldest first.
  longint blend_take_cycles[$];

  int error_count = 0;

  function automatic void bench_fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void bench_note(string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  function automatic bit [31:0] next_random(ref bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit [31:0] content_hash(bit [31:0] seed, int u, int v);
    bit [31:0] h;
    bit [31:0] u32;
    bit [31:0] v32;
    u32 = u;
    v32 = v;
    h = seed ^ (u32 * 32'h9E37_79B1) ^ (v32 * 32'h85EB_CA77);
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Reflected CRC-32 register update over one little-endian word
  function automatic bit [31:0] crc_update(bit [31:0] crc, bit [31:0] word);
    crc ^= word;
    for (int i = 0; i < 32; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic int widen(bit [7:0] c8);
    return 4 * int'(c8) + int'(c8) / 64;
  endfunction

  function automatic int over(int d, int s, bit [7:0] a);
    int p;
    int r;
    p = d * (255 - int'(a));
    r = s + (p + 127) / 255;
    return (r > 1023) ? 1023 : r;
  endfunction

  function automatic bit parse_number(string word, output longint value);
    int  start;
    int  base;
    int  digit;
    byte c;
    value = 0;
    if (word.len() == 0) return 0;
    if (word.len() > 2 && word.getc(0) == "0" && (word.getc(1) == "x" || word.getc(1) == "X")) begin
      base  = 16;
      start = 2;
    end else begin
      base  = 10;
      start = 0;
    end
    for (int i = start; i < word.len(); i++) begin
      c = word.getc(i);
      if (c >= "0" && c <= "9") digit = c - "0";
      else if (base == 16 && c >= "a" && c <= "f") digit = c - "a" + 10;
      else if (base == 16 && c >= "A" && c <= "F") digit = c - "A" + 10;
      else return 0;
      value = value * base + digit;
      if (value > 64'hFFFF_FFFF) return 0;
    end
    return 1;
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  class scenario_line;
    int    number;
    string words[$];

    function new(int number_in, string text);
      int  start;
      byte c;
      number = number_in;
      start  = -1;
      for (int i = 0; i <= text.len(); i++) begin
        c = (i < text.len()) ? text.getc(i) : 8'h20;
        if (c == "#") begin
          if (start >= 0) words.push_back(text.substr(start, i - 1));
          start = -1;
          break;
        end
        if (c == " " || c == 8'h09 || c == 8'h0A || c == 8'h0D) begin
          if (start >= 0) words.push_back(text.substr(start, i - 1));
          start = -1;
        end else if (start < 0) begin
          start = i;
        end
      end
    endfunction

    function bit is_number(int i);
      longint value;
      if (i >= words.size()) return 0;
      return parse_number(words[i], value);
    endfunction

    function longint value(int i);
      longint result;
      void'(parse_number(words[i], result));
      return result;
    endfunction

    function string text();
      string joined;
      joined = "";
      foreach (words[i]) joined = (i == 0) ? words[i] : {joined, " ", words[i]};
      return joined;
    endfunction
  endclass

  typedef class frame_content;

  class window_record;
    int           frame;
    int           x0;
    int           y0;
    int           x1;
    int           y1;
    int           beats;
    bit [31:0]    crc;
    frame_content content;
  endclass

  // One kicked frame: the panel and descriptors of its CTRL.KICK write, the
  // fetch engine's content at that time, its expected windows and what the
  // testbench measured.
  class frame_content;
    int           number;
    bit           aborted;
    int           width;
    int           height;
    bit           enable  [LAYER_COUNT];
    int           x0      [LAYER_COUNT];
    int           y0      [LAYER_COUNT];
    int           w       [LAYER_COUNT];
    int           h       [LAYER_COUNT];
    bit [31:0]    seed    [LAYER_COUNT];
    bit           damaged [LAYER_COUNT];
    int           dx0     [LAYER_COUNT];
    int           dy0     [LAYER_COUNT];
    int           dx1     [LAYER_COUNT];
    int           dy1     [LAYER_COUNT];
    bit [31:0]    dseed   [LAYER_COUNT];
    window_record windows[$];

    // Measured
    int           windows_sent;
    int           window_requests;
    longint       east_beats;
    longint       first_header_cycle;
    longint       last_beat_cycle;
    realtime      first_pixel_time;
    realtime      last_pixel_time;
    int           max_latency;
    bit           header_seen;

    function new();
      number             = 0;
      aborted            = 0;
      width              = 0;
      height             = 0;
      windows_sent       = 0;
      window_requests    = 0;
      east_beats         = 0;
      first_header_cycle = 0;
      last_beat_cycle    = 0;
      first_pixel_time   = 0;
      last_pixel_time    = 0;
      max_latency        = 0;
      header_seen        = 0;
      for (int l = 0; l < LAYER_COUNT; l++) begin
        enable[l]  = 0;
        x0[l]      = 0;
        y0[l]      = 0;
        w[l]       = 0;
        h[l]       = 0;
        seed[l]    = 0;
        damaged[l] = 0;
        dx0[l]     = 0;
        dy0[l]     = 0;
        dx1[l]     = 0;
        dy1[l]     = 0;
        dseed[l]   = 0;
      end
    endfunction

    function bit [31:0] pixel(int l, int x, int y);
      int u;
      int v;
      bit [31:0] s;
      if (x >= width || y >= height || !enable[l]) return 32'h0;
      if (x < x0[l] || x >= x0[l] + w[l] || y < y0[l] || y >= y0[l] + h[l]) return 32'h0;
      u = x - x0[l];
      v = y - y0[l];
      s = seed[l];
      if (damaged[l] && u >= dx0[l] && u <= dx1[l] && v >= dy0[l] && v <= dy1[l]) s = dseed[l];
      return content_hash(s, u, v);
    endfunction

    // Bottom layer over black, then layers 1 to 5 over it
    function bit [29:0] blended(int x, int y);
      bit [31:0] px;
      int        d [3];
      px = pixel(0, x, y);
      for (int c = 0; c < 3; c++) d[c] = widen(px[8*c +: 8]);
      for (int l = 1; l < LAYER_COUNT; l++) begin
        px = pixel(l, x, y);
        for (int c = 0; c < 3; c++) d[c] = over(d[c], widen(px[8*c +: 8]), px[31:24]);
      end
      return {d[0][9:0], d[1][9:0], d[2][9:0]};
    endfunction

    function string describe(int x, int y);
      string text;
      text = "";
      for (int l = 0; l < LAYER_COUNT; l++) text = {text, $sformatf(" L%0d=%08h", l, pixel(l, x, y))};
      return text;
    endfunction
  endclass

  class exp_frame;
    int           number;
    bit           aborted;
    int           count;
    window_record windows[$];

    function new();
      number  = 0;
      aborted = 0;
      count   = 0;
    endfunction
  endclass

  class fetch_request;
    bit           hash;
    int           x0;
    int           y0;
    int           x1;
    int           y1;
    int           lanes;
    int           per_row;
    longint       total;
    longint       taken;
    frame_content content;

    function new();
      hash    = 0;
      x0      = 0;
      y0      = 0;
      x1      = 0;
      y1      = 0;
      lanes   = 0;
      per_row = 0;
      total   = 0;
      taken   = 0;
      content = null;
    endfunction
  endclass

  class ahb_txn;
    bit          write;
    bit [11:0]   addr;
    bit [31:0]   wdata;
    bit [2:0]    size;
    bit          hold_allowed;
    bit          done;
    bit          error;
    bit [31:0]   rdata;
    int          waits;
    realtime     done_time;
    longint      done_cycle;

    function new(bit write_in, bit [11:0] addr_in, bit [31:0] wdata_in, bit [2:0] size_in);
      write        = write_in;
      addr         = addr_in;
      wdata        = wdata_in;
      size         = size_in;
      hold_allowed = 0;
      done         = 0;
      error        = 0;
      rdata        = 0;
      waits        = 0;
      done_time    = 0;
      done_cycle   = 0;
    endfunction
  endclass

endpackage
