// ============================================================================
// dtc_blend.sv: six-layer over-blend to RGB101010
// ============================================================================

module dtc_blend
  import dtc_pkg::*;
(
  input  logic                 clk_blend,
  input  logic [1:0]           clk_bank,
  input  logic                 reset,
  input  logic                 blend_bank,
  input  logic                 beat_valid,
  input  logic [LANE_BITS-1:0] beat_data,
  output logic                 blend_valid,
  output logic [RGB_BITS-1:0]  blend_rgb
);

  localparam int BYTE_BITS   = 8;
  localparam int OVER_STAGES = LAYERS - 1;
  localparam int LAST_EDGE   = 2 * OVER_STAGES + 1;

  // c10 = 4 c8 + (c8 div 64), which maps 255 to 1023
  function automatic logic [CHANNEL_BITS-1:0] widen(input logic [BYTE_BITS-1:0] value);
    return {value, value[7:6]};
  endfunction

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  logic [LAST_EDGE-1:0] valid_pipe;

  always_ff @(posedge clk_blend) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LAST_EDGE-2:0], beat_valid};
    end
  end

  assign blend_valid = valid_pipe[LAST_EDGE-1];

  // ==========================================================================
  // Expansion stage of layer 0
  // ==========================================================================

  // Layer 0 over black is layer 0 itself, so its alpha is never used. Its
  // channels are registered at 8 bits, since the widening is only wiring.
  logic [2:0][BYTE_BITS-1:0]          base;
  logic [OVER_STAGES:0][RGB_BITS-1:0] dest;

  always_ff @(posedge clk_blend) begin
    if (reset) begin
      base <= '0;
    end else begin
      base <= beat_data[0 +: 3*BYTE_BITS];
    end
  end

  assign dest[0] = {widen(base[0]), widen(base[1]), widen(base[2])};

  // ==========================================================================
  // Layer delay lines and over stages
  // ==========================================================================

  // Layer l reaches its over stage after 2l - 1 registers, the first of
  // which is the expansion stage. Above layer 1 the first 2l - 2 are two
  // banks of l - 1 that load on alternate blend edges, and the last register
  // takes the oldest pixel of the bank that the same edge shifts. Each bank
  // register is then clocked on every other edge only.
  for (genvar layer = 1; layer < LAYERS; layer++) begin : g_layer
    localparam int BANK_DEPTH = layer - 1;

    logic [PIXEL_BITS-1:0] pixel;
    logic [PIXEL_BITS-1:0] delayed;

    assign pixel = beat_data[layer*PIXEL_BITS +: PIXEL_BITS];

    if (layer == 1) begin : g_direct
      always_ff @(posedge clk_blend) begin
        if (reset) begin
          delayed <= '0;
        end else begin
          delayed <= pixel;
        end
      end
    end else begin : g_banked
      logic [BANK_DEPTH-1:0][PIXEL_BITS-1:0] even_bank;
      logic [BANK_DEPTH-1:0][PIXEL_BITS-1:0] odd_bank;

      always_ff @(posedge clk_bank[0]) begin
        if (reset) begin
          even_bank <= '0;
        end else begin
          even_bank[0] <= pixel;
          for (int index = 1; index < BANK_DEPTH; index++) begin
            even_bank[index] <= even_bank[index-1];
          end
        end
      end

      always_ff @(posedge clk_bank[1]) begin
        if (reset) begin
          odd_bank <= '0;
        end else begin
          odd_bank[0] <= pixel;
          for (int index = 1; index < BANK_DEPTH; index++) begin
            odd_bank[index] <= odd_bank[index-1];
          end
        end
      end

      always_ff @(posedge clk_blend) begin
        if (reset) begin
          delayed <= '0;
        end else begin
          delayed <= blend_bank ? odd_bank[BANK_DEPTH-1] : even_bank[BANK_DEPTH-1];
        end
      end
    end

    dtc_over u_over (
      .clk_blend (clk_blend),
      .reset     (reset),
      .dest_in   (dest[layer-1]),
      .pixel     (delayed),
      .dest_out  (dest[layer])
    );
  end

  assign blend_rgb = dest[OVER_STAGES];

endmodule
