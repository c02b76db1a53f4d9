# dtc_tile.limits.toml: tile partition limits
kind = "block"
kit = "asap7"
cells = 50000

# 3% at 1.25x blend power, 0.4% of it in the tile
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[power]
from_ns = "blend_start_ns"
to_ns = "blend_end_ns"

# Clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: 49.572 x 74.520 um from 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3695
