# ============================================================================
# scan_shift.tcl: scan chains traced through a level's netlist
# ============================================================================

foreach name {PLATFORM_DIR VT_LIST LEVEL NETLIST MACRO_LEFS CHAIN_REPORT CHAIN_TABLE CHAIN_INCLUDE CHAIN_ORDER} {
    if {![info exists ::env($name)]} {
        puts "scan_shift: setting $name is missing"
        exit 2
    }
}
proc plain {name} { return [string map {\\ {}} $name] }

# ============================================================================
# Netlist
# ============================================================================

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VT_LIST) {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

set block [ord::get_db_block]

# Chains of the tile, traced in its own netlist, for the top's tile chains
array set tile_length {}
array set tile_inversions {}
if {$::env(LEVEL) eq "dtc_top"} {
    set channel [open $::env(TILE_TABLE)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) length (\d+) inversions (\d+)} $line -> chain length inversions]} {
            set tile_length($chain) $length
            set tile_inversions($chain) $inversions
        }
    }
    close $channel
    if {[array size tile_length] != 4} {
        puts "scan_shift: $::env(TILE_TABLE) holds [array size tile_length] tile chains, not 4"
        exit 1
    }
}

# ============================================================================
# Tracing
# ============================================================================

# What a net reaches through buffers, inverters and the A pins of clamps: a
# scan flop's SI pin, a tile's chain input or a chain output port, each with
# the inversions on the way. Other loads are functional and are left.
proc chain_loads {start} {
    set found   {}
    set pending [list [list $start 0]]
    array set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        if {[info exists seen([$net getName])]} { continue }
        set seen([$net getName]) 1
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT" && [string match {scan_out*} [$port getName]]} {
                lappend found [list port [$port getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            set output ""
            if {[regexp {^SDF} $master] && $pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {$master eq "dtc_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                lappend found [list tile [list $inst $chain] $inversions]
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                set output [list [[$inst findITerm Y] getNet] $inversions]
            } elseif {[regexp {^(INV|CKINV)} $master] && $pin eq "A"} {
                set output [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
            } elseif {[string match {*g_clamp*u_clamp*} [$inst getName]] && $pin eq "A"} {
                set output [list [[$inst findITerm Y] getNet] $inversions]
            }
            if {$output ne "" && [lindex $output 0] ne "NULL"} {
                lappend pending $output
            }
        }
    }
    return $found
}

proc trace_chain {chain} {
    global block tile_length tile_inversions
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "chain $chain has no connected input port"
    }
    set net        [$port getNet]
    set flops      0
    set length     0
    set inversions 0
    set tiles      {}
    set order      {}
    array set visited {}
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            error "chain $chain reaches [llength $loads] chain loads after $length flops, from net [$net getName]"
        }
        lassign [lindex $loads 0] kind object steps
        incr inversions $steps
        switch $kind {
            port {
                if {$object ne "scan_out\[$chain\]"} {
                    error "chain $chain ends at $object"
                }
                return [list $length $inversions $flops $tiles $order]
            }
            flop {
                if {[info exists visited($object)]} {
                    error "chain $chain runs in a loop at [plain [$object getName]]"
                }
                set visited($object) 1
                if {![regexp {^SDFH} [[$object getMaster] getName]]} {
                    error "chain $chain holds [[$object getMaster] getName] [plain [$object getName]], which is no rising-edge scan flop"
                }
                incr flops
                incr length
                incr inversions
                lappend order [plain [$object getName]]
                set net [[$object findITerm QN] getNet]
            }
            tile {
                lassign $object inst tile_chain
                lappend tiles "[plain [$inst getName]].$tile_chain"
                lappend order "[plain [$inst getName]]/scan_in\[$tile_chain\]"
                incr length $tile_length($tile_chain)
                incr inversions $tile_inversions($tile_chain)
                set net [[$inst findITerm "scan_out\[$tile_chain\]"] getNet]
            }
        }
        if {$net eq "NULL"} {
            error "chain $chain stops after $length flops at an unconnected output"
        }
    }
}

# ============================================================================
# Chains
# ============================================================================

set chain_count [llength [lsearch -all -glob [lmap port [$block getBTerms] { $port getName }] {scan_in*}]]

# The flow's own record of the lengths it stitched
array set stitched {}
set channel [open $::env(CHAIN_REPORT)]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) +clock (\S+) +length (\d+)} $line -> chain clock length]} {
        set stitched($chain) $length
    }
}
close $channel

# Order of the chains in the stitched netlist, when it is given. A chain
# that keeps its length but takes its flops in another order still flushes,
# so only this comparison finds it.
array set reference {}
if {[info exists ::env(ORDER_REFERENCE)]} {
    set channel [open $::env(ORDER_REFERENCE)]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) +(.*)$} $line -> chain elements]} {
            set reference($chain) $elements
        }
    }
    close $channel
    if {![array size reference]} {
        puts "scan_shift: $::env(ORDER_REFERENCE) holds no chain"
        exit 1
    }
}

set failures {}
set order_file [open $::env(CHAIN_ORDER) w]
set table    [open $::env(CHAIN_TABLE) w]
set lengths  {}
set counts   {}
set inverts  {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[catch {trace_chain $chain} result]} {
        lappend failures $result
        lappend lengths 0
        lappend counts 0
        lappend inverts 0
        continue
    }
    lassign $result length inversions flops tiles order
    puts $order_file "chain $chain $order"
    puts $table [format "chain %d length %d inversions %d flops_here %d tiles %s" \
        $chain $length $inversions $flops [expr {[llength $tiles] ? [join $tiles ,] : "-"}]]
    lappend lengths $length
    lappend counts $inversions
    lappend inverts [expr {$inversions % 2}]

    if {[info exists stitched($chain)] && $stitched($chain) != $length} {
        lappend failures "chain $chain holds $length flops, and the flow stitched $stitched($chain)"
    }
    if {[llength $tiles] && $flops} {
        lappend failures "chain $chain holds $flops flops of the top besides its tile chain"
    }
    if {[array size reference]} {
        if {![info exists reference($chain)]} {
            lappend failures "chain $chain is not in the stitched netlist"
        } elseif {$reference($chain) ne $order} {
            set stitched_order $reference($chain)
            set position 0
            while {[lindex $order $position] eq [lindex $stitched_order $position]} { incr position }
            lappend failures "chain $chain leaves the stitched order at position $position:\
                [lindex $order $position] where the stitched netlist has [lindex $stitched_order $position]"
        }
    }
}
close $table
close $order_file

# Testbench include: lengths, polarities and the isolation register
set include [open $::env(CHAIN_INCLUDE) w]
puts $include "localparam int CHAINS = $chain_count;"
puts $include "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $include "localparam int CHAIN_INVERSIONS \[CHAINS\] = '{[join $counts {, }]};"
puts $include "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
if {$::env(LEVEL) eq "dtc_top"} {
    set iso [lsearch -all -inline -glob [lmap inst [$block getInsts] { plain [$inst getName] }] {u_power_seq.iso_en*}]
    if {[llength $iso] != 1} {
        lappend failures "[llength $iso] isolation registers in the netlist"
    } else {
        puts $include "`define ISO_REGISTER_QN dut.\\[lindex $iso 0] .QN"
    }
}
close $include

foreach failure $failures {
    puts "scan_shift: $failure"
}
puts "scan_shift: $chain_count chains traced in [file tail $::env(NETLIST)]"
exit [expr {[llength $failures] ? 1 : 0}]
