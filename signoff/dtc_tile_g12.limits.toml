# dtc_tile_g12.limits.toml: tile partition limits, 1.2 GHz grade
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

# Clocks: the core at 1.2 GHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Margin of the grade at sign-off
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Blend workload at 833 ps: 1.25 times the base grade's 6.88 mW
[[goal]]
figure = "power_mw"
max = 8.6

# Outline of the base grade, kept so that the grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 3695
