# ============================================================================
# handoff_read.tcl: hand-off constraints read in a plain timing session
# ============================================================================

foreach name {LIBERTY NETLIST SPEF SDC SLACKS REPORT} {
    if {![info exists ::env($name)]} {
        puts "handoff_read: setting $name is missing"
        exit 2
    }
}

# ============================================================================
# Session as the integrator opens it
# ============================================================================

foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design dtc_top
read_spef $::env(SPEF)

# The make step counts the messages between these two lines.
puts "handoff_read: constraints start"
read_sdc $::env(SDC)
puts "handoff_read: constraints end"

# ============================================================================
# Port slacks against the source constraints
# ============================================================================

set failures {}
set channel [open $::env(SLACKS)]
set recorded [split [string trim [read $channel]] \n]
close $channel

set compared 0
set numeric [open [file rootname $::env(REPORT)].slacks w]
set worst_gap 0.0
set worst_port ""
foreach line $recorded {
    lassign $line port_name source_max source_min
    set port [get_ports -quiet $port_name]
    if {$port eq ""} {
        lappend failures "port $port_name is not in the netlist"
        continue
    }
    puts $numeric [format "%s %s %s" $port_name [get_property $port slack_max] [get_property $port slack_min]]
    foreach source_slack [list $source_max $source_min] side {max min} {
        set slack [get_property $port slack_$side]
        if {$slack eq $source_slack} {
            incr compared
            continue
        }
        if {![string is double -strict $source_slack] || ![string is double -strict $slack]
                || [string match -nocase *inf* "$slack $source_slack"]} {
            if {$slack ne $source_slack} {
                lappend failures "port $port_name $side slack $slack against $source_slack with the source constraints"
            }
            continue
        }
        set gap [expr {abs($slack - $source_slack)}]
        if {$gap > $worst_gap} {
            set worst_gap $gap
            set worst_port "$port_name ($side)"
        }
        incr compared
    }
}
close $numeric
if {$worst_gap > 0.1} {
    lappend failures [format "port slack differs from the source constraints' by up to %.2f ps at %s" $worst_gap $worst_port]
}
if {!$compared} {
    lappend failures "no port slack compared"
}

# ============================================================================
# Report
# ============================================================================

set report [open $::env(REPORT) w]
puts $report "Hand-off constraints [file tail $::env(SDC)]"
puts $report [format "  %-28s %s" "netlist" [file tail $::env(NETLIST)]]
puts $report [format "  %-28s %s" "parasitics" [file tail $::env(SPEF)]]
puts $report [format "  %-28s %d" "port slacks compared" $compared]
puts $report [format "  %-28s %.3f ps%s" "largest difference" $worst_gap [expr {$worst_port eq "" ? "" : " at $worst_port"}]]
puts $report [format "  %-28s %.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "  %-28s %.1f ps" "worst hold slack" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
foreach failure $failures {
    puts $report "FAIL: $failure"
}
puts $report [expr {[llength $failures] ? "HANDOFF SDC FAIL" : "HANDOFF SDC PASS"}]
close $report
exit [expr {[llength $failures] ? 1 : 0}]
