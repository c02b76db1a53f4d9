# ============================================================================
# dtc_tile.toml: tile partition sign-off
# ============================================================================

include = "signoff/dtc_tile.limits.toml"
design  = "designs/dtc_tile.json"

# The tile is judged by its own testbench alone. The top's testbench runs the
# tile RTL in place in all eight tiles, and is judged with the top.

[files]
synth = "build/dtc_tile/1_synth.v"
def   = "build/dtc_tile/6_final.def"
gds   = "build/dtc_tile/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dtc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dtc_tile.shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# West lane: the top's 380 ps and the wire from the die edge
[[timing.port]]
name      = ["west_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Top registers on the other side of every other port
[[timing.port]]
name      = ["ctl_*", "rst_n", "scan_en", "test_mode", "scan_in*", "east_*", "sig_*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Tester in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# Clock
[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched on the layout database, and the RTL ties scan_out low"

# ============================================================================
# Own checks
# ============================================================================

# Scan shift of the tile: two neighbouring flops of chain 0 swapped in the
# routed netlist, which keeps the chain's length and polarity
[[fault]]
name    = "tile_chain_reordered"
build   = "python3 tests/faults/plant.py chain-reorder build/dtc_tile/6_final.v --instance u_blend."
command = "make CHECK_THREADS=1 SIMULATE_THREADS=1 scan-shift-tile"
says    = "leaves the stitched order"

# Scan shift of the tile: chain cut at a flop whose scan input is tied low
[[fault]]
name    = "tile_chain_broken"
build   = "python3 tests/faults/plant.py chain-break build/dtc_tile/6_final.v --instance u_egress."
command = "make CHECK_THREADS=1 SIMULATE_THREADS=1 scan-shift-tile"
says    = "chain loads after"

