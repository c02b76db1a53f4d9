# ============================================================================
# views.tcl: top abstract and timing model of one corner
# ============================================================================

source [file dirname [info script]]/query.tcl

# The port drivers are the integrator's own cells, so the model's
# constraints drop them: a driving cell here would be counted again in every
# arc at the next level.
set view_dir $::env(BUILD_DIR)/views
file mkdir $view_dir
set model_sdc $view_dir/model.sdc
set source_file [open $::env(SDC_FILE)]
set text [read $source_file]
close $source_file
regsub -all -line {^set_driving_cell.*$} $text {} text
set model_file [open $model_sdc w]
puts -nonewline $model_file $text
close $model_file

# ============================================================================
# Timing model
# ============================================================================

# The tiles take their view of this corner, and the SRAM its typical one
set input_db $::env(BUILD_DIR)/$::env(STAGE).odb
source $::env(FLOW_COMMON)/load.tcl

# The wires are read before the constraints, so that the port budgets count
# from the register nearest the clock's mean arrival on the routed wires.
read_spef $::env(BUILD_DIR)/$::env(STAGE).spef
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# The test ports stay free, so that the model holds the arcs of both modes
if {$::env(FREE_PORTS) ne ""} {
    unset_case_analysis [get_ports $::env(FREE_PORTS)]
}

write_timing_model -library_name dtc_top_$corner -cell_name dtc_top \
    $view_dir/dtc_top_$corner.lib

# ============================================================================
# Abstract
# ============================================================================

# Every layer that the top uses is blocked over the whole die, M8 and its
# mesh included. On M9 only the straps under the bump pads stay open, as the
# supply pins, so that the integrator's pad vias land on them and on nothing
# else. The abstract is written once, in the slow corner's session.
if {$corner eq "SS"} {
    set lef_file $view_dir/dtc_top.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Bump pins
    set bump_layer {}
    set windows {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getSigType] ni {POWER GROUND}} { continue }
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend bump_layer [[$box getTechLayer] getName]
                lappend windows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set bump_layer [lsort -unique $bump_layer]
    if {[llength $bump_layer] != 1} {
        error "supply pins lie on [llength $bump_layer] layers ($bump_layer), expected one"
    }

    set lef [open $lef_file]
    set lines [split [read $lef] \n]
    close $lef

    # The tool's own obstruction on that layer gives the outer box
    set outer {}
    set in_obstruction 0
    set layer {}
    foreach line $lines {
        set words [string trim $line]
        if {$words eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && $words eq "END"} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
        } elseif {$in_obstruction && $layer eq $bump_layer && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $words -> x0 y0 x1 y1]} {
            lappend outer [list [um $x0] [um $y0] [um $x1] [um $y1]]
        }
    }
    if {[llength $outer] != 1} {
        error "the abstract has [llength $outer] obstructions on $bump_layer, expected one"
    }
    lassign [lindex $outer 0] outer_x0 outer_y0 outer_x1 outer_y1

    # Vertical slabs between the pins' edges, each blocked outside the pins
    # that span it. Neighbouring slabs with the same gaps are joined.
    set edges [list $outer_x0 $outer_x1]
    foreach window $windows {
        lappend edges [lindex $window 0] [lindex $window 2]
    }
    set edges [lsort -integer -unique $edges]
    set slabs {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set cuts {}
        foreach window $windows {
            lassign $window window_x0 window_y0 window_x1 window_y1
            if {$window_x0 <= $x0 && $window_x1 >= $x1} {
                lappend cuts [list $window_y0 $window_y1]
            }
        }
        set gaps {}
        set y $outer_y0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut low high
            if {$low > $y} { lappend gaps [list $y $low] }
            set y [expr {max($y, $high)}]
        }
        if {$y < $outer_y1} { lappend gaps [list $y $outer_y1] }
        if {[llength $slabs] && [lindex $slabs end 2] eq $gaps && [lindex $slabs end 1] == $x0} {
            lset slabs end 1 $x1
        } else {
            lappend slabs [list $x0 $x1 $gaps]
        }
    }
    set blocked {}
    foreach slab $slabs {
        lassign $slab x0 x1 gaps
        foreach gap $gaps {
            lappend blocked [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                [microns $x0] [microns [lindex $gap 0]] [microns $x1] [microns [lindex $gap 1]]]
        }
    }

    # Obstruction of that layer replaced
    set kept {}
    set in_obstruction 0
    set replacing 0
    foreach line $lines {
        set words [string trim $line]
        if {$words eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && $words eq "END"} {
            set in_obstruction 0
            set replacing 0
        } elseif {$in_obstruction && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
            set replacing [expr {$layer eq $bump_layer}]
            if {$replacing} {
                lappend kept $line {*}$blocked
                continue
            }
        }
        if {!$replacing} {
            lappend kept $line
        }
    }
    set lef [open $lef_file w]
    puts -nonewline $lef [join $kept \n]
    close $lef
    puts "abstract: [llength $windows] bump pins on $bump_layer, [llength $blocked] obstructions around them"
}
