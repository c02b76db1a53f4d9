# ============================================================================
# cts.tcl: tile clock tree with bounded skew
# ============================================================================

set input_db  $::env(BUILD_DIR)/3_3_place.odb
set input_sdc $::env(SDC_FILE)
source $::env(FLOW_COMMON)/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire is 51 ohm/um. The tree is routed high, so it is
# estimated on M5 (19 ohm/um), or the builder sizes for a slower wire.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ============================================================================
# Tree
# ============================================================================

# Skew is bounded, since the builder spends it on timing otherwise, and port
# registers must stay near the mean arrival that the port budgets count from.
# Sink slew is aimed at the slow corner, which leaves the typical corner
# under its limit.
clock_tree_synthesis \
    -root_buf  $::env(CTS_ROOT_BUFFER) \
    -buf_list  $::env(CTS_BUFFERS) \
    -max_skew  $::env(CTS_MAX_SKEW) \
    -max_slew  $::env(CTS_MAX_SLEW)
set_propagated_clock [all_clocks]

detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Results
# ============================================================================

set ::clock_tree_built 1
set stage 4_1_cts
source $::env(FLOW_COMMON)/report.tcl

report_clock_skew    -digits 1 >> $::env(BUILD_DIR)/reports/4_1_cts.txt
report_clock_latency -digits 1 >> $::env(BUILD_DIR)/reports/4_1_cts.txt

write_db $::env(BUILD_DIR)/4_1_cts.odb
