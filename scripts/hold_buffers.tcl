# ============================================================================
# hold_buffers.tcl: hold paths of the top with or without hold buffers
# ============================================================================

foreach name {LIBERTY NETLIST SPEF SDC REPORT} {
    if {![info exists ::env($name)]} {
        puts "hold_buffers: setting $name is missing"
        exit 2
    }
}
# With ENDS, the report of a run with the buffers, its ends are timed again
# with the buffers taken out.
set remove [info exists ::env(ENDS)]

# ============================================================================
# Design
# ============================================================================

foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design dtc_top

# Hold repair names its buffers hold<N>
set holds {}
foreach cell [get_cells -quiet hold*] {
    if {[regexp {^hold[0-9]+$} [get_full_name $cell]] && [get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        lappend holds $cell
    }
}
if {![llength $holds]} {
    puts "hold_buffers: no hold buffers in $::env(NETLIST)"
    exit 1
}
set hold_names {}
foreach cell $holds {
    dict set hold_names [get_full_name $cell] 1
}

# The netlist is flat, so only a pin's name holds a slash.
proc is_port {object} {
    return [expr {[string first / [get_full_name $object]] < 0}]
}
proc is_hold {pin} {
    if {[is_port $pin]} { return 0 }
    return [dict exists $::hold_names [get_full_name [get_cells -of_objects $pin]]]
}
proc input_port {cell} {
    return [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
}
proc output_port {cell} {
    return [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
}

# Pins and ports of a net
proc net_pins {net} {
    return [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]]
}

# ============================================================================
# Chains
# ============================================================================

# Each hold buffer leads, through any hold buffers behind it, to the loads
# that it was put in for. The first buffer of a chain is the one whose
# input is not driven by another hold buffer.
proc chain_loads {cell} {
    set loads {}
    set pending [list $cell]
    while {[llength $pending]} {
        set next {}
        foreach buffer $pending {
            set output [output_port $buffer]
            foreach pin [net_pins [get_nets -of_objects $output]] {
                if {[get_full_name $pin] eq [get_full_name $output]} { continue }
                if {[is_hold $pin]} {
                    lappend next [get_cells -of_objects $pin]
                } else {
                    lappend loads $pin
                }
            }
        }
        set pending $next
    }
    return $loads
}

# Each buffer, its cell, whether it starts a chain, its chain's loads and
# the timing ends behind it
if {!$remove} {
    set chains [open $::env(REPORT).chains w]
    foreach cell $holds {
        set input  [input_port $cell]
        set first 1
        foreach pin [net_pins [get_nets -of_objects $input]] {
            if {[is_port $pin] || [get_property $pin direction] ne "output"} { continue }
            if {[is_hold $pin]} { set first 0 }
        }
        set loads [chain_loads $cell]
        set reached [get_fanout -from [output_port $cell] -endpoints_only -flat]
        puts $chains [join [list [get_full_name $cell] [get_full_name [get_lib_cells -of_objects $cell]] $first \
            [join [lmap pin $loads { get_full_name $pin }] " "] [join [lmap pin $reached { get_full_name $pin }] " "]] \t]
    }
    close $chains
}

# ============================================================================
# Hold buffers taken out
# ============================================================================

# Each buffer's two nets become one: the output net's pins move to the
# input net, or the input net's to the output net where that one is a port.
# The parasitics are read afterwards, so a moved pin is not on the
# extracted wires of its new net and sees no wire delay.
if {$remove} {
    set taken 0
    foreach cell $holds {
        set input   [input_port $cell]
        set output  [output_port $cell]
        set in_net  [get_nets -of_objects $input]
        set out_net [get_nets -of_objects $output]
        set keep $in_net
        set move $out_net
        if {[llength [get_ports -quiet -of_objects $out_net]]} {
            set keep $out_net
            set move $in_net
        }
        set moved {}
        foreach pin [get_pins -quiet -of_objects $move] {
            if {[get_full_name $pin] in [list [get_full_name $input] [get_full_name $output]]} { continue }
            lappend moved [get_full_name $pin]
        }
        if {[llength [get_ports -quiet -of_objects $move]]} {
            puts "hold_buffers: [get_full_name $cell] joins two port nets"
            exit 1
        }
        foreach pin $moved {
            disconnect_pin [get_full_name $move] $pin
            connect_pin [get_full_name $keep] $pin
        }
        delete_instance [get_full_name $cell]
        incr taken
    }
    puts "hold_buffers: $taken hold buffers taken out"
    if {[llength [get_cells -quiet hold*]]} {
        puts "hold_buffers: [llength [get_cells -quiet hold*]] cells named hold remain"
    }
}

# ============================================================================
# Parasitics and constraints
# ============================================================================

read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# ============================================================================
# Ends behind the hold buffers
# ============================================================================

# The timing ends in the fanout of every chain's loads, taken from the run
# with the buffers, so that both runs report the same pins.
if {$remove} {
    set ends {}
    set channel [open $::env(ENDS)]
    foreach line [split [read $channel] \n] {
        set name [lindex [split $line \t] 0]
        if {$name in {"" end}} { continue }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} {
            puts "hold_buffers: end $name not found"
            exit 1
        }
        lappend ends $pin
    }
    close $channel
} else {
    set loads {}
    foreach cell $holds {
        foreach pin [chain_loads $cell] {
            dict set loads [get_full_name $pin] $pin
        }
    }
    set found {}
    foreach pin [dict values $loads] {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            dict set found [get_full_name $end] $end
        }
    }
    set ends [dict values $found]
}

# ============================================================================
# Padded port inputs
# ============================================================================

# The flow's hold repair counts the minimum delay of the clk_core data and
# chain inputs PORT_HOLD_EXTRA ps early, as its own stages do.
if {[info exists ::env(PORT_HOLD_EXTRA)]} {
    set padded [get_ports {west_valid* west_data* west_req_ready west_cancel_ack east_ready}]
    for {set chain 0} {$chain < 38} {incr chain} {
        lappend padded [get_ports "scan_in\[$chain\]"]
    }
    set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$::env(PORT_HOLD_EXTRA)}] $padded
}

# ============================================================================
# Slack at each end
# ============================================================================

proc ps {seconds} { return [format %.2f [expr {$seconds * 1e12}]] }

proc kind_of {pin} {
    if {[is_port $pin]} { return port }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[string match u_tile_* $name]} { return tile }
    if {[string match u_sram_* $name]} { return sram }
    return register
}

# Launch clock latency: the clock pin's early arrival, or for an input port
# the arrival of its reference register, which the input delay starts from.
# A pin's arrival may time the design again, which frees the path ends, so
# it is read after them.
proc launch_latency {start port_arrival} {
    if {[is_port $start]} {
        return $port_arrival
    }
    set cell [get_cells -of_objects $start]
    foreach name {CLK clk_core clk} {
        set clock_pin [get_pins -quiet [get_full_name $cell]/$name]
        if {$clock_pin ne ""} {
            return [get_property $clock_pin arrival_min_rise]
        }
    }
    return -
}

set report [open $::env(REPORT) w]
puts $report [join {end end_kind start start_kind slack_ps launch_latency_ps capture_latency_ps check_ps \
    hold_buffers hold_delay_ps} \t]
set unconstrained 0
set failing 0
foreach pin $ends {
    set path_ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
        incr unconstrained
        continue
    }
    set end    [lindex $path_ends 0]
    set start  [get_property $end startpoint]
    set points [get_property $end points]

    # Hold buffers on the path and the time from the first one's input to
    # the last one's output
    set count 0
    set first ""
    set last  ""
    set previous ""
    foreach point $points {
        set point_pin [get_property $point pin]
        if {![is_port $point_pin] && [is_hold $point_pin] && [get_property $point_pin direction] eq "output"} {
            incr count
            if {$first eq ""} { set first [get_property $previous arrival] }
            set last [get_property $point arrival]
        }
        set previous $point
    }
    set hold_delay [expr {$count ? $last - $first : 0.0}]

    set slack   [$end slack]
    set capture [ps [$end target_clk_delay]]
    set check   [ps [$end margin]]
    set start_name [get_full_name $start]
    set start_kind [kind_of $start]
    set latency [launch_latency $start [get_property [lindex $points 0] arrival]]
    if {$slack < 0} { incr failing }
    puts $report [join [list [get_full_name $pin] [kind_of $pin] $start_name $start_kind [ps $slack] $latency \
        $capture $check $count [format %.2f $hold_delay]] \t]
}
close $report

puts "hold_buffers: [llength $holds] hold buffers, [llength $ends] ends, $unconstrained without a hold check, $failing failing"
puts "hold_buffers: worst hold slack [ps [sta::worst_slack_cmd min]] ps, total [ps [sta::total_negative_slack_cmd min]] ps"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# An end behind a hold buffer without a hold check is left out of the
# report, so the run fails on it.
exit [expr {$unconstrained ? 1 : 0}]
