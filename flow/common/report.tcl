# ============================================================================
# report.tcl: timing, size and flavour mix of a stage
# ============================================================================

set report_file $::env(BUILD_DIR)/reports/${stage}.txt
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Size
# ============================================================================

set instances 0
set flops     0
set taps      0
set fillers   0
set holds     0
set area      0.0
array set flavour {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        incr fillers
        continue
    }
    incr instances
    # Hold repair names its buffers so
    if {[string match hold* [$inst getName]]} {
        incr holds
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> tag]} {
        incr flavour($tag)
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

set report [open $report_file w]
puts $report "Size"
puts $report [format "  %-22s %d" instances $instances]
puts $report [format "  %-22s %d" flops $flops]
puts $report [format "  %-22s %d" taps $taps]
puts $report [format "  %-22s %d" hold_buffers $holds]
if {$fillers} {
    puts $report [format "  %-22s %d" fillers $fillers]
}
puts $report [format "  %-22s %.1f" cell_area_um2 $area]
puts $report [format "  %-22s %.1f" core_area_um2 $core_area]
puts $report [format "  %-22s %.3f x %.3f" core_um [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "  %-22s %.1f" utilization_pct [expr {100.0 * $area / $core_area}]]
foreach tag {R L SL} {
    puts $report [format "  %-22s %d (%.1f%%)" cells_$tag $flavour($tag) [expr {100.0 * $flavour($tag) / $instances}]]
}
close $report

# ============================================================================
# Timing
# ============================================================================

# The flow's view, with the test ports free, and then the functional mode,
# with its case analysis. A routed stage extracts before it comes here.
if {![info exists parasitics]} {
    set parasitics placement
}
switch $parasitics {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
}
if {![info exists corners]} {
    set corners [list $::env(CORNER)]
}
set clocking [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated clocks" : "ideal clocks"}]
set views [list flow {}]
if {$::env(FREE_PORTS) ne ""} {
    lappend views func [list set_case_analysis 0 [get_ports $::env(FREE_PORTS)]]
}
foreach {view setup} $views {
    eval $setup
    foreach scene $corners {
        set scope [expr {[llength $corners] > 1 ? [list -corner $scene] : {}}]
        set report [open $report_file a]
        puts $report "\nTiming, $view view, $scene, $clocking"
        puts $report [format "  %-22s %.1f" setup_wns_ps [worst_slack -max {*}$scope]]
        puts $report [format "  %-22s %.1f" setup_tns_ps [total_negative_slack -max {*}$scope]]
        puts $report [format "  %-22s %.1f" hold_wns_ps  [worst_slack -min {*}$scope]]
        puts $report [format "  %-22s %.1f" hold_tns_ps  [total_negative_slack -min {*}$scope]]
        close $report
    }
}
report_checks -path_delay max -group_path_count 20 -format end >> $report_file
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -format end >> $report_file
set report [open $report_file]
puts [read $report]
close $report
