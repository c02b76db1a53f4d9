# ============================================================================
# flat_timing.tcl: top and tiles timed flat in one mode and corner
# ============================================================================

foreach name {MODE CORNER LIBERTY SDC TILE_RUN TILE_DEF TOP_DEF TOP_NETLIST TOP_SPEF SIGNOFF_DIR REPORT
              FLAT_SETUP_FLOOR_PS FLAT_HOLD_FLOOR_PS} {
    if {![info exists ::env($name)]} {
        puts "flat_timing: setting $name is missing"
        exit 2
    }
}
foreach name {FLAT_SETUP_FLOOR_PS FLAT_HOLD_FLOOR_PS} {
    if {![string is double -strict $::env($name)]} {
        puts "flat_timing: $name is '$::env($name)', not a number"
        exit 2
    }
}
package require json

set mode   $::env(MODE)
set corner $::env(CORNER)
set failures {}
proc miss {text} {
    lappend ::failures $text
}

proc digest {path} {
    return [lindex [exec sha256sum $path] 0]
}
proc read_json {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [json::json2dict $text]
}

# ============================================================================
# Sources of the netlists and parasitics
# ============================================================================

# The tile's sign-off run must be of the tile layout in the build.
set tile_report [read_json $::env(TILE_RUN)/report.json]
if {[dict get $tile_report inputs $::env(TILE_DEF)] ne [digest $::env(TILE_DEF)]} {
    puts "flat_timing: $::env(TILE_RUN) was run on another $::env(TILE_DEF)"
    exit 1
}
set tile_netlist $::env(TILE_RUN)/layout/final.v
set tile_spef    $::env(TILE_RUN)/parasitics/$corner.spef

# A copy of the build without the sign-off run's netlists, as the
# sign-off's planted faults use, times the tile on the router's own.
if {[info exists ::env(TILE_NETLIST)] && [info exists ::env(TILE_SPEF)]} {
    set tile_netlist $::env(TILE_NETLIST)
    set tile_spef    $::env(TILE_SPEF)
}
set tile_figures [dict get $tile_report figures]

# The top's newest sign-off run of this layout and these constraints, if
# there is one, else the router's own netlist and extraction.
set top_netlist  $::env(TOP_NETLIST)
set top_spef     $::env(TOP_SPEF)
set top_source   "router's extraction"
set top_figures  {}
set top_def_hash [digest $::env(TOP_DEF)]
set sdc_hash     [digest $::env(SDC)]
set runs [lsort -command {apply {{a b} {expr {[file mtime $b] - [file mtime $a]}}}} \
    [glob -nocomplain $::env(SIGNOFF_DIR)/*/report.json]]
foreach path $runs {
    set run [file dirname $path]
    if {[catch {read_json $path} report]} { continue }
    if {![dict exists $report top] || [dict get $report top] ne "dtc_top"} { continue }
    set inputs [dict get $report inputs]
    if {![dict exists $inputs $::env(TOP_DEF)] || [dict get $inputs $::env(TOP_DEF)] ne $top_def_hash} { continue }
    if {![dict exists $inputs $::env(SDC)] || [dict get $inputs $::env(SDC)] ne $sdc_hash} { continue }
    if {![dict exists $report figures setup_slack_${mode}_${corner}_ns]} { continue }
    if {![file exists $run/layout/final.v] || ![file exists $run/parasitics/$corner.spef]} { continue }
    set top_netlist $run/layout/final.v
    set top_spef    $run/parasitics/$corner.spef
    set top_source  "sign-off extraction of [file tail $run]"
    set run_folder  $run
    set top_figures [dict get $report figures]
    break
}

# Without a sign-off run, the router's own functional figures stand for the
# top alone.
set top_flow_figures {}
if {![dict size $top_figures] && $mode eq "func" && [info exists ::env(TOP_FLOW_REPORT)] && [file readable $::env(TOP_FLOW_REPORT)]} {
    set channel [open $::env(TOP_FLOW_REPORT)]
    set section ""
    foreach line [split [read $channel] \n] {
        if {[regexp {^Timing, (\w+),} $line -> section]} { continue }
        if {$section eq $corner && [regexp {^\s+(setup|hold)_wns_ps\s+(\S+)} $line -> check value]} {
            dict set top_flow_figures ${check}_slack_${mode}_${corner}_ns [expr {$value / 1000.0}]
        }
        if {![string match { *} $line]} { set section "" }
    }
    close $channel
}

set layout_files [list $tile_netlist $tile_spef $top_netlist $top_spef $::env(TOP_DEF)]
foreach path $layout_files {
    if {![file readable $path]} {
        puts "flat_timing: $path is missing"
        exit 1
    }
}

# The router may write the top again while this runs.
set before [lmap path $layout_files { digest $path }]

# ============================================================================
# Design
# ============================================================================

foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design dtc_top

read_spef $top_spef
set tiles [lsort [lmap cell [get_cells u_tile_*] { get_full_name $cell }]]
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}
if {[llength $tiles] != 8} { miss "[llength $tiles] tiles in the top" }

# Drivers without parasitics whose nets have loads
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {![regexp {^\S+/\S+$} $name]} { continue }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { continue }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { continue }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { incr unannotated }
}
if {$unannotated} { miss "$unannotated driven nets with loads have no parasitics" }

# With FLAT_SHARED_REFERENCE set, every port budget counts from the
# reference registers that the top's sign-off run chose at this mode and
# corner, as the top alone counts them, rather than from a mean that the
# tiles' registers move. The constraints read them from the environment.
if {[info exists ::env(FLAT_SHARED_REFERENCE)] && $::env(FLAT_SHARED_REFERENCE)} {
    if {$top_source eq "router's extraction"} {
        puts "flat_timing: no sign-off run of this top layout and these constraints names its reference registers"
        exit 1
    }
    set effective $run_folder/timing/$mode/$corner/effective.sdc
    if {![file readable $effective]} {
        puts "flat_timing: $effective is missing"
        exit 1
    }
    set channel [open $effective]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_input_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
            if {![info exists ::env(BUDGET_REFERENCE_$clock)]} {
                set ::env(BUDGET_REFERENCE_$clock) $pin
                lappend references "$clock at $pin"
            }
        }
    }
    close $channel
    if {![info exists references]} {
        puts "flat_timing: $effective names no reference register"
        exit 1
    }
}

set ::clock_tree_built 1
source $::env(SDC)

# ============================================================================
# Slack
# ============================================================================

# Worst path of each side, overall, inside the tiles and in the top
proc worst {side pins} {
    set ends [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -endpoint_path_count 1]
    set best ""
    foreach end $ends {
        set slack [$end slack]
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [$end pin]]]
        }
    }
    return $best
}
proc ps {seconds} { return [format %.1f [expr {$seconds * 1e12}]] }

set tile_ends {}
set top_ends  {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    if {[string match u_tile_* [get_full_name $pin]]} {
        lappend tile_ends $pin
    } else {
        lappend top_ends $pin
    }
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeram7_2048x39" *] -filter "direction == input"] {
    lappend top_ends $pin
}

# Worst slack of each check against its floor
set floors [dict create setup $::env(FLAT_SETUP_FLOOR_PS) hold $::env(FLAT_HOLD_FLOOR_PS)]
set rows {}
foreach side {max min} label {setup hold} {
    set overall [sta::worst_slack_cmd $side]
    set inside  [worst $side $tile_ends]
    set outside [worst $side $top_ends]
    set total   [sta::total_negative_slack_cmd $side]
    dict set rows $label [list $overall $inside $outside $total]
    set floor [dict get $floors $label]
    if {$overall * 1e12 < $floor} {
        miss "$label slack [format %+.2f [expr {$overall * 1e12}]] ps is below its floor of [format %+g $floor] ps"
    }
}
foreach path $layout_files digest $before {
    if {[digest $path] ne $digest} { miss "$path changed during the run" }
}

# Level figures in ns, from their reports
proc figure {figures key} {
    if {[dict exists $figures $key]} {
        return [format %.1f [expr {[dict get $figures $key] * 1000}]]
    }
    return "-"
}

# ============================================================================
# Report
# ============================================================================

set report [open $::env(REPORT) w]
puts $report "Flat timing, $mode mode at $corner"
puts $report [format "  %-16s %s" "top netlist" $top_netlist]
puts $report [format "  %-16s %s (%s)" "top parasitics" $top_spef $top_source]
puts $report [format "  %-16s %s" "tile netlist" $tile_netlist]
if {[info exists references]} {
    puts $report [format "  %-16s %s" "budgets from" [join $references ", "]]
}
puts $report [format "  %-16s %s, read for each of %s" "tile parasitics" $tile_spef [join $tiles " "]]
puts $report [format "  %-16s %d" "unannotated" $unannotated]
puts $report [format "  %-16s setup %s ps, hold %s ps" "floors" \
    [format %+g [dict get $floors setup]] [format %+g [dict get $floors hold]]]
puts $report ""
puts $report [format "  %-8s %10s %10s %10s %10s %12s %12s" Check Flat "In tiles" "In top" TNS "Tile alone" "Top alone"]
foreach label {setup hold} {
    lassign [dict get $rows $label] overall inside outside total
    puts $report [format "  %-8s %10s %10s %10s %10s %12s %12s" $label [ps $overall] \
        [ps [lindex $inside 0]] [ps [lindex $outside 0]] [ps $total] \
        [figure $tile_figures ${label}_slack_${mode}_${corner}_ns] \
        [expr {[dict size $top_figures] ? [figure $top_figures ${label}_slack_${mode}_${corner}_ns] \
            : "[figure $top_flow_figures ${label}_slack_${mode}_${corner}_ns] flow"}]]
}
puts $report ""
foreach label {setup hold} {
    lassign [dict get $rows $label] overall inside outside
    puts $report [format "  worst %-5s in tiles  %s" $label [lindex $inside 1]]
    puts $report [format "  worst %-5s in top    %s" $label [lindex $outside 1]]
}
puts $report "  Slack is in ps. The tile alone is its sign-off figure. The top alone is that of the top's"
puts $report "  sign-off run of this layout, or else the router's own figure (flow), in the functional mode only."
foreach failure $failures {
    puts $report "FAIL: $failure"
}
puts $report [expr {[llength $failures] ? "FLAT FAIL" : "FLAT PASS"}]
close $report

# Worst paths of each side, inside the tiles and in the top, for the log
foreach side {max min} {
    report_checks -path_delay $side -to $tile_ends -format full_clock_expanded -digits 1
    report_checks -path_delay $side -to $top_ends -format full_clock_expanded -digits 1
}

puts "flat_timing: $mode $corner done"
exit [expr {[llength $failures] ? 1 : 0}]
