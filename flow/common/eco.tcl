# ============================================================================
# eco.tcl: repair rounds on a routed database
# ============================================================================

# The level's script loads the corners and the database, and defines
# eco_constraints, which reads its constraints again once new wires are in.

# ============================================================================
# Wires and figures
# ============================================================================

# Extracted wires of the DEF just written into every corner, with the port
# budgets counted again
source $::env(FLOW_COMMON)/wires.tcl
proc eco_read_wires {output} {
    extract_wires $output.def $output.spef
    foreach scene $::corners {
        read_spef -corner $scene $output.spef
    }
    eco_constraints
}

proc eco_figures {} {
    set figures {}
    foreach scene $::corners {
        dict set figures "setup_wns_ps $scene" [format %.1f [worst_slack -max -corner $scene]]
        dict set figures "hold_wns_ps $scene"  [format %.1f [worst_slack -min -corner $scene]]
    }
    dict set figures slew_violations        [sta::max_slew_violation_count]
    dict set figures capacitance_violations [sta::max_capacitance_violation_count]
    dict set figures fanout_violations      [sta::max_fanout_violation_count]
    return $figures
}

# What is left below the margins, one line each
proc eco_misses {figures setup_margin hold_margin} {
    set misses {}
    dict for {name value} $figures {
        switch -glob -- $name {
            setup_* { if {$value < $setup_margin} { lappend misses "$name $value" } }
            hold_*  { if {$value < $hold_margin}  { lappend misses "$name $value" } }
            *_violations { if {$value > 0} { lappend misses "$name $value" } }
        }
    }
    return $misses
}

# ============================================================================
# Cells and nets
# ============================================================================

# Logic cells only: fillers and decaps come and go with the fill
proc eco_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} { continue }
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc eco_net_pins {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} { continue }
        set pins {}
        foreach pin [$net getITerms] {
            lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
        }
        foreach port [$net getBTerms] {
            lappend pins [$port getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Cells added, removed and resized between two eco_cells lists
proc eco_cell_changes {before after} {
    set added {}
    set resized {}
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            lappend added $name
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $cell 0]} {
            lappend resized $name
        }
    }
    set removed {}
    dict for {name cell} $before {
        if {![dict exists $after $name]} { lappend removed $name }
    }
    return [list $added $removed $resized]
}

# ============================================================================
# Legalization
# ============================================================================

# Every cell but the new and resized ones is locked while the placer runs,
# and then gets its own status back. A locked cell that moves anyway
# stops the stage.
proc eco_legalize {movable} {
    set block  [ord::get_db_block]
    set status {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name in $movable} { continue }
        dict set status $name [list [$inst getPlacementStatus] {*}[$inst getLocation]]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    set moved {}
    dict for {name kept} $status {
        set inst [$block findInst $name]
        $inst setPlacementStatus [lindex $kept 0]
        if {[$inst getLocation] ne [lrange $kept 1 2]} { lappend moved $name }
    }
    if {[llength $moved]} {
        error "eco: [llength $moved] locked cells moved, first [lindex $moved 0]"
    }
    check_placement -verbose
}

# ============================================================================
# Routing
# ============================================================================

# Nets whose pins changed, and nets on a cell that moved or was resized
proc eco_touched_nets {nets_before cells_before} {
    set block   [ord::get_db_block]
    set touched {}
    dict for {name pins} [eco_net_pins] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    dict for {name cell} [eco_cells] {
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $cell} { continue }
        foreach pin [[$block findInst $name] getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    return [dict keys $touched]
}

proc eco_destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

# Router markers in a report of detailed_route, counted by type line
proc eco_route_markers {file} {
    set count 0
    if {[file exists $file]} {
        set markers [open $file]
        foreach line [split [read $markers] \n] {
            if {[string match "violation type:*" [string trim $line]]} { incr count }
        }
        close $markers
    }
    return $count
}

# Detailed routing of the destroyed nets. The router can stop on a pin
# without an access point (DRT-1231) on a net that was not touched, next to
# a new cell: the nets of the pins that its message names lose their wires
# too, and the route runs once more. Returns the nets added that way.
proc eco_detailed_route {markers_file} {
    set route [list detailed_route \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
        -output_drc           $markers_file \
        -verbose 1]
    if {![catch {{*}$route} message]} {
        return {}
    }
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set block [ord::get_db_block]
    set nets {}
    foreach word [regexp -all -inline {[^\s'"{}()\[\]]+} $message] {
        set pin [$block findITerm $word]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend nets [[$pin getNet] getName] }
        set net [$block findNet $word]
        if {$net ne "NULL"} { lappend nets $word }
    }
    set nets [lsort -unique $nets]
    if {![llength $nets]} {
        error "eco: no net found in the router's message: $message"
    }
    puts "eco: DRT-1231 on [llength $nets] nets, which are routed again: [lrange $nets 0 9]"
    eco_destroy_wires $nets
    {*}$route
    return $nets
}

# ============================================================================
# Rounds
# ============================================================================

# One round: the repair commands, legalization of what they added or
# resized, fill again where the level has it, and the touched nets routed
# again. Returns the nets routed again. Router or antenna violations stop
# the stage.
proc eco_round {repair fill_cells markers_file} {
    file delete $markers_file
    if {[llength $fill_cells]} {
        remove_fillers
    }
    set cells_before [eco_cells]
    set nets_before  [eco_net_pins]

    global_route -start_incremental
    uplevel #0 $repair

    lassign [eco_cell_changes $cells_before [eco_cells]] added removed resized
    if {[llength $added] || [llength $removed] || [llength $resized]} {
        eco_legalize [concat $added $resized]
    }
    if {[llength $fill_cells]} {
        filler_placement $fill_cells
        global_connect
        check_placement -verbose
    }
    set touched [eco_touched_nets $nets_before $cells_before]
    eco_destroy_wires $touched
    global_route -end_incremental
    if {[llength $touched]} {
        set touched [lsort -unique [concat $touched [eco_detailed_route $markers_file]]]
    }

    set violations [eco_route_markers $markers_file]
    set antennas   [check_antennas]
    if {$violations || $antennas} {
        error "eco: $violations router violations and $antennas antenna violations"
    }
    return $touched
}

proc eco_write {output} {
    write_db      $output.odb
    write_def     $output.def
    write_verilog $output.v
}

# Rounds until nothing is below the margins, a round changes nothing or
# ECO_ROUNDS have run. $figures is the command that gives the level's
# figures, and the repair commands read ::misses. The database is written
# ahead of each extraction, so with nothing to repair it goes on as routed.
proc eco_run {stage output repair fill_cells figures title} {
    set markers_file $::env(BUILD_DIR)/reports/${stage}_drc.rpt
    eco_write $output
    eco_read_wires $output
    set before [uplevel #0 $figures]
    set after  $before
    set ::misses [eco_misses $before $::setup_margin $::hold_margin]
    set cells_before [eco_cells]
    set rerouted {}
    set round 0

    while {[llength $::misses] && $round < $::env(ECO_ROUNDS)} {
        incr round
        puts "eco: round $round, repairing [join $::misses {, }]"
        set touched [eco_round $repair $fill_cells $markers_file]
        if {![llength $touched]} { break }
        foreach net $touched { dict set rerouted $net 1 }
        eco_write $output
        eco_read_wires $output
        set after [uplevel #0 $figures]
        set ::misses [eco_misses $after $::setup_margin $::hold_margin]
    }

    set rounds [expr {$round == 1 ? "1 round" : "$round rounds"}]
    if {!$round} {
        set verdict "nothing to repair"
    } elseif {[llength $::misses]} {
        set verdict "left [join $::misses {, }] after $rounds"
    } else {
        set verdict "repaired in $rounds"
    }
    lassign [eco_cell_changes $cells_before [eco_cells]] added removed resized
    set counts [dict create rounds $round cells_added [llength $added] \
        hold_buffers_added [llength [lsearch -all -glob $added hold*]] cells_removed [llength $removed] \
        cells_resized [llength $resized] nets_rerouted [dict size $rerouted]]
    eco_table $::env(BUILD_DIR)/reports/${stage}_table.txt $title $verdict $before $after $counts
}

# ============================================================================
# Report
# ============================================================================

# Figures before and after, then the counts of the rounds
proc eco_table {file title verdict figures_before figures_after counts} {
    set report [open $file w]
    puts $report "$title: $verdict"
    puts $report ""
    puts $report [format "%-34s %12s %12s" Figure Before After]
    puts $report [format "%-34s %12s %12s" [string repeat - 34] [string repeat - 12] [string repeat - 12]]
    dict for {name value} $figures_before {
        puts $report [format "%-34s %12s %12s" $name $value [dict get $figures_after $name]]
    }
    dict for {name value} $counts {
        puts $report [format "%-34s %12s %12s" $name {} $value]
    }
    close $report
    set text [open $file]
    puts [read $text]
    close $text
}
