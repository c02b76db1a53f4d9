# ============================================================================
# figures.tcl: timing and antennas of the revision
# ============================================================================

source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(FLOW_COMMON)/eco.tcl
set ::clock_tree_built 1
set corners $::env(TIMING_CORNERS)

set block  [ord::get_db_block]
set stage  $::env(METAL_STAGE)
set output $::env(BUILD_DIR)/$stage

proc eco_constraints {} {
    read_constraints
}

# ============================================================================
# Figures
# ============================================================================

# The spliced DEF, extracted as sign-off extracts it
eco_read_wires $output
set figures [eco_figures]
set antennas [check_antennas]

# Setup and hold at each changed port, and at each spare gate's output
set ports {}
set file [open $::env(BUILD_DIR)/reports/${stage}_plan.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^(\d+)\s+(spare_\S+)\s} $line -> bit spare]} {
        lappend ports $bit $spare
    }
}
close $file
if {![llength $ports]} { error "figures: the plan report lists no spare gate" }

proc port_slack {port delay scene} {
    set path [find_timing_paths -to $port -path_delay $delay -corner $scene]
    if {![llength $path]} { error "figures: no $delay path to [get_full_name $port] at $scene" }
    return [format %.1f [get_property [lindex $path 0] slack]]
}

set report [open $::env(BUILD_DIR)/reports/${stage}_timing.txt w]
puts $report [format "%-18s %-22s %12s %12s %12s %12s" Port Spare "Setup SS ps" "Hold SS ps" "Setup FF ps" "Hold FF ps"]
foreach {bit spare} $ports {
    set port [get_ports "$::env(READ_PORT)\[$bit\]"]
    set slacks {}
    foreach scene $corners {
        lappend slacks [port_slack $port max $scene] [port_slack $port min $scene]
    }
    puts $report [format "%-18s %-22s %12s %12s %12s %12s" "$::env(READ_PORT)\[$bit\]" $spare {*}$slacks]
}
puts $report ""
puts $report [format "%-34s %12s" Figure Revision]
dict for {name value} $figures {
    puts $report [format "%-34s %12s" $name $value]
}
puts $report [format "%-34s %12s" antenna_violations $antennas]
close $report
set text [open $::env(BUILD_DIR)/reports/${stage}_timing.txt]
puts [read $text]
close $text

if {$antennas} {
    error "figures: $antennas antenna violations on the revision"
}

report_stage $stage "propagated clocks, extracted wires"
