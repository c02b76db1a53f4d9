// ============================================================================
// four_state_monitor.sv: unknowns at the top across reset, sleep and wake
// ============================================================================

`timescale 1ns / 1ps

// Runs beside dtc_tb on the netlists. The tile outputs are unknown whenever
// the PMIC handshake does not show VDD_SW on, from time 0 until the first
// wake and from each sleep request until power is good again.
module four_state_monitor;

  // Top registers, clamp pins, tile outputs and SRAM words of the netlist
  `include "four_state.svh"

  localparam int SETTLE_CYCLES = 64;
  localparam int OUTPUT_BITS   = 425;

  wire clk_core = dtc_tb.clk_core;
  wire clk_fab  = dtc_tb.clk_fab;
  wire rail_on  = (dtc_tb.pmic_sw_req === 1'b1) && (dtc_tb.pmic_sw_ack === 1'b1);

  wire [15:0] control = {dtc_tb.west_ready, dtc_tb.west_req_valid, dtc_tb.west_cancel, dtc_tb.east_valid,
                         dtc_tb.east_hdr_valid, dtc_tb.ahb_hreadyout, dtc_tb.ahb_hresp, dtc_tb.irq,
                         dtc_tb.pmic_sw_req};

  wire [OUTPUT_BITS-1:0] outputs = {dtc_tb.west_ready, dtc_tb.west_req_valid, dtc_tb.west_req_hash, dtc_tb.west_req_x0,
                          dtc_tb.west_req_y0, dtc_tb.west_req_x1, dtc_tb.west_req_y1, dtc_tb.west_cancel,
                          dtc_tb.east_valid, dtc_tb.east_data, dtc_tb.east_hdr_valid, dtc_tb.east_hdr_x0,
                          dtc_tb.east_hdr_y0, dtc_tb.east_hdr_x1, dtc_tb.east_hdr_y1, dtc_tb.ahb_hreadyout,
                          dtc_tb.ahb_hresp, dtc_tb.ahb_hrdata, dtc_tb.irq, dtc_tb.pmic_sw_req, dtc_tb.scan_out};

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $error("four-state: %s", text);
  endtask

  // ==========================================================================
  // Control outputs after reset
  // ==========================================================================

  bit      released       = 1'b0;
  realtime released_at    = 0;
  int      control_misses = 0;

  always @(posedge clk_core) begin
    if (!released && dtc_tb.rst_core_n === 1'b1 && dtc_tb.rst_fab_n === 1'b1 && $realtime > 0) begin
      released    = 1'b1;
      released_at = $realtime;
    end
  end

  always @(negedge clk_core or negedge clk_fab) begin
    if (released && $isunknown(control)) begin
      control_misses++;
      if (control_misses <= 5) fail($sformatf("control outputs %b unknown at %0.1f ns", control, $realtime));
    end
  end

  // ==========================================================================
  // Tile outputs unknown while the rail is off
  // ==========================================================================

  bit                     forced                = 1'b0;
  int                     windows               = 0;
  int                     window_cycle          = 0;
  int                     after_wake            = -1;
  bit                     watching              = 1'b0;
  logic [REGISTERS-1:0]   known_registers;
  logic [OUTPUT_BITS-1:0] known_outputs;
  int                     known_register_count  = 0;
  int                     sram_unknown_start    = 0;
  int                     sram_unknown_last     = 0;
  int                     register_losses       = 0;
  int                     output_losses         = 0;
  int                     clamp_leaks           = 0;
  int                     unforced_clamp_inputs = 0;

  always @(posedge clk_core) begin
    if (!forced && !rail_on) begin
      force_tile_outputs();
      forced       = 1'b1;
      window_cycle = 0;
      windows++;

      // From the first sleep on, everything known now must stay known, and
      // every tile flop loses its state.
      if (windows > 1) begin
        fork
          begin
            lose_tile_state();
            $display("four-state: %0d of %0d flops of the first tile unknown after the loss of VDD_SW",
                     $countbits(tile_state, 1'bx), TILE_FLOPS);
          end
        join_none
        watching = 1'b1;
        for (int index = 0; index < REGISTERS; index++) known_registers[index] = !$isunknown(register_state[index]);
        for (int index = 0; index < OUTPUT_BITS; index++) known_outputs[index] = !$isunknown(outputs[index]);
        known_register_count = $countones(known_registers);
        sram_unknown_start   = sram_unknown_words();
        $display("four-state: sleep %0d at %0.1f ns, %0d of %0d top registers and %0d of %0d output bits known, %0d SRAM words unknown",
                 windows - 1, $realtime, known_register_count, REGISTERS, $countones(known_outputs), OUTPUT_BITS,
                 sram_unknown_start);
      end
    end else if (forced && rail_on) begin
      release_tile_outputs();
      forced     = 1'b0;
      after_wake = 0;
      $display("four-state: tile outputs released at %0.1f ns after %0d cycles", $realtime, window_cycle);
    end else if (forced) begin
      window_cycle++;
    end
  end

  // Checks at mid-cycle, once the edge has settled
  always @(negedge clk_core) begin
    // The force reaches the clamps, and no unknown passes them.
    if (forced && window_cycle == 2) begin
      for (int index = 0; index < CLAMPS; index++) begin
        if (!$isunknown(clamp_data[index])) unforced_clamp_inputs++;
      end
      if (unforced_clamp_inputs != 0) fail($sformatf("%0d clamp inputs are known with the tile outputs forced", unforced_clamp_inputs));
    end
    if (forced && released && window_cycle >= 2) begin
      for (int index = 0; index < CLAMPS; index++) begin
        if (clamp_out[index] !== 1'b0) begin
          clamp_leaks++;
          if (clamp_leaks <= 5) fail($sformatf("clamp %0d passes %b while the tile is off", index, clamp_out[index]));
        end
      end
    end

    // Always-on registers and outputs
    if (watching) begin
      for (int index = 0; index < REGISTERS; index++) begin
        if (known_registers[index] && $isunknown(register_state[index])) begin
          known_registers[index] = 1'b0;
          register_losses++;
          if (register_losses <= 10) fail($sformatf("register %s went unknown at %0.1f ns", register_names[index], $realtime));
        end
      end
      for (int index = 0; index < OUTPUT_BITS; index++) begin
        if (known_outputs[index] && $isunknown(outputs[index])) begin
          known_outputs[index] = 1'b0;
          output_losses++;
          if (output_losses <= 10) fail($sformatf("output bit %0d went unknown at %0.1f ns", index, $realtime));
        end
      end
    end

    if (after_wake >= 0) begin
      after_wake++;
      if (after_wake == SETTLE_CYCLES && watching) begin
        sram_unknown_last = sram_unknown_words();
        if (sram_unknown_last > sram_unknown_start) begin
          fail($sformatf("%0d SRAM words unknown after the wake, against %0d before the sleep", sram_unknown_last,
                         sram_unknown_start));
        end
        after_wake = -1;
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  final begin
    $display("four-state: control outputs known from the release of both resets at %0.1f ns, %0d cycles unknown after it",
             released_at, control_misses);
    $display("four-state: %0d windows with the tile outputs forced unknown, %0d of them sleeps", windows, windows - 1);
    $display("four-state: %0d clamp outputs passed a tile output while it was off", clamp_leaks);
    $display("four-state: %0d top registers and %0d output bits lost their value across the sleeps",
             register_losses, output_losses);
    if (!released) fail("the resets were never released");
    if (windows < 2) fail("no sleep was seen, so the wake case did not run");
    if (errors == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL %0d errors", errors);
  end

endmodule
