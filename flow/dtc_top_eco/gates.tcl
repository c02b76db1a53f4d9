# ============================================================================
# gates.tcl: SRAM clock gates on the routed top
# ============================================================================

source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(FLOW_COMMON)/eco.tcl
set ::clock_tree_built 1
set corners $::env(TIMING_CORNERS)

set block  [ord::get_db_block]
set db     [ord::get_db]
set stage  $::env(ECO_STAGE)
set output [file rootname $::env(OUTPUT_DB)]

proc eco_constraints {} {
    read_constraints
}

# ============================================================================
# Objects
# ============================================================================

# Each SRAM's clock buffer, its nets, and the nets of its enable and of the
# test mode, found by query
proc sram_of {index} {
    set sram [$::block findInst u_sram_$index.u_macro]
    if {$sram eq "NULL"} { error "gates: no macro u_sram_$index.u_macro" }
    return $sram
}

proc clock_buffer_of {index} {
    set buffer [$::block findInst sram_clock_$index]
    if {$buffer eq "NULL"} { error "gates: no clock buffer sram_clock_$index" }
    set macro_net [[[sram_of $index] findITerm clk] getNet]
    if {[[$buffer findITerm Y] getNet] ne $macro_net} {
        error "gates: sram_clock_$index does not drive the clock pin of u_sram_$index.u_macro"
    }
    return $buffer
}

# Nets that carry the test mode itself, reached from the port through
# buffers and pairs of inverters. The port's own cell is an inverter, so its
# output is the wrong polarity for a gate's SE.
proc test_mode_nets {} {
    set port_net [[$::block findBTerm test_mode] getNet]
    set found {}
    set visited [list [$port_net getName]]
    set frontier [list [list $port_net 0]]
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry net inverted
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} { continue }
                set cell [$pin getInst]
                set master [[$cell getMaster] getName]
                if {![regexp {^(BUF|INV|HB)} $master]} { continue }
                set output [[$cell findITerm Y] getNet]
                if {$output eq "NULL" || [$output getName] in $visited} { continue }
                lappend visited [$output getName]
                set parity [expr {[string match INV* $master] ? !$inverted : $inverted}]
                if {!$parity} { lappend found $output }
                lappend next [list $output $parity]
            }
        }
        set frontier $next
    }
    if {![llength $found]} { error "gates: no net carries test_mode" }
    return $found
}

# The test mode net whose driver stands nearest a point
proc nearest_test_mode_net {x y} {
    set best {}
    foreach net $::test_mode_nets {
        lassign [[driver_of $net] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
    return [lindex $best 0]
}

set srams {0 1 2 3 4 5}
set gate_name {u_sram_%d.u_icg.u_cell}

# ============================================================================
# Clock arrival
# ============================================================================

# Late arrival at the slow corner and early at the fast one, at the macro's
# clock pin
proc macro_clock_arrival {index} {
    set pin [get_pins u_sram_$index.u_macro/clk]
    return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc arrivals {} {
    set result {}
    foreach index $::srams { dict set result $index [macro_clock_arrival $index] }
    return $result
}

# ============================================================================
# Start
# ============================================================================

# Release 1.1 as rebuilt, on its own extracted wires
eco_write $output
eco_read_wires $output
set start_figures  [eco_figures]
set start_arrivals [arrivals]
foreach index $srams {
    set buffer [clock_buffer_of $index]
    dict set start_sites $index [list [[$buffer getMaster] getName] {*}[$buffer getLocation]]
}

# ============================================================================
# Gates
# ============================================================================

# Each gate takes its buffer's place and nets, with the macro's enable on
# ENA and the test mode on SE.
proc add_gates {} {
    set ::test_mode_nets [test_mode_nets]
    puts "gates: [llength $::test_mode_nets] nets carry test_mode: [lmap net $::test_mode_nets {$net getName}]"
    foreach index $::srams {
        set buffer   [clock_buffer_of $index]
        set sram     [sram_of $index]
        set clock_in [[$buffer findITerm A] getNet]
        set gated    [[$buffer findITerm Y] getNet]
        set enable   [[$sram findITerm ce_in] getNet]
        lassign [$buffer getLocation] x y
        set test_net [nearest_test_mode_net $x $y]
        set master   [$::db findMaster $::env(GATE_CELL)]
        set gate     [odb::dbInst_create $::block $master [format $::gate_name $index]]
        odb::dbInst_destroy $buffer
        [$gate findITerm CLK]  connect $clock_in
        [$gate findITerm GCLK] connect $gated
        [$gate findITerm ENA]  connect $enable
        [$gate findITerm SE]   connect $test_net
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        puts [format "gates: %s in place of sram_clock_%d, clock %s, enable %s, test mode %s" \
            [format $::gate_name $index] $index [$clock_in getName] [$enable getName] [$test_net getName]]
    }
}

# The drive of each gate follows its macro's clock arrival at both corners
# on placement estimates, the buffer's against the gate's, so that the
# estimate's own error cancels. The larger difference of the two corners
# rates a cell. A gate whose best plain cell misses by more than half the
# 5 ps budget takes the best of every flavour: the macro clocks that
# BUFx12f drove (25 fF of pin) came 7.5 ps late with the strongest LVT gate.
proc pick_drives {} {
    set misses {}
    foreach master_name $::env(GATE_CELLS) {
        set master [$::db findMaster $master_name]
        if {$master eq "NULL"} { error "gates: no cell $master_name" }
        foreach index $::srams {
            [$::block findInst [format $::gate_name $index]] swapMaster $master
        }
        estimate_parasitics -placement
        foreach index $::srams {
            lassign [macro_clock_arrival $index] late early
            lassign [dict get $::estimated_buffers $index] start_late start_early
            dict set misses $index $master_name [expr {max(abs($late - $start_late), abs($early - $start_early))}]
            puts [format "gates: u_sram_%d with %s, late %+.1f ps, early %+.1f ps" $index $master_name \
                [expr {$late - $start_late}] [expr {$early - $start_early}]]
        }
    }
    foreach index $::srams {
        set best [best_cell [dict get $misses $index] {*_SL}]
        if {[lindex $best 1] > $::env(GATE_PLAIN_MISS)} {
            set best [best_cell [dict get $misses $index] {}]
        }
        lassign $best master_name miss
        [$::block findInst [format $::gate_name $index]] swapMaster [$::db findMaster $master_name]
        puts [format "gates: u_sram_%d takes %s, %.1f ps from its buffer's arrival on estimates" $index $master_name $miss]
    }
}

proc best_cell {misses excluded} {
    set best {}
    dict for {master_name miss} $misses {
        if {$excluded ne {} && [string match $excluded $master_name]} { continue }
        if {$best eq {} || $miss < [lindex $best 1]} { set best [list $master_name $miss] }
    }
    return $best
}

# The layout holds no SLVT cell yet, and repair keeps to the layout's own
# flavours.
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

estimate_parasitics -placement
set estimated_buffers [arrivals]

set edit {
    add_gates
    pick_drives
    set_dont_use *_ASAP7_75t_SL
}
set markers_file $::env(BUILD_DIR)/reports/${stage}_drc.rpt
set cells_start  [eco_cells]
set edited_nets  [eco_round $edit $::env(FILL_CELLS) $markers_file]
eco_write $output
eco_read_wires $output
set gate_figures  [eco_figures]
set gate_arrivals [arrivals]

# ============================================================================
# Repair
# ============================================================================

# As in the top's own ECO: only what misses its margin is repaired, and
# hold with the margin as uncertainty on the padded inputs.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

proc hold_repair_to_margin {} {
    pad_port_hold
    set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $::hold_margin}] [all_clocks]
    repair_timing -hold -hold_margin -0.01
    read_constraints
}

proc padded_figures {figures} {
    pad_port_hold
    foreach scene $::corners {
        dict set figures "hold_wns_ps $scene, inputs padded" [format %.1f [worst_slack -min -corner $scene]]
    }
    read_constraints
    return $figures
}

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

eco_run $stage $output $repair $::env(FILL_CELLS) {padded_figures [eco_figures]} \
    "dtc_top $stage, repair after the gates, margins $setup_margin ps setup and $hold_margin ps hold"
set final_arrivals [arrivals]

# ============================================================================
# Gate table
# ============================================================================

lassign [eco_cell_changes $cells_start [eco_cells]] added removed resized
set report [open $::env(BUILD_DIR)/reports/${stage}_gates.txt w]
puts $report "dtc_top $stage: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, [llength $edited_nets] nets routed again with the gates"
puts $report ""
puts $report [format "%-8s %-22s %-22s %9s %11s %11s %9s %9s %9s" Macro Buffer Gate "Moved um" "Start SS" "Start FF" "dSS ps" "dFF ps" "ENA ps"]
foreach index $srams {
    set gate [$block findInst [format $gate_name $index]]
    lassign [dict get $start_sites $index] buffer_master bx by
    lassign [$gate getLocation] gx gy
    lassign [dict get $start_arrivals $index] start_late start_early
    lassign [dict get $final_arrivals $index] late early
    set enable_slack [get_property [get_pins [format $gate_name $index]/ENA] slack_max]
    puts $report [format "%-8s %-22s %-22s %9.2f %11.1f %11.1f %+9.1f %+9.1f %9.1f" u_sram_$index $buffer_master \
        [[$gate getMaster] getName] [expr {(abs($gx - $bx) + abs($gy - $by)) / double([$block getDefUnits])}] \
        $start_late $start_early [expr {$late - $start_late}] [expr {$early - $start_early}] $enable_slack]
}
puts $report ""
puts $report "Start SS and FF: late arrival at SS and early arrival at FF of the macro's clock pin, release 1.1 rebuilt, in ps."
puts $report "ENA: setup slack at the gate's enable, worst of both corners."
puts $report ""
puts $report [format "%-34s %12s %12s" Figure Start "With gates"]
dict for {name value} $start_figures {
    puts $report [format "%-34s %12s %12s" $name $value [dict get $gate_figures $name]]
}
puts $report ""
puts $report "Cells added: [lsort $added]"
puts $report "Cells removed: [lsort $removed]"
puts $report "Nets routed again with the gates: [lsort $edited_nets]"
close $report
set text [open $::env(BUILD_DIR)/reports/${stage}_gates.txt]
puts [read $text]
close $text

report_stage $stage "propagated clocks, extracted wires"
