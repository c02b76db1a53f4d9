# ============================================================================
# fill.tcl: filler cells in every gap of the rows
# ============================================================================

set input_db $::env(BUILD_DIR)/5_3_eco.odb
source $::env(FLOW_COMMON)/load.tcl

# Fillers only, after routing: decap cells carry M1 that the wires already
# placed may break the spacing to. The taps stay where the floorplan put them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Every site of every row is taken
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set used  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set rows 0.0
foreach row [$block getRows] {
    set box  [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
}
set gap [expr {($rows - $used) / ($dbu * $dbu)}]
set report [open $::env(BUILD_DIR)/reports/5_4_fill.txt w]
puts $report [format "%-22s %.3f" unfilled_um2 $gap]
close $report
if {abs($gap) > 1e-6} {
    error "fill: $gap um2 of the rows is left unfilled"
}

write_db $::env(BUILD_DIR)/5_4_fill.odb
