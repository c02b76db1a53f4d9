# ============================================================================
# handoff_sdc.tcl: constraints of one mode and corner with numeric budgets
# ============================================================================

foreach name {PLATFORM_DIR VT_LIST MACRO_LEFS LIBERTY DEF SPEF SDC MODE CORNER OUTPUT SLACKS} {
    if {![info exists ::env($name)]} {
        puts "handoff_sdc: setting $name is missing"
        exit 2
    }
}
set mode   $::env(MODE)
set corner $::env(CORNER)

# ============================================================================
# Routed layout
# ============================================================================

foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# The constraints as sign-off reads them, with the budgets counted from the
# register nearest each clock's mean arrival
set ::clock_tree_built 1
source $::env(SDC)

# Arrivals hold only once the timing is brought up to date after the last
# constraint.
sta::worst_slack_cmd max

# ============================================================================
# Reference registers
# ============================================================================

set channel [open $::env(SDC)]
set lines [split [read $channel] \n]
close $channel

# Variable of each clock's budget words, as the constraints name them
set budget_clock [dict create]
foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> variable clock]} {
        dict set budget_clock $variable $clock
    }
}
if {![dict size $budget_clock]} {
    puts "handoff_sdc: $::env(SDC) sets no budget from at_mean_arrival"
    exit 1
}

# Early and late arrival of the rising edge at the chosen register, in ps
set arrival [dict create]
set reference [dict create]
foreach {variable clock} $budget_clock {
    set chosen [array names ::clock_arrival::chosen "$clock,*"]
    if {[llength $chosen] != 1} {
        puts "handoff_sdc: [llength $chosen] reference registers for $clock"
        exit 1
    }
    set pin [set ::clock_arrival::chosen([lindex $chosen 0])]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set found {}
        dict for {key time} [::clock_arrival::edges $vertex rise $side] {
            lassign $key key_clock key_corner edge
            if {$key_clock eq $clock && $edge eq "rise"} { lappend found $time }
        }
        if {[llength $found] != 1} {
            puts "handoff_sdc: [llength $found] $side arrivals of $clock at [get_full_name $pin]"
            exit 1
        }
        dict set arrival $clock $side [expr {[sta::time_sta_ui [lindex $found 0]]}]
    }
    dict set reference $clock [get_full_name $pin]
}

# ============================================================================
# Constraints with numbers
# ============================================================================

# A delay counts from the reference register's clock arrival, late for the
# maximum and early for the minimum, as the timer takes a reference pin. An
# input is that much after the arrival, and an output is required that much
# before it.
proc budget {direction side delay clock} {
    set arrival [dict get $::arrival $clock $side]
    set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    return [format %.2f $value]
}

# The timer leaves the reference pin's arrival out of an output delay under
# a maximum delay that ignores clock latency, so such an output keeps its
# plain delay.
set plain_outputs {}
foreach line $lines {
    if {[regexp {^\s*set_max_delay\s+-ignore_clock_latency\s+\S+\s+-to\s+(.*?)\s*$} $line -> target]} {
        lappend plain_outputs $target
    }
}

set name   [file rootname [file tail $::env(OUTPUT)]]
set source_name [file tail $::env(SDC)]
set mode_title [expr {$mode eq "func" ? "functional mode" : "scan shift mode"}]
set rule "# [string repeat = 76]"
set written {}
lappend written $rule "# $name.sdc: hand-off constraints, $mode_title at $corner" $rule ""
lappend written "# Written by flow/dtc_top/handoff_sdc.tcl from constraints/$source_name on the"
lappend written "# routed layout. Edit the source, not this file."

# The source's own banner gives way to this file's
set lines [lrange $lines 3 end]

# A command that reads the environment is a hook of the project's own
# checks (flat timing's reference registers), so it stays out of the
# hand-off with the comment above it and the blank line after it.
set dropped {}
set command {}
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$command eq "" && [string match "#*" [string trim $line]]} {
        continue
    }
    if {$command eq ""} {
        set first $index
    }
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {[string match {*::env(*} $command]} {
        while {$first > 0 && [string match "#*" [string trim [lindex $lines [expr {$first - 1}]]]]} {
            incr first -1
        }
        set last $index
        if {[string trim [lindex $lines [expr {$index + 1}]]] eq ""} {
            incr last
        }
        for {set drop $first} {$drop <= $last} {incr drop} {
            lappend dropped $drop
        }
    }
    set command {}
}
if {$command ne ""} {
    puts "handoff_sdc: $::env(SDC) ends inside a command"
    exit 1
}

for {set index 0} {$index < [llength $lines]} {incr index} {
    if {$index in $dropped} {
        continue
    }
    set line [lindex $lines $index]

    if {[regexp {^\s*source\s+\S*sdc\.tcl} $line]} {
        lappend written "# The clock tree is built, so every clock is propagated."
        lappend written "set_propagated_clock \[all_clocks\]"
        lappend written ""
        lappend written "# The budgets count from each clock's mean arrival at the port registers."
        lappend written "# Each delay below is the budget moved by the clock's arrival at the"
        lappend written "# register nearest that mean, at $corner on this layout:"
        foreach {clock sides} $arrival {
            lappend written [format "#   %-9s %-52s %7.2f to %7.2f ps" $clock [dict get $reference $clock] \
                [dict get $sides min] [dict get $sides max]]
        }
        lappend written "# An input delay adds the late arrival to its maximum and the early one"
        lappend written "# to its minimum, and an output delay takes them away. An output under a"
        lappend written "# maximum delay that ignores clock latency keeps its plain delay."
        continue
    }
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]} $line]} {
        continue
    }
    if {[regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+(?:-(max|min)\s+)?([-0-9.]+)\s+(.*)$} $line \
            -> indent direction variable side delay rest]} {
        if {![dict exists $budget_clock $variable]} {
            puts "handoff_sdc: \$$variable names no budget clock in: $line"
            exit 1
        }
        set clock [dict get $budget_clock $variable]
        set rest  [string trim $rest]
        if {$direction eq "output" && $rest in $plain_outputs} {
            lappend written [format "%sset_output_delay -clock %s %s %s" $indent $clock $delay $rest]
            continue
        }
        set sides [expr {$side eq "" ? {max min} : [list $side]}]
        foreach one $sides {
            lappend written [format "%sset_%s_delay -clock %s -%s %s %s" $indent $direction $clock $one \
                [budget $direction $one $delay $clock] $rest]
        }
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|\$\w+_outside} $line]} {
        puts "handoff_sdc: a line still needs the sign-off helper: $line"
        exit 1
    }
    lappend written $line
}
while {[lindex $written end] eq ""} {
    set written [lrange $written 0 end-1]
}

set channel [open $::env(OUTPUT) w]
puts $channel [join $written \n]
close $channel

# ============================================================================
# Port slacks with the source constraints
# ============================================================================

# The reading check compares the numeric constraints against these.
set clocks {}
foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] {
        lappend clocks [get_full_name $clock_source]
    }
}
set channel [open $::env(SLACKS) w]
set ports 0
foreach port [concat [all_inputs] [all_outputs]] {
    set port_name [get_full_name $port]
    if {$port_name in $clocks} { continue }
    puts $channel [format "%s %s %s" $port_name [get_property $port slack_max] [get_property $port slack_min]]
    incr ports
}
close $channel

puts "handoff_sdc: $name.sdc written, [dict size $budget_clock] clocks, $ports port slacks recorded"
foreach {clock sides} $arrival {
    puts [format "handoff_sdc: %s arrives at %s at %.2f to %.2f ps" $clock [dict get $reference $clock] \
        [dict get $sides min] [dict get $sides max]]
}
