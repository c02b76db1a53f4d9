// ============================================================================
// dtc_crc32.sv: one layer's CRC-32 for five screen-tile columns
// ============================================================================

module dtc_crc32
  import dtc_pkg::*;
(
  input  logic                  clk_crc,
  input  logic                  reset,
  input  logic                  enable,
  input  logic [PIXEL_BITS-1:0] pixel,
  input  logic [2:0]            column,
  input  logic                  first,
  output logic [SIG_BITS-1:0]   signature
);

  localparam logic [SIG_BITS-1:0] POLYNOMIAL = 32'hEDB8_8320;
  localparam logic [SIG_BITS-1:0] CRC_INIT   = 32'hFFFF_FFFF;

  // Four bytes, least significant first, in one step of the reflected CRC
  function automatic logic [SIG_BITS-1:0] crc_step(
    input logic [SIG_BITS-1:0]   crc,
    input logic [PIXEL_BITS-1:0] data
  );
    logic [SIG_BITS-1:0] value;
    value = crc ^ data;
    for (int bit_index = 0; bit_index < PIXEL_BITS; bit_index++) begin
      value = (value >> 1) ^ (value[0] ? POLYNOMIAL : '0);
    end
    return value;
  endfunction

  // ==========================================================================
  // Column states
  // ==========================================================================

  // The clock runs only on a valid hash beat, so the column select is the
  // only write enable.
  logic [STRIP_COLUMNS-1:0][SIG_BITS-1:0] state;
  logic [PIXEL_BITS-1:0]                  operand;
  logic [SIG_BITS-1:0]                    selected;
  logic [SIG_BITS-1:0]                    current;
  logic [SIG_BITS-1:0]                    next;

  // The pixel is held at zero outside valid hash beats, the only cycles in
  // which the states and the signature output load. The update's XOR trees
  // then stay still through the blend pass and the bubbles of the hash pass.
  assign operand = enable ? pixel : '0;

  always_comb begin
    selected = '0;
    for (int index = 0; index < STRIP_COLUMNS; index++) begin
      if (column == 3'(index)) begin
        selected = state[index];
      end
    end
  end

  assign current   = first ? CRC_INIT : selected;
  assign next      = crc_step(current, operand);
  assign signature = ~next;

  always_ff @(posedge clk_crc) begin
    if (reset) begin
      state <= '0;
    end else begin
      for (int index = 0; index < STRIP_COLUMNS; index++) begin
        if (column == 3'(index)) begin
          state[index] <= next;
        end
      end
    end
  end

endmodule
