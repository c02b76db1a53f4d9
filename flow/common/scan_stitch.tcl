# ============================================================================
# scan_stitch.tcl: scan chains stitched by location
# ============================================================================

set input_db $::env(BUILD_DIR)/3_1_place_rough.odb
source $::env(FLOW_COMMON)/load.tcl

set block [ord::get_db_block]

# ============================================================================
# Clock domains
# ============================================================================

# The clock port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
    global root_of
    if {[info exists root_of($net)]} {
        return $root_of($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set from [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set from [[$inst findITerm A] getNet]
        } else {
            set from NULL
        }
        if {$from ne "NULL"} {
            set root [clock_root $from]
        }
    }
    set root_of($net) $root
    return $root
}

# The one flop whose D a net reaches, through at most one buffer or inverter
proc only_data_load {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load   [lindex $loads 0]
    set inst   [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master] && [[$load getMTerm] getName] eq "D"} {
        return $inst
    }
    if {[regexp {^(BUF|INV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && ![llength [$next getBTerms]]} {
            set next_loads {}
            foreach iterm [$next getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend next_loads $iterm
                }
            }
            if {[llength $next_loads] == 1} {
                set load [lindex $next_loads 0]
                set inst [$load getInst]
                if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
                    return $inst
                }
            }
        }
    }
    return ""
}

# ============================================================================
# Flops by group
# ============================================================================

set groups {}
foreach group $::env(SCAN_GROUPS) {
    lassign [split $group :] clock count first
    dict set groups $clock [list $count $first]
}

set members {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $groups $clock]} {
        error "scan_stitch: [$inst getName] is clocked by '$clock', which has no chains"
    }
    dict lappend members $clock $inst
}

# ============================================================================
# Chains
# ============================================================================

# A flop whose output feeds only the next flop's D, as in a synchronizer, is
# followed by that flop in its chain, so that no chain ends on it and its
# output gains no second load in another place.
set report [open $::env(BUILD_DIR)/reports/scan_chains.txt w]
set max_length $::env(SCAN_MAX_LENGTH)
dict for {clock flops} $members {
    lassign [dict get $groups $clock] count first

    array unset next
    array unset follows
    foreach inst $flops {
        set clock_of($inst) $clock
    }
    foreach inst $flops {
        set load [only_data_load [[$inst findITerm QN] getNet]]
        if {$load ne "" && [info exists clock_of($load)] && $clock_of($load) eq $clock
            && ![info exists follows($load)] && $load ne $inst} {
            set next($inst) $load
            set follows($load) $inst
        }
    }

    # Segments in glue order, each placed where its first flop stands
    set heads {}
    foreach inst $flops {
        if {![info exists follows($inst)]} {
            lappend heads $inst
        }
    }
    set segments {}
    array unset taken
    foreach inst [concat $heads $flops] {
        if {[info exists taken($inst)]} {
            continue
        }
        set segment {}
        while {$inst ne "" && ![info exists taken($inst)]} {
            lappend segment $inst
            set taken($inst) 1
            set inst [expr {[info exists next($inst)] ? $next($inst) : ""}]
        }
        lassign [[lindex $segment 0] getLocation] x y
        lappend segments [list $x $y $segment]
    }

    # Strips of equal length from west to east, one a chain. Each runs south
    # down the strip's west half and back north up its east half, so that
    # both its ends lie at the north edge.
    set segments [lsort -integer -index 0 $segments]
    set total    [llength $flops]
    set strips   {}
    set strip    {}
    set length   0
    set done     0
    foreach segment $segments {
        lappend strip $segment
        incr length [llength [lindex $segment 2]]
        if {$length >= ($total - $done) / ($count - [llength $strips]) && [llength $strips] < $count - 1} {
            lappend strips $strip
            incr done $length
            set strip  {}
            set length 0
        }
    }
    lappend strips $strip

    set chain 0
    foreach strip $strips {
        set half  [expr {[llength $strip] / 2}]
        set down  [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set up    [lsort -integer -index 1 [lrange $strip $half end]]
        # No chain ends on a synchronizer's first stage (stage_1 of the
        # synchronizer wrappers), whose output would then also drive the
        # chain's port: a segment that ends on another flop goes last.
        set segments_in_order [concat $down $up]
        set end [expr {[llength $segments_in_order] - 1}]
        set last $end
        while {$last >= 0 && [string match {*.stage_1*} [[lindex [lindex $segments_in_order $last] 2 end] getName]]} {
            incr last -1
        }
        if {$last < 0} {
            error "scan_stitch: every segment of chain $chain of $clock ends on a synchronizer's first stage"
        }
        if {$last != $end} {
            set moved [lindex $segments_in_order $last]
            set segments_in_order [concat [lreplace $segments_in_order $last $last] [list $moved]]
        }
        set order {}
        foreach segment $segments_in_order {
            lappend order {*}[lindex $segment 2]
        }
        if {[llength $order] > $max_length} {
            error "scan_stitch: chain $chain of $clock holds [llength $order] flops, over $max_length"
        }

        set port [expr {$first + $chain}]
        set scan_in  [$block findBTerm "scan_in\[$port\]"]
        set scan_out [$block findBTerm "scan_out\[$port\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "scan_stitch: ports of chain $port are missing"
        }

        # Input, flop to flop, output
        set from [$scan_in getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $from
            set from [[$inst findITerm QN] getNet]
            if {$from eq "NULL"} {
                set from [odb::dbNet_create $block "[$inst getName]_scan_q"]
                [$inst findITerm QN] connect $from
            }
        }

        # The RTL ties the output low until now
        set tie [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $from
        if {$tie ne "NULL" && ![llength [$tie getBTerms]]} {
            set loads 0
            foreach iterm [$tie getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {!$loads} {
                foreach iterm [$tie getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tie
            }
        }

        puts $report [format "chain %-3d clock %-10s length %d" $port $clock [llength $order]]
        puts "scan_stitch: chain $port of $clock holds [llength $order] flops"
        incr chain
    }
}
close $report

write_db $::env(BUILD_DIR)/3_2_scan_stitch.odb
