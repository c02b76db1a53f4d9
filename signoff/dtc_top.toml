# ============================================================================
# dtc_top.toml: top level sign-off
# ============================================================================

include = ["signoff/dtc_top.limits.toml", "signoff/dtc_top.common.toml"]
design  = "design.json"

# The RTL with its SRAM clock gates, as synthesis maps it, and the routed
# layout
[files]
synth = "build/dtc_top/1_synth.v"
def   = "build/dtc_top/5_4_eco.def"
gds   = "build/dtc_top/6_final.gds"

# ============================================================================
# Start
# ============================================================================

# The top is laid out again at 943 ps on release 1.4's floorplan, which the
# 1.2 GHz grade's spare top keeps and release 1.5's sums hold: the same
# ports, pin shapes and places, pin order and outline. Cells, tree and
# wires are new.
[frozen]
start  = "build/dtc_top_g12_spares/7_1_spares.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the base grade is implemented again from synthesis on the floorplan of release 1.4, so only the boundary that the integrator sees is held"

# ============================================================================
# Targets of the base grade
# ============================================================================

# Release bars of the base grade at sign-off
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

# The tile is hardened at its own level and placed eight times
[[macro]]
name = "dtc_tile"
lef  = "build/dtc_tile/dtc_tile.lef"
gds  = "build/dtc_tile/6_final.gds"
lib  = { slow = "build/dtc_tile/dtc_tile_SS.lib", typical = "build/dtc_tile/dtc_tile_TT.lib", fast = "build/dtc_tile/dtc_tile_FF.lib" }

# The kit's model ORs each write into the word, so the project's own stands
# in. It fails a functional run on a clock edge while the macro is not
# enabled.
[[macro]]
name  = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.sv"]

# ============================================================================
# Own checks
# ============================================================================

# Each own check fails on one planted bad input. The checks run on one
# thread each, since the faults run side by side, and the netlist and layout
# faults are planted in the built files.
# Sign-off's copy of a project over 3 GB leaves out built files over 1 MB,
# so each fault lists the built files that its check reads.

# Clamp check: a buffer behind a clamp moved onto the tile output ahead of it
[[fault]]
name    = "clamp_bypassed"
build   = "python3 tests/faults/plant.py clamp-bypass build/dtc_top/5_4_eco.v --instance 'g_lane[3].g_clamp[40].u_clamp.u_cell'"
command = "make CHECK_THREADS=1 SIMULATE_THREADS=1 check-clamps"
says    = "tile outputs reach other cells than their clamp alone"
needs   = ["build/dtc_top/5_4_eco.v", "build/dtc_top/5_4_eco.def", "build/dtc_top/5_4_eco.spef",
           "build/dtc_top/3_3_place.v", "build/dtc_top/reports/scan_chains.txt",
           "build/dtc_tile/6_final.v", "build/dtc_tile/6_final.def", "build/dtc_tile/6_final.spef",
           "build/dtc_tile/3_3_place.v", "build/dtc_tile/reports/scan_chains.txt",
           "build/dtc_tile/dtc_tile_SS.lib", "build/dtc_tile/dtc_tile_FF.lib"]

# Scan shift: a top chain cut at a flop whose scan input is tied low
[[fault]]
name    = "chain_broken"
build   = "python3 tests/faults/plant.py chain-break build/dtc_top/5_4_eco.v --instance u_frame_ctrl."
command = "make CHECK_THREADS=1 SIMULATE_THREADS=1 scan-shift"
says    = "chain loads after"
needs   = ["build/dtc_top/5_4_eco.v", "build/dtc_top/5_4_eco.def", "build/dtc_top/5_4_eco.spef",
           "build/dtc_top/3_3_place.v", "build/dtc_top/reports/scan_chains.txt",
           "build/dtc_tile/6_final.v", "build/dtc_tile/6_final.def", "build/dtc_tile/6_final.spef",
           "build/dtc_tile/3_3_place.v", "build/dtc_tile/reports/scan_chains.txt",
           "build/dtc_tile/dtc_tile_SS.lib", "build/dtc_tile/dtc_tile_FF.lib"]

# Scan shift: two neighbouring flops of a top chain swapped, which keeps the
# chain's length and polarity
[[fault]]
name    = "chain_reordered"
build   = "python3 tests/faults/plant.py chain-reorder build/dtc_top/5_4_eco.v --instance u_coalesce."
command = "make CHECK_THREADS=1 SIMULATE_THREADS=1 scan-shift"
says    = "leaves the stitched order"
needs   = ["build/dtc_top/5_4_eco.v", "build/dtc_top/5_4_eco.def", "build/dtc_top/5_4_eco.spef",
           "build/dtc_top/3_3_place.v", "build/dtc_top/reports/scan_chains.txt",
           "build/dtc_tile/6_final.v", "build/dtc_tile/6_final.def", "build/dtc_tile/6_final.spef",
           "build/dtc_tile/3_3_place.v", "build/dtc_tile/reports/scan_chains.txt",
           "build/dtc_tile/dtc_tile_SS.lib", "build/dtc_tile/dtc_tile_FF.lib"]

# Four-state simulation: one clamp's enable tied high, so it passes the
# unknown tile output while the tiles are off
[[fault]]
name    = "clamp_open_netlist"
build   = "python3 tests/faults/plant.py clamp-open build/dtc_top/5_4_eco.v --instance 'g_lane[2].g_clamp[60].u_clamp.u_cell'"
command = "make CHECK_THREADS=1 SIMULATE_THREADS=1 four-state"
says    = "passes x while the tile is off"
needs   = ["build/dtc_top/5_4_eco.v", "build/dtc_top/5_4_eco.def", "build/dtc_top/5_4_eco.spef",
           "build/dtc_top/3_3_place.v", "build/dtc_top/reports/scan_chains.txt",
           "build/dtc_tile/6_final.v", "build/dtc_tile/6_final.def", "build/dtc_tile/6_final.spef",
           "build/dtc_tile/3_3_place.v", "build/dtc_tile/reports/scan_chains.txt",
           "build/dtc_tile/dtc_tile_SS.lib", "build/dtc_tile/dtc_tile_FF.lib"]

# Four-state simulation: an always-on register of the fabric side fed from
# a tile output ahead of its clamp, so it takes an unknown in each sleep
[[fault]]
name    = "register_unclamped"
build   = "python3 tests/faults/plant.py register-unclamped build/dtc_top/5_4_eco.v --instance 'u_ahb_regs.irq_enable[1]$_DFFE_PP_' --clamp 'g_lane[6].g_clamp[100].u_clamp.u_cell'"
command = "make CHECK_THREADS=1 SIMULATE_THREADS=1 four-state"
says    = "went unknown"
needs   = ["build/dtc_top/5_4_eco.v", "build/dtc_top/5_4_eco.def", "build/dtc_top/5_4_eco.spef",
           "build/dtc_top/3_3_place.v", "build/dtc_top/reports/scan_chains.txt",
           "build/dtc_tile/6_final.v", "build/dtc_tile/6_final.def", "build/dtc_tile/6_final.spef",
           "build/dtc_tile/3_3_place.v", "build/dtc_tile/reports/scan_chains.txt",
           "build/dtc_tile/dtc_tile_SS.lib", "build/dtc_tile/dtc_tile_FF.lib"]

# Tiles off: the clamp of one tile chain output held open in the RTL
[[fault]]
patch   = "tests/faults/tiles_off_clamp_open.patch"
command = "make CHECK_THREADS=1 SIMULATE_THREADS=1 tiles-off"
says    = "on scan_out while the tiles are isolated"
needs   = ["build/dtc_top/5_4_eco.v", "build/dtc_top/5_4_eco.def", "build/dtc_top/5_4_eco.spef",
           "build/dtc_top/3_3_place.v", "build/dtc_top/reports/scan_chains.txt",
           "build/dtc_tile/6_final.v", "build/dtc_tile/6_final.def", "build/dtc_tile/6_final.spef",
           "build/dtc_tile/3_3_place.v", "build/dtc_tile/reports/scan_chains.txt",
           "build/dtc_tile/dtc_tile_SS.lib", "build/dtc_tile/dtc_tile_FF.lib"]

# Level figures: a tile moved 0.6 um south, which widens its north channel
# past 10 um
[[fault]]
name    = "channel_widened"
build   = "python3 tests/faults/plant.py tile-move build/dtc_top/5_4_eco.def --instance u_tile_4 --dy -0.6"
command = "make CHECK_THREADS=1 SIMULATE_THREADS=1 level-figures"
says    = "a channel of 10.320 um between tiles"
needs   = ["build/dtc_top/5_4_eco.v", "build/dtc_top/5_4_eco.def", "build/dtc_top/5_4_eco.spef",
           "build/dtc_top/3_3_place.v", "build/dtc_top/reports/scan_chains.txt",
           "build/dtc_tile/6_final.v", "build/dtc_tile/6_final.def", "build/dtc_tile/6_final.spef",
           "build/dtc_tile/3_3_place.v", "build/dtc_tile/reports/scan_chains.txt",
           "build/dtc_tile/dtc_tile_SS.lib", "build/dtc_tile/dtc_tile_FF.lib"]

# Level figures: a tile moved 0.216 um east, out of the column
[[fault]]
name    = "tile_out_of_column"
build   = "python3 tests/faults/plant.py tile-move build/dtc_top/5_4_eco.def --instance u_tile_3 --dx 0.216"
command = "make CHECK_THREADS=1 SIMULATE_THREADS=1 level-figures"
says    = "stands out of the column"
needs   = ["build/dtc_top/5_4_eco.v", "build/dtc_top/5_4_eco.def", "build/dtc_top/5_4_eco.spef",
           "build/dtc_top/3_3_place.v", "build/dtc_top/reports/scan_chains.txt",
           "build/dtc_tile/6_final.v", "build/dtc_tile/6_final.def", "build/dtc_tile/6_final.spef",
           "build/dtc_tile/3_3_place.v", "build/dtc_tile/reports/scan_chains.txt",
           "build/dtc_tile/dtc_tile_SS.lib", "build/dtc_tile/dtc_tile_FF.lib"]

# Flat timing: every LVT cell of the tile's routed netlist swapped for its
# RVT twin, a tile slower than its timing view. The sign-off's copy of the
# build holds no netlist of its own runs, so the check times the tiles on
# the router's netlist and extraction here. It runs at a release only.
[[fault]]
name    = "tile_slower_than_view"
build   = "python3 tests/faults/plant.py cells-slower build/dtc_tile/6_final.v"
command = "make CHECK_THREADS=1 SIMULATE_THREADS=1 FLAT_TILE_SOURCE=flow flat-timing-func_SS"
says    = "FAIL: setup slack"
needs   = ["build/signoff/dtc_tile/report.json", "build/signoff/dtc_top/report.json",
           "build/dtc_tile/6_final.def", "build/dtc_tile/6_final.v", "build/dtc_tile/6_final.spef",
           "build/dtc_top/5_4_eco.def", "build/dtc_top/5_4_eco.v", "build/dtc_top/5_4_eco.spef"]
release = true

# Bench: one gate's enable tied high, which passes every clock edge to its
# macro as release 1.1 did and changes no output
[[fault]]
name    = "sram_gate_stuck_open"
build   = "python3 tests/faults/plant.py gate-open rtl/dtc_sram.sv"
fails   = "bench"

# Bench: the SRAM models' clock check not reading the block's test mode, so
# the first clock edge without an access that the open gates pass in test
# mode ends the run
[[fault]]
name    = "sram_test_mode_untold"
build   = "python3 tests/faults/plant.py test-mode-untold tb/fakeram7_2048x39.sv"
fails   = "bench"
