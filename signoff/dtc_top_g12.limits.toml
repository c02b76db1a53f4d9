# dtc_top_g12.limits.toml: top level limits, 1.2 GHz grade
kind = "block"
kit = "asap7"
cells = 32000

# 3% at 1.25x blend power, 2.0% of it in the top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
from_ns = "blend_start_ns"
to_ns = "blend_end_ns"
macro_mw.fakeram7_2048x39 = 3.0

# Clocks: the core at 1.2 GHz, the fabric as the base grade
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Fetch engine
[[timing.port]]
name = ["west_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Compressor
[[timing.port]]
name = ["east_*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AHB-Lite and interrupt
[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Tester in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Clocks, resets, PMIC and test controls
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput: a full update within 1.67 ms at 833 ps, and latency
[[goal]]
figure = "bench_update_cycles_per_kpixel"
max = 271

[[goal]]
figure = "bench_west_to_east_cycles"
max = 17

# Margin of the grade at sign-off
[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.010

# Blend workload at 833 ps: eight tiles at 8.6 mW, the SRAMs at 18 mW and 1.25 times the top logic's 13.8 mW
[[goal]]
figure = "power_mw"
max = 105

# Outline of the base grade, kept so that the grade is a drop-in
[[goal]]
figure = "die_area_um2"
max = 110050
