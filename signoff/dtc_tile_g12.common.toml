# ============================================================================
# dtc_tile_g12.common.toml: tile sign-off settings of the 1.2 GHz grade
# ============================================================================

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/dtc_tile_g12.func.sdc"]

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

# Top registers on the other side of every other port, 60% of the period
[[timing.port]]
name      = ["ctl_*", "rst_n", "scan_en", "test_mode", "scan_in*", "east_*", "sig_*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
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
