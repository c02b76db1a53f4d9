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

set stage        5_3_eco
set output       $::env(BUILD_DIR)/$stage
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# ============================================================================
# Timing as routed
# ============================================================================

eco_read_wires $output.spef
set before [eco_figures]
set misses [eco_misses $before $setup_margin $hold_margin]
set counts [dict create cells_added 0 cells_removed 0 cells_resized 0 nets_rerouted 0]

# ============================================================================
# Repair
# ============================================================================

# Nothing below the margins leaves the routed tile as it is.
if {[llength $misses]} {
    puts "eco: repairing [join $misses {, }]"
    set repair {
        if {[llength [lsearch -all -glob $misses *_violations*]]} {
            repair_design
        }
        repair_timing -setup -setup_margin $setup_margin
        repair_timing -hold  -hold_margin  $hold_margin
    }
    set counts [eco_round $repair {} $::env(BUILD_DIR)/reports/${stage}_drc.rpt]
}

# ============================================================================
# Results
# ============================================================================

# Written ahead of the new extraction
write_db      $output.odb
write_def     $output.def
write_verilog $output.v

set verdict "nothing to repair"
set after   $before
if {[llength $misses]} {
    eco_read_wires $output.spef
    set after [eco_figures]
    set left  [eco_misses $after $setup_margin $hold_margin]
    set verdict [expr {[llength $left] ? "left [join $left {, }]" : "repaired"}]
}
eco_table $::env(BUILD_DIR)/reports/${stage}_table.txt \
    "dtc_tile $stage, margins $setup_margin ps setup and $hold_margin ps hold" $verdict $before $after $counts
