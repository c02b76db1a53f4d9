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

set stage        5_4_eco
set output       [file rootname $::env(OUTPUT_DB)]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# Hold at the tile pins counts with the padding of the flow's own repair,
# so that flat timing keeps its margin there.
set tile_clock_pins [get_pins u_tile_*/clk_core]
set tile_pin_uncertainty [expr {$::env(HOLD_UNCERTAINTY) + $::env(TILE_HOLD_EXTRA)}]

proc padded_figures {figures} {
    set_clock_uncertainty -hold $::tile_pin_uncertainty $::tile_clock_pins
    foreach scene $::corners {
        dict set figures "hold_wns_ps $scene, tile pins padded" [format %.1f [worst_slack -min -corner $scene]]
    }
    unset_clock_uncertainty -hold $::tile_clock_pins
    return $figures
}

# ============================================================================
# Timing as routed
# ============================================================================

eco_read_wires $output.spef
set before [padded_figures [eco_figures]]
set misses [eco_misses $before $setup_margin $hold_margin]
set counts [dict create cells_added 0 cells_removed 0 cells_resized 0 nets_rerouted 0]

# ============================================================================
# Repair
# ============================================================================

# Nothing below the margins leaves the routed top as it is. A repair takes
# the fill out, and puts it back around the legalized cells before routing.
if {[llength $misses]} {
    puts "eco: repairing [join $misses {, }]"
    set repair {
        if {[llength [lsearch -all -glob $misses *_violations*]]} {
            repair_design
        }
        repair_timing -setup -setup_margin $setup_margin
        set_clock_uncertainty -hold $tile_pin_uncertainty $tile_clock_pins
        repair_timing -hold -hold_margin $hold_margin
        unset_clock_uncertainty -hold $tile_clock_pins
    }
    set counts [eco_round $repair $::env(FILL_CELLS) $::env(BUILD_DIR)/reports/${stage}_drc.rpt]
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
    set after [padded_figures [eco_figures]]
    set left  [eco_misses $after $setup_margin $hold_margin]
    set verdict [expr {[llength $left] ? "left [join $left {, }]" : "repaired"}]
}
eco_table $::env(BUILD_DIR)/reports/${stage}_table.txt \
    "dtc_top $stage, margins $setup_margin ps setup and $hold_margin ps hold" $verdict $before $after $counts
report_stage $stage "propagated clocks, extracted wires"
