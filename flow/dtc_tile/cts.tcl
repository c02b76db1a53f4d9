# ============================================================================
# cts.tcl: tile clock root, gate trees and their balance
# ============================================================================

set input_db  $::env(BUILD_DIR)/3_3_place.odb
set input_sdc $::env(SDC_FILE)
source $::env(FLOW_COMMON)/load.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire is 51 ohm/um. The tree is routed high, so it is
# estimated on M5 (19 ohm/um), or the builder sizes for a slower wire.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ============================================================================
# Clock cells by hand
# ============================================================================

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A buffer at (x, y), fed from a net and legalized with the tree. Repair
# would size or remove it, so it is kept as built.
proc clock_buffer {master name x y input} {
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [clock_net ${name}_out]
    [$buffer findITerm Y] connect $output
    $buffer setDoNotTouch 1
    return $buffer
}

proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set location [[$iterm getInst] getLocation]
        incr x [lindex $location 0]
        incr y [lindex $location 1]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# ============================================================================
# Root
# ============================================================================

# The builder put the clock gates at the leaves of a tree of their own,
# three buffers deep, and every register behind them one gate and a leaf
# buffer deeper. The gates stand together, so one root buffer at the pin
# drives every gate straight, and the gates take the strongest size. The few
# registers without a gate hang on a buffer in a gate's place, so that they
# sit as deep as the rest.
set port     [$block findBTerm clk_core]
set port_net [$port getNet]
set gate_pins {}
set free_pins {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^ICG} [$master getName]]} {
        lappend gate_pins $iterm
    } elseif {[$master isSequential]} {
        lappend free_pins $iterm
    } else {
        error "[[$iterm getInst] getName] on clk_core is no register or clock gate"
    }
}
foreach iterm [concat $gate_pins $free_pins] { $iterm disconnect }

set pin_box  [[lindex [$port getBPins] 0] getBBox]
set root     [clock_buffer $::env(CTS_ROOT_BUFFER) clock_root [$pin_box xMin] [$pin_box yMin] $port_net]
set root_net [[$root findITerm Y] getNet]
foreach iterm $gate_pins {
    [$iterm getInst] swapMaster [$db findMaster $::env(CTS_GATE_CELL)]
    $iterm connect $root_net
}

lassign [centre $free_pins] x y
set free_gate [clock_buffer $::env(CTS_FREE_BUFFER) clock_free $x $y $root_net]
set free_net  [[$free_gate findITerm Y] getNet]
foreach iterm $free_pins { $iterm connect $free_net }

# Each group is headed by a gate or the free buffer, and the builder makes
# a tree on the net behind each head.
set heads [concat [lmap iterm $gate_pins { $iterm getInst }] [list $free_gate]]
set group_nets {}
foreach head $heads {
    set output [expr {[$head findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
    lappend group_nets [[$head findITerm $output] getNet]
}
puts "clock root: [llength $gate_pins] gates and [llength $free_pins] registers without a gate"

# ============================================================================
# Trees
# ============================================================================

# Skew is bounded, since the builder spends it on timing otherwise, and port
# registers must stay near the mean arrival that the port budgets count from.
# Sink slew is aimed at the slow corner, which leaves the typical corner
# under its limit.
clock_tree_synthesis \
    -clk_nets  [lmap net $group_nets { $net getName }] \
    -root_buf  $::env(CTS_ROOT_BUFFER) \
    -buf_list  $::env(CTS_BUFFERS) \
    -max_skew  $::env(CTS_MAX_SKEW) \
    -max_slew  $::env(CTS_MAX_SLEW)
set_propagated_clock [all_clocks]

# The builder heads each tree with a buffer of its own, a level that the
# gate can drive itself. That buffer is taken out, and its loads moved to
# the gate.
foreach net $group_nets {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1} { continue }
    set head [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$head getMaster] getName]]} { continue }
    set below [[$head findITerm Y] getNet]
    set moved [lmap iterm [$below getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbInst_destroy $head
    odb::dbNet_destroy $below
}

# ============================================================================
# Balance of the groups
# ============================================================================

# The builder balances no group against another. Each group's registers are
# averaged, and each group but the latest gets delay buffers ahead of its
# head until its mean comes within half a buffer of the latest.
proc group_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
                } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return $sinks
}

proc group_arrival {net} {
    set sum 0.0
    set sinks [group_sinks $net]
    foreach pin $sinks {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $sinks]}]
}

estimate_parasitics -placement
set latest 0.0
foreach net $group_nets {
    set latest [expr {max($latest, [group_arrival $net])}]
}

set pad_delay {}
foreach head $heads net $group_nets {
    set pads    0
    set arrival [group_arrival $net]
    set pin     [expr {[$head findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    while {$latest - $arrival > ($pad_delay eq {} ? 0 : $pad_delay / 2) && $pads < $::env(CTS_PAD_MAX)} {
        set held [$head isDoNotTouch]
        $head setDoNotTouch 0
        set input [[$head findITerm $pin] getNet]
        [$head findITerm $pin] disconnect
        set location [$head getLocation]
        set pad [clock_buffer $::env(CTS_PAD_BUFFER) clock_delay_[$head getId]_$pads \
            [lindex $location 0] [lindex $location 1] $input]
        [$head findITerm $pin] connect [[$pad findITerm Y] getNet]
        $head setDoNotTouch $held
        incr pads
        estimate_parasitics -placement
        set before  $arrival
        set arrival [group_arrival $net]
        if {$pad_delay eq {}} { set pad_delay [expr {$arrival - $before}] }
    }
    puts [format "%-40s %4d registers, %d delay buffers, mean arrival %.1f ps of %.1f" \
        [$head getName] [llength [group_sinks $net]] $pads $arrival $latest]
}

detailed_placement
check_placement -verbose
global_connect

# ============================================================================
# Results
# ============================================================================

set ::clock_tree_built 1
set stage 4_1_cts
source $::env(FLOW_COMMON)/report.tcl

report_clock_skew    -digits 1 >> $::env(BUILD_DIR)/reports/4_1_cts.txt
report_clock_latency -digits 1 >> $::env(BUILD_DIR)/reports/4_1_cts.txt

write_db $::env(BUILD_DIR)/4_1_cts.odb
