# ============================================================================
# place.tcl: timing-driven placement, repair and legalization
# ============================================================================

set input_db  $::env(INPUT_DB)
set input_sdc $::env(SDC_FILE)
source $::env(FLOW_COMMON)/load.tcl
source [file dirname [info script]]/query.tcl
source $::env(LAYOUT_HOOK)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The tiles' timing models count their own clock tree into every arc, and
# the top's tree will bring their clock pins forward by as much. Until it
# is built, the ideal clock reaches the tile pins that much early, so that
# placement does not chase the tiles' outputs by some 200 ps.
set tile_lib [lindex [string map [list @CORNER@ $::env(CORNER)] $::env(MACRO_LIBS)] 0]
set insertion [insertion_delay $tile_lib clk_core]
set_clock_latency [expr {-$insertion}] [get_pins u_tile_*/clk_core]
puts "tile clock pins ${insertion} ps early"

# Estimates follow the extraction rules layer by layer. The platform's one
# average wire prices the top's long nets, which the router takes to M5 and
# M7, as if they ran on M2.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# ============================================================================
# Ports
# ============================================================================

# A buffer at every switching port. Those of the west bus stand in the
# west channel, between their ports and the tile pins.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# ============================================================================
# Placement
# ============================================================================

# The top is mostly empty rows, so area is cheap against period. Repair goes
# on to close every end that it can reach, not only the worst.
set_opt_config -area_per_period $::env(AREA_PER_PERIOD) -close_reachable 1

global_placement -timing_driven -skip_initial_place \
    -density     $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# The placement estimate misses the detours round the tiles and SRAMs, which
# block the lower layers, so setup is repaired once more on global routes.
global_route -congestion_report_file $::env(BUILD_DIR)/reports/3_3_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
check_placement -verbose

# ============================================================================
# Port buffers held
# ============================================================================

# Later repair may remove a buffer, or remap it with the gate behind it,
# and hand its loads to the port net, so that a gate, not a buffer, meets
# the port. The buffers and inverters that stand on a port's net once
# placement repair has sized and rebuffered them are kept as they are from
# here on. Hold buffers may still be inserted on the port side of them.
proc hold_port_buffers {} {
    set held 0
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set found 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
                incr found
            }
        }
        if {$found == 0} {
            lappend bare [$bterm getName]
        } else {
            incr held $found
        }
    }
    puts "port buffers and inverters held: $held"
    puts "signal ports with no buffer or inverter on their net: [llength $bare] ([lsort $bare])"
}
hold_port_buffers

# ============================================================================
# Supplies of the new cells
# ============================================================================

global_connect

# ============================================================================
# Results
# ============================================================================

set stage [file rootname [file tail $::env(OUTPUT_DB)]]
source $::env(FLOW_COMMON)/report.tcl

# The functional view once more, on fresh global routes with their detours
# round the macros
global_route
estimate_parasitics -global_routing
set report [open $::env(BUILD_DIR)/reports/$stage.txt a]
puts $report "\nTiming, func view, SS, ideal clocks, global routes"
puts $report [format "  %-22s %.1f" setup_wns_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "  %-22s %.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "  %-22s %.1f" hold_wns_ps  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
report_checks -path_delay max -group_path_count 20 -format end >> $::env(BUILD_DIR)/reports/$stage.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $::env(BUILD_DIR)/reports/$stage.txt

set output [file rootname $::env(OUTPUT_DB)]
write_db      $output.odb
write_def     $output.def
write_verilog $output.v
