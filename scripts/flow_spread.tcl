# ============================================================================
# flow_spread.tcl: one flow timing session, with its reference pins
# ============================================================================

# SPREAD_ORDER says when the constraints are read: sdc_first (before the
# parasitics, as the spare stage's timing step), spef_first (after them, as
# revision 02 and sign-off) or sdc_again (before, and once more after).
# SPREAD_DEF loads the layout from DEF for the open timer, which can't read
# the layout tool's database; INPUT_DB goes through the top's corner script.
# The reports name the reference pins of the port budgets, the worst five
# setup paths, and with SPREAD_PORTS the slack at each output port.
set order   $::env(SPREAD_ORDER)
set corners $::env(TIMING_CORNERS)
set spef    $::env(SPREAD_SPEF)
set ::clock_tree_built 1

# ============================================================================
# Libraries and layout
# ============================================================================

if {[info exists ::env(SPREAD_DEF)]} {
    set_thread_count $::env(THREADS)
    define_corners {*}$corners
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach corner $corners {
        set scope [list -corner $corner]
        foreach vt $::env(VT_LIST) {
            foreach {group date} {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122 SEQ 220123} {
                read_liberty {*}$scope [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${date}.lib*]
            }
        }
        foreach lib [string map [list @CORNER@ $corner] $::env(MACRO_LIBS)] {
            read_liberty {*}$scope $lib
        }
    }
    read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(VT_LIST) {
        read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_def $::env(SPREAD_DEF)
    source $::env(PLATFORM_DIR)/setRC.tcl
    proc read_constraints {} {
        read_sdc $::env(SDC_FILE)
        if {$::env(FREE_PORTS) ne ""} {
            unset_case_analysis [get_ports $::env(FREE_PORTS)]
        }
    }
} else {
    source $::env(TOP_FLOW)/corners.tcl
}

# ============================================================================
# Reference pins
# ============================================================================

# The register that at_mean_arrival takes for a clock, or the named one,
# with its latency at each corner and the mean of all registers, in ps. The
# branch of sign-off's sdc.tcl for the layout tool gives ps, the open
# timer's gives seconds.
proc reference_of {clock {name ""}} {
    if {$name eq ""} {
        set words [at_mean_arrival $clock]
        set at [lsearch $words -reference_pin]
        if {$at < 0} { return [list none {} {}] }
        set name [get_full_name [lindex $words $at+1]]
    }
    set own   {}
    set means {}
    if {[llength [info procs ::clock_arrival::sinks]]} {
        dict for {corner pins} [::clock_arrival::sinks $clock] {
            dict for {pin time} $pins {
                if {[get_full_name $pin] eq $name} { dict set own $corner $time }
            }
            dict set means $corner [::clock_arrival::mean $pins]
        }
    } else {
        lassign [::clock_arrival::measure $clock] clock_name pins corner_means
        dict for {pin times} $pins {
            if {[get_full_name $pin] ne $name} { continue }
            dict for {corner time} $times {
                dict set own $corner [expr {$time * 1e12}]
            }
        }
        dict for {corner time} $corner_means {
            dict set means $corner [expr {$time * 1e12}]
        }
    }
    return [list $name $own $means]
}

# One line a clock: the pin, and its latency against the mean at each corner
proc report_reference {label {names {}}} {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set name [expr {[dict exists $names $clock] ? [dict get $names $clock] : ""}]
        lassign [reference_of $clock $name] name own means
        dict set ::reference_pins $clock $name
        set cells {}
        dict for {corner mean} $means {
            set time [dict get $own $corner]
            lappend cells [format "%s %.1f (mean %.1f, %+.1f)" $corner $time $mean [expr {$time - $mean}]]
        }
        puts [format "spread: reference %-8s %-8s %-44s %s" $label $clock $name [join $cells ", "]]
    }
}

# ============================================================================
# Session
# ============================================================================

# The constraints choose their reference pins as they are read, so the
# choice is reported then. Once the parasitics are in, the chosen pins are
# reported again, with the pins that a new reading would choose.
if {$order eq "spef_first"} {
    foreach scene $corners {
        read_spef -corner $scene $spef
    }
    read_constraints
    report_reference "chosen"
} else {
    read_constraints
    set_propagated_clock [all_clocks]
    report_reference "chosen"
    foreach scene $corners {
        read_spef -corner $scene $spef
    }
    if {$order eq "sdc_again"} {
        read_constraints
    }
}
set chosen $::reference_pins
report_reference "kept" $chosen
report_reference "nearest"

# ============================================================================
# Figures and paths
# ============================================================================

set report [open $::env(SPREAD_REPORT) w]
puts $report "Session: $order, corners $corners, $spef"
puts $report ""
foreach scene $corners {
    puts $report [format "%-4s setup_wns_ps %8.1f   hold_wns_ps %8.1f" $scene \
        [worst_slack -max -corner $scene] [worst_slack -min -corner $scene]]
}

set scene [lindex $corners 0]
puts $report "\nWorst 5 setup endpoints at $scene"
set paths [find_timing_paths -path_delay max -corner $scene -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 4] {
    puts $report [format "  %8.1f  %-36s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# Whole paths of the worst five, and of each pin or port in SPREAD_ENDPOINTS
set fields {-format full_clock_expanded -fields {slew cap input_pins} -digits 4}
report_checks -path_delay max -corner $scene -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    {*}$fields >> $::env(SPREAD_REPORT)
if {[info exists ::env(SPREAD_ENDPOINTS)]} {
    foreach name $::env(SPREAD_ENDPOINTS) {
        set end [get_pins -quiet $name]
        if {![llength $end]} { set end [get_ports $name] }
        report_checks -path_delay max -corner $scene -to $end {*}$fields >> $::env(SPREAD_REPORT)
    }
}
set text [open $::env(SPREAD_REPORT)]
puts [read $text]
close $text

# Slack at every output port, setup at SS and hold at FF where the session
# has them
if {[info exists ::env(SPREAD_PORTS)]} {
    set out [open $::env(SPREAD_PORTS) w]
    foreach port [get_ports *] {
        if {[get_property $port direction] ne "output"} { continue }
        foreach {scene side} {SS max FF min} {
            if {$scene ni $corners} { continue }
            set path [lindex [find_timing_paths -to $port -path_delay $side -corner $scene] 0]
            if {$path eq ""} { continue }
            puts $out [join [list $scene $side [get_full_name $port] [format %.2f [get_property $path slack]]] \t]
        }
    }
    close $out
}

# The flow's slack on sign-off's worst paths, where a run lists them
if {[info exists ::env(AGREE_PATHS)]} {
    source $::env(FLOW_COMMON)/agreement.tcl
}
