# ============================================================================
# agreement.tcl: the routed top's flow timing in one mode
# ============================================================================

# Both corners in one session, as the ECO stage times them, with the tiles
# on their views, on the mode's own constraints with their case analysis
source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
foreach scene $::env(TIMING_CORNERS) {
    read_spef -corner $scene $::env(AGREE_SPEF)
}
read_sdc $::env(AGREE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_COMMON)/agreement.tcl
