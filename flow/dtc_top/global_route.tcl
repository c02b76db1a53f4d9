# ============================================================================
# global_route.tcl: global routes to M7, repair on their estimates
# ============================================================================

source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1

# ============================================================================
# Routing
# ============================================================================

# A route with overflow stops the stage: detailed routing starts only from
# a clean global route. The congestion reports are written only where there
# is congestion, so old ones go first.
file delete $::env(BUILD_DIR)/reports/5_1_congestion.rpt $::env(BUILD_DIR)/reports/5_1_congestion_repair.rpt
global_route -verbose \
    -congestion_iterations 100 \
    -congestion_report_file $::env(BUILD_DIR)/reports/5_1_congestion.rpt

# ============================================================================
# Repair on the routes
# ============================================================================

estimate_parasitics -global_routing
read_constraints

set_opt_config -area_per_period $::env(AREA_PER_PERIOD) -close_reachable 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
global_route -end_incremental -verbose \
    -congestion_report_file $::env(BUILD_DIR)/reports/5_1_congestion_repair.rpt
check_placement -verbose
global_connect

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -global_routing
report_stage 5_1_global_route "propagated clocks, global routes"

set output [file rootname $::env(OUTPUT_DB)]
write_db  $output.odb
write_def $output.def
