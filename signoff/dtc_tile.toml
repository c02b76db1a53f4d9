# ============================================================================
# dtc_tile.toml: tile partition sign-off
# ============================================================================

include = ["signoff/dtc_tile.limits.toml", "signoff/dtc_tile.common.toml"]
design  = "designs/dtc_tile.json"

# The tile is judged by its own testbench alone. The top's testbench runs the
# tile RTL in place in all eight tiles, and is judged with the top.

[files]
synth = "build/dtc_tile/1_synth.v"
def   = "build/dtc_tile/6_final.def"
gds   = "build/dtc_tile/6_final.gds"

# ============================================================================
# Own checks
# ============================================================================

# Sign-off's copy of a project over 3 GB leaves out built files over 1 MB,
# so each fault lists the built files that its check reads.

# Scan shift of the tile: two neighbouring flops of chain 0 swapped in the
# routed netlist, which keeps the chain's length and polarity
[[fault]]
name    = "tile_chain_reordered"
build   = "python3 tests/faults/plant.py chain-reorder build/dtc_tile/6_final.v --instance u_blend."
command = "make CHECK_THREADS=1 SIMULATE_THREADS=1 scan-shift-tile"
says    = "leaves the stitched order"
needs   = ["build/dtc_tile/6_final.v", "build/dtc_tile/3_3_place.v"]

# Scan shift of the tile: chain cut at a flop whose scan input is tied low
[[fault]]
name    = "tile_chain_broken"
build   = "python3 tests/faults/plant.py chain-break build/dtc_tile/6_final.v --instance u_egress."
command = "make CHECK_THREADS=1 SIMULATE_THREADS=1 scan-shift-tile"
says    = "chain loads after"
needs   = ["build/dtc_tile/6_final.v", "build/dtc_tile/3_3_place.v"]

