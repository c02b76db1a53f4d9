# ============================================================================
# dtc_tile_g12.toml: tile sign-off of the 1.2 GHz grade
# ============================================================================

include = ["signoff/dtc_tile_g12.limits.toml", "signoff/dtc_tile_g12.common.toml"]
design  = "designs/dtc_tile_g12.json"

# The tile is judged by its own testbench alone. The top's testbench runs the
# tile RTL in place in all eight tiles, and is judged with the top.

[files]
synth = "build/dtc_tile_g12/1_synth.v"
def   = "build/dtc_tile_g12/6_final.def"
gds   = "build/dtc_tile_g12/6_final.gds"

# ============================================================================
# Start
# ============================================================================

# The grade's tile is a drop-in for the base grade's spare tile in the top's
# column: the same ports, pin shapes and places, pin order and outline.
[frozen]
start  = "build/dtc_tile_spares/7_1_spares.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the tile is implemented again at 833 ps on the base grade's floorplan, so only the boundary that the top sees is held"

# ============================================================================
# Own checks
# ============================================================================

# Scan shift of the tile: two neighbouring flops of chain 0 swapped in the
# routed netlist, which keeps the chain's length and polarity
[[fault]]
name    = "tile_chain_reordered"
build   = "python3 tests/faults/plant.py chain-reorder build/dtc_tile_g12/6_final.v --instance u_blend."
command = "make GRADE=g12 CHECK_THREADS=1 SIMULATE_THREADS=1 scan-shift-tile"
says    = "leaves the stitched order"
needs   = ["build/dtc_tile_g12/6_final.v", "build/dtc_tile_g12/3_3_place.v"]

# Scan shift of the tile: chain cut at a flop whose scan input is tied low
[[fault]]
name    = "tile_chain_broken"
build   = "python3 tests/faults/plant.py chain-break build/dtc_tile_g12/6_final.v --instance u_egress."
command = "make GRADE=g12 CHECK_THREADS=1 SIMULATE_THREADS=1 scan-shift-tile"
says    = "chain loads after"
needs   = ["build/dtc_tile_g12/6_final.v", "build/dtc_tile_g12/3_3_place.v"]

