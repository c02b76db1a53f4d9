# ============================================================================
# dtc_top_g12_spares.toml: the 1.2 GHz grade's top with its spare cells
# ============================================================================

include = ["signoff/dtc_top_g12.limits.toml", "signoff/dtc_top_g12.common.toml"]
design  = "designs/dtc_top_g12.json"

# The start is the grade's routed top, with its synthesized SRAM clock
# gates, as its flow rebuilds it.
# The tiles are the spare tile, whose views the stage read.
[vars]
start = "build/dtc_top_g12/5_4_eco"

[files]
synth = "build/dtc_top_g12/1_synth.v"
def   = "build/dtc_top_g12_spares/7_1_spares.def"
gds   = "build/dtc_top_g12_spares/6_final.gds"

# ============================================================================
# Start
# ============================================================================

# The stage removes the fill, places the spare clusters in its gaps and
# fills again. Sign-off compares no fill cell under these kinds, so only
# the spares are excepted: a name for the removed fill matches no change and
# fails the entry.
[frozen]
start  = "$start.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
except = ["spare_*"]
reason = "the spare clusters are added in the gaps of the fill, which is removed and placed again around them; every other cell stays as it was"

# ============================================================================
# Targets of the stage
# ============================================================================

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Sign-off counts a net as rerouted when its wiring differs from the start,
# and a new net as well, so the tie net of each cluster counts and nothing
# else may. The cover of the registers gives this layout 48 clusters (the
# stage's report, line Clusters), and the count changes with the layout.
[[goal]]
figure = "nets_rerouted"
min = 48
max = 48

# ============================================================================
# Macros
# ============================================================================

# The spare tile, hardened at its own level and placed eight times
[[macro]]
name = "dtc_tile"
lef  = "build/dtc_tile_g12_spares/dtc_tile.lef"
gds  = "build/dtc_tile_g12_spares/7_1_spares.gds"
lib  = { slow = "build/dtc_tile_g12_spares/dtc_tile_SS.lib", typical = "build/dtc_tile_g12_spares/dtc_tile_TT.lib", fast = "build/dtc_tile_g12_spares/dtc_tile_FF.lib" }

# The patched copy of the project's SRAM model, which fails a functional run
# on a clock edge while the macro is not enabled
[[macro]]
name  = "fakeram7_2048x39"
model = ["build/g12/tb/fakeram7_2048x39.sv"]

# ============================================================================
# Spares
# ============================================================================

# Spare outputs drive nothing and every spare input is tied, and sign-off's
# structure check flags neither, so no [[allow]] entry is needed: an entry
# for spare_* matches no finding and fails.
