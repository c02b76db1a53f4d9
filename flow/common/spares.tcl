# ============================================================================
# spares.tcl: spare cell clusters on a routed level
# ============================================================================

# One step a session, named by SPARES_STEP: place, route, finish or timing.
# The steps read the level's layout from DEF, so that the start and the
# result are the files that sign-off compares.

set_thread_count $::env(THREADS)
set step   $::env(SPARES_STEP)
set stage  $::env(STAGE)
set build  $::env(BUILD_DIR)
set report_dir $build/reports
file mkdir $report_dir

proc read_layout {def} {
    foreach lef $::env(SPARE_LEFS) {
        read_lef $lef
    }
    read_def $def
}

# ============================================================================
# Cells and supplies
# ============================================================================

proc is_fill {master} {
    return [expr {[$master getType] eq "CORE_SPACER"}]
}

# Every cell but fill, with its master, place and orientation
proc placed_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[is_fill $master]} { continue }
        dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# A supply pin left open by the new cells goes to the level's own supply
# nets, and the count of every spare's supply pins is checked after.
proc connect_supplies {} {
    set block  [ord::get_db_block]
    set power  [$block findNet $::env(SPARE_POWER)]
    set ground [$block findNet $::env(SPARE_GROUND)]
    if {$power eq "NULL" || $ground eq "NULL"} {
        error "spares: no supply net $::env(SPARE_POWER) or $::env(SPARE_GROUND)"
    }
    set joined 0
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL"} { continue }
            # Special, so that the DEF lists the pin under its supply net's
            # special entry and the regular entries stay as they were
            switch [[$pin getMTerm] getSigType] {
                POWER  { $pin connect $power;  $pin setSpecial; incr joined }
                GROUND { $pin connect $ground; $pin setSpecial; incr joined }
            }
        }
    }
    return $joined
}

# ============================================================================
# Place
# ============================================================================

# Clusters: kind, master and count per cluster, the tie cell's kind, and
# the centres in um, one cluster a line of the centres file
proc cluster_centres {file} {
    set centres {}
    set input [open $file]
    foreach line [split [read $input] \n] {
        if {[regexp {^\s*(#|$)} $line]} { continue }
        lassign [split $line \t] name x y
        if {![string is double -strict $x] || ![string is double -strict $y]} {
            error "spares: unparsed line in $file: $line"
        }
        lappend centres [list $name $x $y]
    }
    close $input
    if {![llength $centres]} { error "spares: no cluster in $file" }
    return $centres
}

proc add_cluster {name x y} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDefUnits]
    set cells {}
    foreach entry $::env(SPARE_CELLS) {
        lassign [split $entry :] kind master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no cell $master_name" }
        for {set index 1} {$index <= $count} {incr index} {
            set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend cells $inst
        }
    }

    # Every input on the cluster's TIELO, every output open
    set tie [$block findInst spare_${name}_$::env(SPARE_TIE)_1]
    if {$tie eq "NULL"} { error "spares: cluster $name has no $::env(SPARE_TIE)" }
    set net [odb::dbNet_create $block spare_${name}_lo]
    [$tie findITerm $::env(SPARE_TIE_PIN)] connect $net
    foreach inst $cells {
        foreach pin [$inst getITerms] {
            if {[$pin getSigType] ni {SIGNAL CLOCK}} { continue }
            if {[$pin isInputSignal]} { $pin connect $net }
        }
    }
    return $cells
}

# Places given up in earlier rounds, for want of room on M2, a pin that the
# router found shut in or a router violation: a stand-in of the same cell
# holds each while the spares are legalized, and is taken out again before
# the fill.
proc hold_avoided {file} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set holders {}
    if {![file exists $file]} { return $holders }
    set input [open $file]
    foreach line [split [read $input] \n] {
        if {$line eq ""} { continue }
        lassign [split $line \t] name master_name x y orient
        set holder [odb::dbInst_create $block [$db findMaster $master_name] avoid_[llength $holders]]
        $holder setOrient $orient
        $holder setLocation $x $y
        $holder setPlacementStatus LOCKED
        lappend holders $holder
    }
    close $input
    return $holders
}

# Every cell of the start stays as it is while the placer puts the spares
# in the gaps. Any start cell that moves stops the stage.
proc legalize_spares {spares avoid_file} {
    set block  [ord::get_db_block]
    set status {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { continue }
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    set holders [hold_avoided $avoid_file]
    foreach name $::seated {
        [$block findInst $name] setPlacementStatus LOCKED
    }
    detailed_placement
    foreach name $::seated {
        [$block findInst $name] setPlacementStatus PLACED
    }
    foreach holder $holders {
        odb::dbInst_destroy $holder
    }
    dict for {name kept} $status {
        [$block findInst $name] setPlacementStatus $kept
    }
    check_placement -verbose
    return [llength $holders]
}

# ============================================================================
# Room on M2
# ============================================================================

# The held wires may not move, so a spare must find room on M2 where it
# stands: a free landing for each connected pin on some M2 track over it,
# and, for a cell with M2 of its own (the scan flop), no held M2 over it
# at all. The router is the final judge; this keeps its rounds few.
proc held_m2 {} {
    set block [ord::get_db_block]
    set m2    [[ord::get_db_tech] findLayer M2]
    set row   [[lindex [$block getRows] 0] getSite]
    set ::row_height [$row getHeight]
    set bins  {}
    set walk  [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [string match spare_* [$net getName]]} { continue }
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || ([[$via getBottomLayer] getName] ne "M2" && [[$via getTopLayer] getName] ne "M2")} { continue }
            } elseif {[$shape getTechLayer] ne $m2} {
                continue
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            for {set bin [expr {[$shape yMin] / $::row_height}]} {$bin <= [$shape yMax] / $::row_height} {incr bin} {
                dict lappend bins $bin $box
            }
        }
    }
    return $bins
}

proc m2_taken {bins x0 y0 x1 y1} {
    for {set bin [expr {$y0 / $::row_height}]} {$bin <= $y1 / $::row_height} {incr bin} {
        if {![dict exists $bins $bin]} { continue }
        foreach box [dict get $bins $bin] {
            lassign $box bx0 by0 bx1 by1
            if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} { return 1 }
        }
    }
    return 0
}

# M2 shapes of a cell, pins and obstructions, in the cell's own frame
proc m2_boxes {master} {
    set boxes {}
    set shapes [$master getObstructions]
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            lappend shapes {*}[$pin getGeometry]
        }
    }
    foreach box $shapes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M2"} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc has_m2 {master} {
    return [expr {[llength [m2_boxes $master]] > 0}]
}

# A cell's M2, placed in a row of the given orientation, is clear of the
# held M2 by the layer's spacing across the track and by its end-of-line
# keep-out along it
proc m2_clear {bins master x y orient} {
    set height [$master getHeight]
    foreach box [m2_boxes $master] {
        lassign $box x0 y0 x1 y1
        if {$orient eq "MX"} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        if {[m2_taken $bins [expr {$x + $x0 - 36}] [expr {$y + $y0 - 18}] \
                [expr {$x + $x1 + 36}] [expr {$y + $y1 + 18}]]} {
            return 0
        }
    }
    return 1
}

# Spares without room, as lines of the avoid file
proc crowded_spares {bins tracks} {
    set block [ord::get_db_block]
    set crowded {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} { continue }
        set master [$inst getMaster]
        set room 1
        if {[has_m2 $master]} {
            set room [m2_clear $bins $master {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach pin [$inst getITerms] {
            if {!$room} { break }
            if {[$pin getNet] eq "NULL" || [$pin getSigType] ni {SIGNAL CLOCK}} { continue }
            set pin_box [$pin getBBox]
            set centre  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set landed 0
            foreach track $tracks {
                if {$track < [$pin_box yMin] + 9 || $track > [$pin_box yMax] - 9} { continue }
                if {![m2_taken $bins [expr {$centre - 45}] [expr {$track - 27}] [expr {$centre + 45}] [expr {$track + 27}]]} {
                    set landed 1
                    break
                }
            }
            set room $landed
        }
        if {!$room} {
            lappend crowded [join [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]] \t]
        }
    }
    return $crowded
}

# A cell with M2 of its own is seated before the others, on the nearest
# free place whose M2 is clear, and held there while the rest legalize
# around it. The placer alone would walk it one site a round through
# crowded M2, far from its cluster.
proc row_spans {} {
    set spans {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }
    return $spans
}

proc occupied {avoid_file} {
    set block [ord::get_db_block]
    set taken {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { continue }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::row_height} {
            dict lappend taken $y [list [$box xMin] [$box xMax]]
        }
    }
    if {[file exists $avoid_file]} {
        set input [open $avoid_file]
        foreach line [split [read $input] \n] {
            if {$line eq ""} { continue }
            lassign [split $line \t] name master_name x y
            set width [[[ord::get_db] findMaster $master_name] getWidth]
            dict lappend taken $y [list $x [expr {$x + $width}]]
        }
        close $input
    }
    return $taken
}

proc free_intervals {spans taken y} {
    set free {}
    set used [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
    foreach span [dict get $spans $y] {
        lassign $span x0 x1 orient site
        set start $x0
        foreach interval $used {
            lassign $interval a b
            if {$b <= $start || $a >= $x1} { continue }
            if {$a > $start} { lappend free [list $start $a $x0 $orient $site] }
            set start [expr {max($start, $b)}]
        }
        if {$start < $x1} { lappend free [list $start $x1 $x0 $orient $site] }
    }
    return $free
}

proc seat_m2_cells {spares bins avoid_file window} {
    set spans [row_spans]
    set taken [occupied $avoid_file]
    set ::seated {}
    foreach inst $spares {
        set master [$inst getMaster]
        if {![has_m2 $master]} { continue }
        set width  [$master getWidth]
        lassign [$inst getLocation] tx ty
        set best {}
        foreach y [dict keys $spans] {
            if {abs($y - $ty) > $window} { continue }
            foreach interval [free_intervals $spans $taken $y] {
                lassign $interval a b x0 orient site
                if {$b - $a < $width} { continue }
                set low  [expr {$x0 + (($a - $x0 + $site - 1) / $site) * $site}]
                set high [expr {$x0 + (($b - $width - $x0) / $site) * $site}]
                if {$low > $high} { continue }
                set near [expr {min(max($tx, $low), $high)}]
                set near [expr {$x0 + (($near - $x0) / $site) * $site}]
                if {$near < $low} { set near $low }
                foreach direction {1 -1} {
                    for {set x $near} {$x >= $low && $x <= $high} {incr x [expr {$direction * $site}]} {
                        set cost [expr {abs($x - $tx) + abs($y - $ty)}]
                        if {$best ne {} && $cost >= [lindex $best 0]} { break }
                        if {[m2_clear $bins $master $x $y $orient]} {
                            set best [list $cost $x $y $orient]
                            break
                        }
                    }
                }
            }
        }
        if {$best eq {}} {
            puts "spares: no clear place within the window for [$inst getName]"
            continue
        }
        lassign $best cost x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        dict lappend taken $y [list $x [expr {$x + $width}]]
        lappend ::seated [$inst getName]
    }
    puts "spares: [llength $::seated] cells with M2 of their own seated on clear places"
}

proc m2_tracks {} {
    set block [ord::get_db_block]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M2]]
    return [lsort -integer -unique [$grid getGridY]]
}

# Rows filled: the cells of every row cover it exactly
proc unfilled_area {} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set used  0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} { continue }
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set rows 0.0
    foreach row [$block getRows] {
        set box  [$row getBBox]
        set rows [expr {$rows + double([$box dx]) * [$box dy]}]
    }
    return [expr {($rows - $used) / ($dbu * $dbu)}]
}

if {$step eq "place"} {
    read_layout $::env(START_DEF)
    set block [ord::get_db_block]
    set start_cells [placed_cells]
    set start_taps 0
    set start_fill 0
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getType] {
            CORE_SPACER  { incr start_fill }
            CORE_WELLTAP { incr start_taps }
        }
    }
    if {[llength [lsearch -all -glob [dict keys $start_cells] spare_*]]} {
        error "spares: the start already holds spare cells"
    }

    remove_fillers
    set spares {}
    foreach centre [cluster_centres $::env(SPARE_CENTRES)] {
        lappend spares {*}[add_cluster {*}$centre]
    }
    set avoid_file $build/${stage}_avoid.tsv
    set bins   [held_m2]
    set tracks [m2_tracks]
    seat_m2_cells $spares $bins $avoid_file [expr {round($::env(SPARE_SEAT_WINDOW) * [$block getDefUnits])}]
    for {set round 1} {1} {incr round} {
        set avoided [legalize_spares $spares $avoid_file]
        set crowded [crowded_spares $bins $tracks]
        puts "spares: placement round $round, [llength $crowded] spares without room on M2"
        if {![llength $crowded]} { break }
        if {$round == $::env(SPARE_PLACE_ROUNDS)} {
            error "spares: [llength $crowded] spares without room on M2 after $round rounds"
        }
        set output [open $avoid_file a]
        puts $output [join $crowded \n]
        close $output
        foreach line $crowded {
            set ::seated [lsearch -all -inline -not -exact $::seated [lindex [split $line \t] 0]]
        }
    }

    filler_placement $::env(FILL_CELLS)
    set supplies_joined [connect_supplies]
    check_placement -verbose
    set gap [expr {[unfilled_area]}]
    if {abs($gap) > 1e-6} {
        error "spares: $gap um2 of the rows is left unfilled"
    }

    # Start cells against the spare layout: only spares added, nothing else
    set added {}
    set moved {}
    set resized {}
    set cells [placed_cells]
    dict for {name cell} $cells {
        if {![dict exists $start_cells $name]} {
            lappend added $name
        } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $cell 0]} {
            lappend resized $name
        } elseif {[dict get $start_cells $name] ne $cell} {
            lappend moved $name
        }
    }
    set removed {}
    foreach name [dict keys $start_cells] {
        if {![dict exists $cells $name]} { lappend removed $name }
    }
    set strangers [lsearch -all -inline -not -glob $added spare_*]
    if {[llength $moved] || [llength $removed] || [llength $resized] || [llength $strangers]} {
        error "spares: [llength $moved] cells moved, [llength $removed] removed, [llength $resized] resized,\
            [llength $strangers] added that are not spares, first [lindex [concat $moved $removed $resized $strangers] 0]"
    }

    # Supplies of every spare
    set supply_faults {}
    set power_pins 0
    set ground_pins 0
    foreach name $added {
        set inst [$block findInst $name]
        foreach pin [$inst getITerms] {
            set type [[$pin getMTerm] getSigType]
            if {$type ni {POWER GROUND}} { continue }
            set net [$pin getNet]
            set wanted [expr {$type eq "POWER" ? $::env(SPARE_POWER) : $::env(SPARE_GROUND)}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend supply_faults "$name/[[$pin getMTerm] getName]"
            } elseif {$type eq "POWER"} {
                incr power_pins
            } else {
                incr ground_pins
            }
        }
    }
    if {[llength $supply_faults]} {
        error "spares: [llength $supply_faults] spare supply pins off $::env(SPARE_POWER)/$::env(SPARE_GROUND), first [lindex $supply_faults 0]"
    }
    if {$power_pins != [llength $added] || $ground_pins != [llength $added]} {
        error "spares: $power_pins power and $ground_pins ground pins for [llength $added] spares"
    }

    set fill 0
    set taps 0
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getType] {
            CORE_SPACER  { incr fill }
            CORE_WELLTAP { incr taps }
        }
    }
    if {$taps != $start_taps} {
        error "spares: $taps taps against $start_taps at the start"
    }

    set masters {}
    foreach name $added {
        dict incr masters [[[$block findInst $name] getMaster] getName]
    }
    set report [open $report_dir/${stage}_place.txt w]
    puts $report [format "%-34s %s" "Start" $::env(START_DEF)]
    puts $report [format "%-34s %d" "Clusters" [llength [cluster_centres $::env(SPARE_CENTRES)]]]
    puts $report [format "%-34s %d" "Cells added" [llength $added]]
    dict for {master count} $masters {
        puts $report [format "  %-32s %d" $master $count]
    }
    puts $report [format "%-34s %d" "Start cells moved" [llength $moved]]
    puts $report [format "%-34s %d" "Start cells removed" [llength $removed]]
    puts $report [format "%-34s %d" "Start cells resized" [llength $resized]]
    puts $report [format "%-34s %d" "Fill cells at the start" $start_fill]
    puts $report [format "%-34s %d" "Fill cells after" $fill]
    puts $report [format "%-34s %d (%d at the start)" "Taps" $taps $start_taps]
    puts $report [format "%-34s %.3f" "Rows left unfilled, um2" $gap]
    puts $report [format "%-34s %d of %d on %s, %d of %d on %s" "Spare supply pins" \
        $power_pins [llength $added] $::env(SPARE_POWER) $ground_pins [llength $added] $::env(SPARE_GROUND)]
    puts $report [format "%-34s %d" "Supply pins joined by the stage" $supplies_joined]
    puts $report [format "%-34s %d" "Places given up in earlier rounds" $avoided]
    close $report

    write_def $build/${stage}_placed.def
    exit
}

# ============================================================================
# Route
# ============================================================================

# Scratch session: every net but the ties becomes special, its wires
# special wires, so that the router can neither move nor reroute it. Only
# the tie nets are routed, and their wiring goes back into the placed DEF
# by text.
proc hold_net {net} {
    set wire [$net getWire]
    set shapes 0
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set walk  [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $walk begin $wire
        while {[$walk next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    error "spares: net [$net getName] holds a generated via, which is not held"
                }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via \
                    [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    return $shapes
}

if {$step eq "route"} {
    read_layout $build/${stage}_placed.def
    set block [ord::get_db_block]
    set held 0
    set shapes 0
    set ties {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} { continue }
        if {[string match spare_* [$net getName]]} {
            lappend ties [$net getName]
            continue
        }
        incr shapes [hold_net $net]
        incr held
    }
    puts "spares: $held nets held with $shapes shapes, [llength $ties] tie nets to route"

    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

    # A spare whose pin the held wires shut in (DRT-0073) is taken out of
    # this scratch session and its place recorded, until the router finds a
    # way into every pin. The stage then places the spares again around the
    # recorded places.
    set markers $report_dir/${stage}_drc.rpt
    set route [list detailed_route \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
        -output_drc           $markers \
        -verbose 1]
    set shut {}
    while 1 {
        file delete $markers
        global_route -verbose
        set failed [catch {tee -variable printed $route} message]
        if {!$failed} { break }
        if {![regexp {No access point for ([^/\s]+)/} $printed -> name] || ![string match spare_* $name]} {
            error "spares: detailed route: $message"
        }
        set inst [$block findInst $name]
        lappend shut [join [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
        puts "spares: no way into a pin of $name at [$inst getLocation]"
        odb::dbInst_destroy $inst
    }
    if {[llength $shut]} {
        set output [open $build/${stage}_avoid.tsv a]
        puts $output [join $shut \n]
        close $output
        puts "spares: [llength $shut] spares shut in, to be placed again"
        exit 3
    }

    # A violation at a spare or on a tie net sends the spare back to be
    # placed again, the one of its cluster nearest the marker if only the
    # tie net is named
    set violations 0
    set blamed {}
    if {[file exists $markers]} {
        set input [open $markers]
        set sources {}
        foreach line [split [read $input] \n] {
            set line [string trim $line]
            if {[string match "violation type:*" $line]} { incr violations }
            if {[string match "srcs:*" $line]} { set sources $line }
            if {![regexp {^bbox = \(([-\d.]+), ([-\d.]+)\)} $line -> mx my]} { continue }
            if {[regexp {inst:(spare_\S+)} $sources -> name]} {
                dict set blamed $name 1
            } elseif {[regexp {net:(spare_[^_\s]+)_lo} $sources -> cluster]} {
                set dbu  [$block getDefUnits]
                set best {}
                foreach inst [$block getInsts] {
                    if {![string match ${cluster}_* [$inst getName]]} { continue }
                    set box  [$inst getBBox]
                    set cost [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $mx * $dbu) + abs(([$box yMin] + [$box yMax]) / 2.0 - $my * $dbu)}]
                    if {$best eq {} || $cost < [lindex $best 0]} { set best [list $cost [$inst getName]] }
                }
                if {$best ne {}} { dict set blamed [lindex $best 1] 1 }
            }
        }
        close $input
    }
    if {[dict size $blamed]} {
        set output [open $build/${stage}_avoid.tsv a]
        foreach name [dict keys $blamed] {
            set inst [$block findInst $name]
            puts $output [join [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
        }
        close $output
        puts "spares: $violations router violations at [dict size $blamed] spares, to be placed again: [dict keys $blamed]"
        exit 3
    }
    set unrouted {}
    foreach name $ties {
        if {[[$block findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
    }
    set antennas [check_antennas]
    set report [open $report_dir/${stage}_route.txt w]
    puts $report [format "%-34s %d" "Nets held as special wires" $held]
    puts $report [format "%-34s %d" "Shapes held" $shapes]
    puts $report [format "%-34s %d" "Tie nets routed" [expr {[llength $ties] - [llength $unrouted]}]]
    puts $report [format "%-34s %d" "Router violations" $violations]
    puts $report [format "%-34s %d" "Antenna violations" $antennas]
    close $report
    if {$violations || $antennas || [llength $unrouted]} {
        error "spares: $violations router violations, $antennas antenna violations, [llength $unrouted] tie nets unrouted"
    }
    write_def $build/${stage}_ties.def
    exit
}

# ============================================================================
# Finish
# ============================================================================

if {$step eq "finish"} {
    read_layout $build/${stage}_spliced.def
    write_db      $build/$stage.odb
    write_def     $build/$stage.def
    write_verilog $build/$stage.v
    source $::env(FLOW_COMMON)/wires.tcl
    extract_wires $build/$stage.def $build/$stage.spef
    exit
}

# ============================================================================
# Timing
# ============================================================================

# The flow's setup and hold at each corner on the layout's own extraction,
# with the test ports free as in the flow, and power at each corner
if {$step eq "timing"} {
    set ::clock_tree_built 1
    set corners   $::env(TIMING_CORNERS)
    set input_db  $::env(INPUT_DB)
    set input_sdc $::env(SDC_FILE)
    source $::env(SPARES_LOADER)
    if {[llength [info procs read_constraints]]} {
        read_constraints
    }
    set_propagated_clock [all_clocks]
    foreach scene $corners {
        read_spef -corner $scene $::env(INPUT_SPEF)
    }
    set report [open $::env(TIMING_REPORT) w]
    foreach scene $corners {
        puts $report [format "%-6s %-14s %.1f" $scene setup_wns_ps [worst_slack -max -corner $scene]]
        puts $report [format "%-6s %-14s %.1f" $scene setup_tns_ps [total_negative_slack -max -corner $scene]]
        puts $report [format "%-6s %-14s %.1f" $scene hold_wns_ps  [worst_slack -min -corner $scene]]
        puts $report [format "%-6s %-14s %.1f" $scene hold_tns_ps  [total_negative_slack -min -corner $scene]]
    }
    puts $report [format "%-6s %-14s %d" all slew_violations        [sta::max_slew_violation_count]]
    puts $report [format "%-6s %-14s %d" all cap_violations         [sta::max_capacitance_violation_count]]
    puts $report [format "%-6s %-14s %d" all fanout_violations      [sta::max_fanout_violation_count]]
    close $report
    set text [open $::env(TIMING_REPORT)]
    puts [read $text]
    close $text
    exit
}

error "spares: unknown step $step"
