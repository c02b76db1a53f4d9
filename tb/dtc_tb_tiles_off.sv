// ============================================================================
// dtc_tb_tiles_off.sv: top testbench with unknown tile outputs while off
// ============================================================================

`timescale 1ns / 1ps

// The whole top testbench, with every output of every tile driven to new
// random values in each core cycle while VDD_SW may be off. The window opens
// when pmic_sw_req falls, since the PMIC may remove the rail from then on,
// and closes when the tiles leave their reset with the rail good. In between
// the specification keeps every clamp closed, so nothing at the ports may
// change. It names the tile instances, so it runs beside the sign-off bench,
// which may use the ports alone, and only on the RTL.
module dtc_tb_tiles_off;
  import dtc_pkg::*;
  import dtc_tb_pkg::*;

  dtc_tb u_bench ();

  // ==========================================================================
  // Window
  // ==========================================================================

  bit        tiles_off    = 1'b0;
  bit        tile_reset   = 1'b1;
  int        windows      = 0;
  longint    noise_cycles = 0;
  bit [31:0] noise_seed   = 32'h7155_0FF5;

  always @(posedge u_bench.clk_core) begin
    tile_reset = (u_bench.dut.u_tile_0.rst_n !== 1'b1);
    if (!tiles_off && u_bench.checks_on && u_bench.pmic_sw_req !== 1'b1) begin
      tiles_off = 1'b1;
      windows++;
      force_outputs();
    end else if (tiles_off && u_bench.power_good && !tile_reset) begin
      tiles_off = 1'b0;
      release_outputs();
      bench_note($sformatf("tile outputs random for %0d cycles up to here", noise_cycles));
      noise_cycles = 0;
    end
    if (tiles_off) begin
      noise_cycles++;
      new_noise();
    end
  end

  // The window at power-up alone would leave the case untested.
  final begin
    if (windows < 2) $error("the tiles were never off after power-up");
  end

  // ==========================================================================
  // Random outputs
  // ==========================================================================

  logic [TILE_CHAINS-1:0] noise_scan_out   [LANES];
  logic                   noise_east_valid [LANES];
  logic [RGB_BITS-1:0]    noise_east_data  [LANES];
  logic                   noise_sig_valid  [LANES];
  logic [2:0]             noise_sig_col    [LANES];
  logic [LANE_BITS-1:0]   noise_sig_data   [LANES];

  function automatic logic [LANE_BITS-1:0] random_bits();
    logic [LANE_BITS-1:0] bits;
    for (int word = 0; word < LANE_BITS / 32; word++) bits[32*word +: 32] = next_random(noise_seed);
    return bits;
  endfunction

  task automatic new_noise();
    logic [LANE_BITS-1:0] bits;
    for (int k = 0; k < LANES; k++) begin
      bits = random_bits();
      noise_scan_out[k]   = bits[0 +: TILE_CHAINS];
      noise_east_valid[k] = bits[4];
      noise_east_data[k]  = bits[8 +: RGB_BITS];
      noise_sig_valid[k]  = bits[40];
      noise_sig_col[k]    = bits[41 +: 3];
      noise_sig_data[k]   = random_bits();
    end
  endtask

  initial new_noise();

  // ==========================================================================
  // Force and release
  // ==========================================================================

  `define DTC_TILE_FORCE(k) \
    force u_bench.dut.u_tile_``k.scan_out   = noise_scan_out[k]; \
    force u_bench.dut.u_tile_``k.east_valid = noise_east_valid[k]; \
    force u_bench.dut.u_tile_``k.east_data  = noise_east_data[k]; \
    force u_bench.dut.u_tile_``k.sig_valid  = noise_sig_valid[k]; \
    force u_bench.dut.u_tile_``k.sig_col    = noise_sig_col[k]; \
    force u_bench.dut.u_tile_``k.sig_data   = noise_sig_data[k];

  `define DTC_TILE_RELEASE(k) \
    release u_bench.dut.u_tile_``k.scan_out; \
    release u_bench.dut.u_tile_``k.east_valid; \
    release u_bench.dut.u_tile_``k.east_data; \
    release u_bench.dut.u_tile_``k.sig_valid; \
    release u_bench.dut.u_tile_``k.sig_col; \
    release u_bench.dut.u_tile_``k.sig_data;

  task automatic force_outputs();
    `DTC_TILE_FORCE(0)
    `DTC_TILE_FORCE(1)
    `DTC_TILE_FORCE(2)
    `DTC_TILE_FORCE(3)
    `DTC_TILE_FORCE(4)
    `DTC_TILE_FORCE(5)
    `DTC_TILE_FORCE(6)
    `DTC_TILE_FORCE(7)
  endtask

  task automatic release_outputs();
    `DTC_TILE_RELEASE(0)
    `DTC_TILE_RELEASE(1)
    `DTC_TILE_RELEASE(2)
    `DTC_TILE_RELEASE(3)
    `DTC_TILE_RELEASE(4)
    `DTC_TILE_RELEASE(5)
    `DTC_TILE_RELEASE(6)
    `DTC_TILE_RELEASE(7)
  endtask

  `undef DTC_TILE_FORCE
  `undef DTC_TILE_RELEASE

endmodule
