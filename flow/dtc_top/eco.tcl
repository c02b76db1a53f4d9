# ============================================================================
# eco.tcl: repair of the routed top on extracted wires
# ============================================================================

source [file dirname [info script]]/corners.tcl
source $::env(FLOW_COMMON)/eco.tcl
set ::clock_tree_built 1
set corners $::env(TIMING_CORNERS)

# The tiles are timed by their views, and the extraction holds the top's
# own wires only.
proc eco_constraints {} {
    read_constraints
}

# Hold from the padded inputs counts with the padding of the flow's own
# repair (corners.tcl), so that flat timing keeps its margin there.
proc padded_figures {figures} {
    pad_port_hold
    foreach scene $::corners {
        dict set figures "hold_wns_ps $scene, inputs padded" [format %.1f [worst_slack -min -corner $scene]]
    }
    read_constraints
    return $figures
}

# ============================================================================
# Repair
# ============================================================================

set stage        5_4_eco
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# Long-wire buffers cost setup, so the electrical repair runs only where
# slew, capacitance or fanout fails. Each repair runs only where its own
# check misses: hold repair also pads ends that meet the margin narrowly,
# and in run 041 a round started by a setup miss added 1,153 hold buffers
# to a layout whose hold met its margin. A round takes the fill out and
# puts it back around the legalized cells before routing.
set repair {
    if {[llength [lsearch -all -glob $misses *_violations*]]} {
        repair_design
    }
    if {[llength [lsearch -all -glob $misses setup_*]]} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {[llength [lsearch -all -glob $misses hold_*]]} {
        hold_repair_to_margin
    }
}

# The margin goes into the hold uncertainty, and the repair runs with a
# margin just under 0, at which the layout tool's hold repair stops padding
# the ends that already meet: with a margin of 12 ps it had added 1,695
# buffers to lift a worst padded end from 11.1 ps (run 041).
proc hold_repair_to_margin {} {
    pad_port_hold
    set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $::hold_margin}] [all_clocks]
    repair_timing -hold -hold_margin -0.01
    read_constraints
}

eco_run $stage [file rootname $::env(OUTPUT_DB)] $repair $::env(FILL_CELLS) {padded_figures [eco_figures]} \
    "dtc_top $stage, margins $setup_margin ps setup and $hold_margin ps hold"
report_stage $stage "propagated clocks, extracted wires"
