# ============================================================================
# eco.tcl: repair of the routed tile on extracted wires
# ============================================================================

set ::clock_tree_built 1
set corners   $::env(REPAIR_CORNERS)
set input_db  $::env(BUILD_DIR)/5_2_route.odb
set input_sdc $::env(SDC_FILE)
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/eco.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc eco_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports $::env(FREE_PORTS)]
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Repair
# ============================================================================

set stage        5_3_eco
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# Long-wire buffers cost setup, so the electrical repair runs only where
# slew, capacitance or fanout fails. Each repair runs only where its own
# check misses, since hold repair also pads ends that meet the margin
# narrowly.
set repair {
    if {[llength [lsearch -all -glob $misses *_violations*]]} {
        repair_design
    }
    if {[llength [lsearch -all -glob $misses setup_*]]} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {[llength [lsearch -all -glob $misses hold_*]]} {
        repair_timing -hold -hold_margin $hold_margin
    }
}

eco_run $stage $::env(BUILD_DIR)/$stage $repair {} eco_figures \
    "dtc_tile $stage, margins $setup_margin ps setup and $hold_margin ps hold"
