# ============================================================================
# final.tcl: final database, DEF, netlist and extracted timing
# ============================================================================

set ::clock_tree_built 1
set corners   $::env(REPAIR_CORNERS)
set input_db  $::env(BUILD_DIR)/5_4_fill.odb
set input_sdc $::env(SDC_FILE)
source $::env(FLOW_COMMON)/load.tcl
set_propagated_clock [all_clocks]

# ============================================================================
# Outputs
# ============================================================================

# Written ahead of extraction, which drops the router's patches
write_db      $::env(BUILD_DIR)/6_final.odb
write_def     $::env(BUILD_DIR)/6_final.def
write_verilog $::env(BUILD_DIR)/6_final.v

# ============================================================================
# Extracted timing
# ============================================================================

# The kit has one set of RC rules, read into each corner
source $::env(FLOW_COMMON)/wires.tcl
extract_wires $::env(BUILD_DIR)/6_final.def $::env(BUILD_DIR)/6_final.spef
foreach scene $corners {
    read_spef -corner $scene $::env(BUILD_DIR)/6_final.spef
}

set stage 6_final
set parasitics extracted
source $::env(FLOW_COMMON)/report.tcl

set report_file $::env(BUILD_DIR)/reports/6_final.txt
foreach scene $corners {
    set report [open $report_file a]
    puts $report "\nClock tree and power, $scene"
    close $report
    report_clock_skew    -corner $scene -digits 1 >> $report_file
    report_clock_latency -corner $scene -digits 1 >> $report_file
    report_power         -corner $scene >> $report_file
}
