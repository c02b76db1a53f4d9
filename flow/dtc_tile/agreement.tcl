# ============================================================================
# agreement.tcl: the routed tile's flow timing in one mode
# ============================================================================

# Both corners in one session, as the ECO stage times them, on the mode's
# own constraints with their case analysis
set ::clock_tree_built 1
set corners   $::env(REPAIR_CORNERS)
set input_db  $::env(BUILD_DIR)/$::env(STAGE).odb
set input_sdc $::env(AGREE_SDC)
set keep_modes 1
source $::env(FLOW_COMMON)/load.tcl
set_propagated_clock [all_clocks]
foreach scene $corners {
    read_spef -corner $scene $::env(AGREE_SPEF)
}
source $::env(FLOW_COMMON)/agreement.tcl
