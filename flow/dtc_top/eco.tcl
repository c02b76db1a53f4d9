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
# Threshold voltage on failing paths
# ============================================================================

# With ECO_FLAVOUR_STEPS (for example "R:L L:SL"), each step puts the faster
# flavour on the logic cells of the paths at SS below the setup margin, as
# the same cell in the other library, and times again before the next step.
# Registers, clock cells and kept cells stay as they are.
proc swap_flavours {margin} {
    if {![info exists ::env(ECO_FLAVOUR_STEPS)] || $::env(ECO_FLAVOUR_STEPS) eq ""} { return }
    set db [ord::get_db]
    foreach step $::env(ECO_FLAVOUR_STEPS) {
        lassign [split $step :] from to
        set swapped {}
        foreach path [find_timing_paths -path_delay max -corner SS -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                if {[catch {get_cells -quiet -of_objects [get_property $point pin]} cell] || $cell eq ""} { continue }
                set name [get_full_name $cell]
                if {[dict exists $swapped $name]} { continue }
                set inst [[ord::get_db_block] findInst $name]
                if {$inst eq "NULL" || [$inst isDoNotTouch]} { continue }
                set master [[$inst getMaster] getName]
                if {![regexp "^(.*)_ASAP7_75t_${from}\$" $master -> base]} { continue }
                if {[[$inst getMaster] isSequential]} { continue }
                if {[regexp {^(ICG|DFF|SDF|DHL|DLL|TIE|FILL|DECAP|TAP)} $base]} { continue }
                set twin [$db findMaster ${base}_ASAP7_75t_${to}]
                if {$twin eq "NULL"} { continue }
                replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_${to}] 0]
                dict set swapped $name 1
            }
        }
        puts "eco: [dict size $swapped] cells from $from to $to on paths below $margin ps"
    }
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
        swap_flavours $setup_margin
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
