# ============================================================================
# agreement.tcl: the flow's slack on paths that sign-off listed
# ============================================================================

# The level's script has loaded its corners, the final database and one
# mode's constraints, and read the parasitics. AGREE_PATHS lists the paths,
# a line each: mode, corner, max or min, startpoint, endpoint, sign-off's
# slack in ns. The lines of this session's mode get the flow's slack in ps
# on the same path, from the same startpoint, in AGREE_OUT.

proc agreement_object {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} { return $pin }
    set port [get_ports -quiet $name]
    if {[llength $port]} { return $port }
    error "agreement: no pin or port $name"
}

proc agreement_slack {corner side start end} {
    set from [agreement_object $start]
    set to   [agreement_object $end]
    # A register's output pin lies on the path, a port starts it
    if {[llength [get_ports -quiet $start]]} {
        set scope [list -from $from]
    } else {
        set scope [list -through $from]
    }
    set ends [find_timing_paths {*}$scope -to $to -path_delay $side -corner $corner -group_path_count 1]
    if {![llength $ends]} {
        error "agreement: no $side path at $corner from $start to $end"
    }
    return [get_property [lindex $ends 0] slack]
}

set paths_file [open $::env(AGREE_PATHS)]
set out [open $::env(AGREE_OUT) w]
set count 0
foreach line [split [read $paths_file] \n] {
    if {$line eq "" || [string match #* $line]} { continue }
    set words [split $line \t]
    if {[llength $words] != 6} {
        error "agreement: can't read the line '$line'"
    }
    lassign $words mode corner side start end signoff_ns
    if {$mode ne $::env(AGREE_MODE)} { continue }
    set slack [agreement_slack $corner $side $start $end]
    puts $out [join [list $mode $corner $side $start $end $signoff_ns [format %.2f $slack]] \t]
    incr count
}
close $paths_file
close $out
if {!$count} {
    error "agreement: no path of mode $::env(AGREE_MODE) in $::env(AGREE_PATHS)"
}
puts "agreement: $count paths of mode $::env(AGREE_MODE) timed"
