# ============================================================================
# views.tcl: tile abstract and timing model of one corner
# ============================================================================

# The port drivers are the top's own cells, so the model's constraints drop
# them: a driving cell here would be counted again in every arc at the top.
set model_sdc $::env(BUILD_DIR)/views/model.sdc
file mkdir [file dirname $model_sdc]
set source_file [open $::env(SDC_FILE)]
set text [read $source_file]
close $source_file
regsub -all -line {^set_driving_cell.*$} $text {} text
set model_file [open $model_sdc w]
puts -nonewline $model_file $text
close $model_file

# The arcs carry the routed tree's latency
set ::clock_tree_built 1
set input_db  $::env(BUILD_DIR)/$::env(STAGE).odb
set input_sdc $model_sdc
source $::env(FLOW_COMMON)/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/$::env(STAGE).spef

# The test ports stay free, so that the model holds the arcs of both modes
write_timing_model -library_name dtc_tile_$corner -cell_name dtc_tile \
    $::env(BUILD_DIR)/dtc_tile_$corner.lib

# ============================================================================
# Abstract
# ============================================================================

# Every routing layer is blocked over the whole tile, except the supply
# layer: M6 holds only the supply straps, which are the pins, and an
# obstruction there would cover the pins that the top lands its vias on.
# The abstract is written once, in the slow corner's session.
if {$corner eq "SS"} {
    set lef_file $::env(BUILD_DIR)/dtc_tile.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    set lef [open $lef_file]
    set lines [split [read $lef] \n]
    close $lef
    # The bloat reaches past the die by half a spacing. Obstructions are
    # clipped to the die, so that the top's wires may pass beside the tile.
    set die [[ord::get_db_block] getDieArea]
    set die_width  [ord::dbu_to_microns [$die dx]]
    set die_height [ord::dbu_to_microns [$die dy]]

    set kept {}
    set in_obstruction 0
    set dropping 0
    foreach line $lines {
        set words [string trim $line]
        if {$words eq "OBS"} {
            set in_obstruction 1
        } elseif {$in_obstruction && $words eq "END"} {
            set in_obstruction 0
            set dropping 0
        } elseif {$in_obstruction && [regexp {^LAYER\s+(\S+)} $words -> layer]} {
            set dropping [expr {$layer eq $::env(SUPPLY_PIN_LAYER)}]
        } elseif {$in_obstruction && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $words -> x0 y0 x1 y1]} {
            set x0 [expr {max($x0, 0.0)}]
            set y0 [expr {max($y0, 0.0)}]
            set x1 [expr {min($x1, $die_width)}]
            set y1 [expr {min($y1, $die_height)}]
            set line [format "     RECT  %g %g %g %g ;" $x0 $y0 $x1 $y1]
        }
        if {!$dropping} {
            lappend kept $line
        }
    }
    set lef [open $lef_file w]
    puts -nonewline $lef [join $kept \n]
    close $lef
}
