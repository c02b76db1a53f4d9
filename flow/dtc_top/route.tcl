# ============================================================================
# route.tcl: detailed routing to M7
# ============================================================================

source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1

# ============================================================================
# Routing
# ============================================================================

set markers_file $::env(BUILD_DIR)/reports/5_2_route_drc.rpt
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $markers_file \
    -verbose 1

# A route that ends with violations stops here, with its markers kept.
set violations 0
if {[file exists $markers_file]} {
    set markers [open $markers_file]
    foreach line [split [read $markers] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $markers
}
puts "router violations $violations"
if {$violations} {
    error "route: $violations router violations, see $markers_file"
}

# ============================================================================
# Results
# ============================================================================

# Written ahead of any extraction, which drops the router's patches
set output [file rootname $::env(OUTPUT_DB)]
write_db      $output.odb
write_def     $output.def
write_verilog $output.v

source $::env(FLOW_COMMON)/wires.tcl
extract_wires $output.def $output.spef
read_spef $output.spef
read_constraints
report_stage 5_3_route "propagated clocks, extracted wires"
