# ============================================================================
# dtc_top_metal.toml: top sign-off of metal revision 02
# ============================================================================

include = ["signoff/dtc_top.limits.toml", "signoff/dtc_top.common.toml"]
design  = "designs/dtc_top_metal.json"

# The patched copy of the RTL, synthesized for the proofs, and the layout of
# the revision on the spare top
[files]
synth = "build/dtc_top_metal/1_synth.v"
def   = "build/dtc_top_metal/7_2_metal_02.def"
gds   = "build/dtc_top_metal/6_final.gds"

# ============================================================================
# Start
# ============================================================================

# Every metal revision must fit wafers made on the spare top's base layers.
[frozen]
start  = "build/dtc_top_spares/7_1_spares.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "revision 02 reconnects spare gates and tie outputs by metal and vias alone, so every cell and fill cell keeps its place and size"

# ============================================================================
# Targets of the revision
# ============================================================================

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 90.0

# ============================================================================
# Macros
# ============================================================================

# The spare tile, hardened at its own level and placed eight times
[[macro]]
name = "dtc_tile"
lef  = "build/dtc_tile_spares/dtc_tile.lef"
gds  = "build/dtc_tile_spares/7_1_spares.gds"
lib  = { slow = "build/dtc_tile_spares/dtc_tile_SS.lib", typical = "build/dtc_tile_spares/dtc_tile_TT.lib", fast = "build/dtc_tile_spares/dtc_tile_FF.lib" }

# The revision's patched copy of the project's SRAM model, which carries
# release 1.2's clock check
[[macro]]
name  = "fakeram7_2048x39"
model = ["build/metal/tb/fakeram7_2048x39.sv"]

# ============================================================================
# Own checks
# ============================================================================

# The checks of the SRAM gate ECO, on the revision's layout. Each runs on one
# thread, since the faults run side by side. The chains were stitched in
# release 1.1's placement.

# Clamp check: a buffer behind a clamp moved onto the tile output ahead of it
[[fault]]
name    = "clamp_bypassed"
build   = "python3 tests/faults/plant.py clamp-bypass build/dtc_top_metal/7_2_metal_02.v --instance 'g_lane[3].g_clamp[40].u_clamp.u_cell'"
command = "make CHECK_TOP=build/dtc_top_metal CHECK_TOP_STAGE=7_2_metal_02 CHECK_TOP_START=build/dtc_top CHECK_TILE=build/dtc_tile_spares CHECK_TILE_STAGE=7_1_spares CHECK_TILE_START=build/dtc_tile CHECK_TILE_RUN=build/signoff/dtc_tile_spares CHECK_DESIGN=designs/dtc_top_metal.json CHECK_THREADS=1 SIMULATE_THREADS=1 check-clamps"
says    = "tile outputs reach other cells than their clamp alone"

# Scan shift: a top chain cut at a flop whose scan input is tied low
[[fault]]
name    = "chain_broken"
build   = "python3 tests/faults/plant.py chain-break build/dtc_top_metal/7_2_metal_02.v --instance u_frame_ctrl."
command = "make CHECK_TOP=build/dtc_top_metal CHECK_TOP_STAGE=7_2_metal_02 CHECK_TOP_START=build/dtc_top CHECK_TILE=build/dtc_tile_spares CHECK_TILE_STAGE=7_1_spares CHECK_TILE_START=build/dtc_tile CHECK_TILE_RUN=build/signoff/dtc_tile_spares CHECK_DESIGN=designs/dtc_top_metal.json CHECK_THREADS=1 SIMULATE_THREADS=1 scan-shift"
says    = "chain loads after"
needs   = ["build/dtc_top/3_3_place.v", "build/dtc_top/reports/scan_chains.txt",
           "build/dtc_tile/3_3_place.v", "build/dtc_tile/reports/scan_chains.txt"]

# Scan shift: two neighbouring flops of a top chain swapped, which keeps the
# chain's length and polarity
[[fault]]
name    = "chain_reordered"
build   = "python3 tests/faults/plant.py chain-reorder build/dtc_top_metal/7_2_metal_02.v --instance u_coalesce."
command = "make CHECK_TOP=build/dtc_top_metal CHECK_TOP_STAGE=7_2_metal_02 CHECK_TOP_START=build/dtc_top CHECK_TILE=build/dtc_tile_spares CHECK_TILE_STAGE=7_1_spares CHECK_TILE_START=build/dtc_tile CHECK_TILE_RUN=build/signoff/dtc_tile_spares CHECK_DESIGN=designs/dtc_top_metal.json CHECK_THREADS=1 SIMULATE_THREADS=1 scan-shift"
says    = "leaves the stitched order"
needs   = ["build/dtc_top/3_3_place.v", "build/dtc_top/reports/scan_chains.txt",
           "build/dtc_tile/3_3_place.v", "build/dtc_tile/reports/scan_chains.txt"]

# Four-state simulation: one clamp's enable tied high, so it passes the
# unknown tile output while the tiles are off
[[fault]]
name    = "clamp_open_netlist"
build   = "python3 tests/faults/plant.py clamp-open build/dtc_top_metal/7_2_metal_02.v --instance 'g_lane[2].g_clamp[60].u_clamp.u_cell'"
command = "make CHECK_TOP=build/dtc_top_metal CHECK_TOP_STAGE=7_2_metal_02 CHECK_TOP_START=build/dtc_top CHECK_TILE=build/dtc_tile_spares CHECK_TILE_STAGE=7_1_spares CHECK_TILE_START=build/dtc_tile CHECK_TILE_RUN=build/signoff/dtc_tile_spares CHECK_DESIGN=designs/dtc_top_metal.json CHECK_THREADS=1 SIMULATE_THREADS=1 four-state"
says    = "passes x while the tile is off"

# Four-state simulation: an always-on register of the fabric side fed from
# a tile output ahead of its clamp, so it takes an unknown in each sleep
[[fault]]
name    = "register_unclamped"
build   = "python3 tests/faults/plant.py register-unclamped build/dtc_top_metal/7_2_metal_02.v --instance 'u_ahb_regs.irq_enable[1]$_DFFE_PP_' --clamp 'g_lane[6].g_clamp[100].u_clamp.u_cell'"
command = "make CHECK_TOP=build/dtc_top_metal CHECK_TOP_STAGE=7_2_metal_02 CHECK_TOP_START=build/dtc_top CHECK_TILE=build/dtc_tile_spares CHECK_TILE_STAGE=7_1_spares CHECK_TILE_START=build/dtc_tile CHECK_TILE_RUN=build/signoff/dtc_tile_spares CHECK_DESIGN=designs/dtc_top_metal.json CHECK_THREADS=1 SIMULATE_THREADS=1 four-state"
says    = "went unknown"

# Tiles off: the clamp of one tile chain output held open in the RTL. The
# check simulates the patched copy, so the copy is made again from the
# planted RTL.
[[fault]]
patch   = "tests/faults/tiles_off_clamp_open.patch"
build   = "make metal-copy"
command = "make CHECK_TOP=build/dtc_top_metal CHECK_TOP_STAGE=7_2_metal_02 CHECK_TOP_START=build/dtc_top CHECK_TILE=build/dtc_tile_spares CHECK_TILE_STAGE=7_1_spares CHECK_TILE_START=build/dtc_tile CHECK_TILE_RUN=build/signoff/dtc_tile_spares CHECK_DESIGN=designs/dtc_top_metal.json CHECK_THREADS=1 SIMULATE_THREADS=1 tiles-off"
says    = "on scan_out while the tiles are isolated"

# Level figures: a tile moved 0.6 um south, which widens its north channel
# past 10 um
[[fault]]
name    = "channel_widened"
build   = "python3 tests/faults/plant.py tile-move build/dtc_top_metal/7_2_metal_02.def --instance u_tile_4 --dy -0.6"
command = "make CHECK_TOP=build/dtc_top_metal CHECK_TOP_STAGE=7_2_metal_02 CHECK_TOP_START=build/dtc_top CHECK_TILE=build/dtc_tile_spares CHECK_TILE_STAGE=7_1_spares CHECK_TILE_START=build/dtc_tile CHECK_TILE_RUN=build/signoff/dtc_tile_spares CHECK_DESIGN=designs/dtc_top_metal.json CHECK_THREADS=1 SIMULATE_THREADS=1 level-figures"
says    = "a channel of 10.320 um between tiles"

# Level figures: a tile moved 0.216 um east, out of the column
[[fault]]
name    = "tile_out_of_column"
build   = "python3 tests/faults/plant.py tile-move build/dtc_top_metal/7_2_metal_02.def --instance u_tile_3 --dx 0.216"
command = "make CHECK_TOP=build/dtc_top_metal CHECK_TOP_STAGE=7_2_metal_02 CHECK_TOP_START=build/dtc_top CHECK_TILE=build/dtc_tile_spares CHECK_TILE_STAGE=7_1_spares CHECK_TILE_START=build/dtc_tile CHECK_TILE_RUN=build/signoff/dtc_tile_spares CHECK_DESIGN=designs/dtc_top_metal.json CHECK_THREADS=1 SIMULATE_THREADS=1 level-figures"
says    = "stands out of the column"

# Flat timing: every LVT cell of the spare tile's routed netlist swapped for
# its RVT twin, a tile slower than its timing view. The tiles are timed on
# the router's netlist and extraction. It runs at a release only.
[[fault]]
name    = "tile_slower_than_view"
build   = "python3 tests/faults/plant.py cells-slower build/dtc_tile_spares/7_1_spares.v"
command = "make CHECK_TOP=build/dtc_top_metal CHECK_TOP_STAGE=7_2_metal_02 CHECK_TOP_START=build/dtc_top CHECK_TILE=build/dtc_tile_spares CHECK_TILE_STAGE=7_1_spares CHECK_TILE_START=build/dtc_tile CHECK_TILE_RUN=build/signoff/dtc_tile_spares CHECK_DESIGN=designs/dtc_top_metal.json CHECK_THREADS=1 SIMULATE_THREADS=1 FLAT_TILE_SOURCE=flow flat-timing-func_SS"
says    = "FAIL: setup slack"
needs   = ["build/signoff/dtc_tile_spares/report.json", "build/signoff/dtc_top_metal/report.json",
           "build/dtc_tile_spares/7_1_spares.def", "build/dtc_tile_spares/7_1_spares.v", "build/dtc_tile_spares/7_1_spares.spef",
           "build/dtc_top_metal/7_2_metal_02.def", "build/dtc_top_metal/7_2_metal_02.v", "build/dtc_top_metal/7_2_metal_02.spef"]
release = true

# Revision check: one spare moved by a site, which only a new base layer
# could do
[[fault]]
name    = "metal_cell_moved"
build   = "python3 tests/faults/plant.py tile-move build/dtc_top_metal/7_2_metal_02.def --instance u_tile_0 --dx 0.054"
command = "make metal-check"
says    = "cells moved"

# Revision check: a wire moved on a net that the stage did not route
[[fault]]
name    = "metal_net_unlisted"
build   = "python3 tests/faults/plant.py wire-move build/dtc_top_metal/7_2_metal_02.def --instance clk_fab --dx 0.036"
command = "make metal-check"
says    = "nets changed that the stage did not route"

# Bench: one gate's enable tied high, which passes every clock edge to its
# macro as release 1.1 did and changes no output
[[fault]]
name    = "sram_gate_stuck_open"
build   = "python3 tests/faults/plant.py gate-open build/metal/rtl/dtc_sram.sv"
fails   = "bench"

# Bench: the SRAM models' clock check not reading the block's test mode, so
# the first clock edge without an access that the open gates pass in test
# mode ends the run
[[fault]]
name    = "sram_test_mode_untold"
build   = "python3 tests/faults/plant.py test-mode-untold build/metal/tb/fakeram7_2048x39.sv"
fails   = "bench"
