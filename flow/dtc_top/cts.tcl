# ============================================================================
# cts.tcl: clock trees, SRAM clocks, setup and hold repair
# ============================================================================

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/query.tcl
read_constraints

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well before the registers that talk to them. Their clock pins leave the
# net while the tree is built and join the register tree afterwards.
set srams [blocks_named u_sram_*]
foreach sram $srams {
    set pin [$sram findITerm clk]
    set sram_clock([$sram getName]) [$pin getNet]
    $pin disconnect
}

# ============================================================================
# Trees
# ============================================================================

# The platform prices clock wires at 51 ohm/um, and M5 has 19, so the tree
# is built for M5. The tiles' clock pins come early by the insertion delay
# that their models give, so that tile and top registers line up. Skew is
# bounded, and some of it is spent on purpose where a path gains, mostly on
# the tile outputs that cross the die to the skid buffer.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
clock_tree_synthesis \
    -buf_list    $::env(CTS_BUFFERS) \
    -root_buf    $::env(CTS_ROOT_BUFFER) \
    -max_skew    $::env(CTS_MAX_SKEW) \
    -useful_skew $::env(CTS_USEFUL_SKEW) \
    -max_slew    $::env(CTS_MAX_SLEW) \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# ============================================================================
# SRAM clocks on the register tree
# ============================================================================

# Nets of the tree below a port, through buffers and inverters, that reach
# a register clock pin.
proc leaf_nets {port} {
    set leaves {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                set master [[$iterm getInst] getMaster]
                if {[regexp {^ICG} [$master getName]]} { continue }
                if {[$master isSequential]} {
                    lappend leaves $net
                } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets [lsort -unique $next]
    }
    return [lsort -unique $leaves]
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# above the leaf buffer nearest the pin, so that it sees the registers'
# latency without loading their leaf. The buffer stands outside the halo,
# on the channel side.
load_rows
set halo_x [um $::env(MACRO_HALO_X)]
foreach sram $srams {
    set pin  [$sram findITerm clk]
    set port [[lindex [$sram_clock([$sram getName]) getBTerms] 0] getName]
    set x [pin_x $pin]
    set y [pin_y $pin]
    set leaf {}
    set best_distance {}
    foreach net [leaf_nets $port] {
        set driver [driver_of $net]
        set location [$driver getLocation]
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set leaf $driver
            set best_distance $distance
        }
    }
    set name   sram_clock_[index_of $sram]
    set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
    set net    [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$sram getBBox]
    set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set width [[$buffer getMaster] getWidth]
    place_near $buffer [expr {$side > 0 ? [$box xMax] + $halo_x : [$box xMin] - $halo_x - $width}] $y
    puts [format "%s clock from %s, whose leaf buffer stands %.1f um from the pin" \
        [plain [$sram getName]] [[[$leaf findITerm A] getNet] getName] [microns $best_distance]]
}

# ============================================================================
# Repair behind the tree
# ============================================================================

# Estimates go back to the extraction rules, layer by layer, for repair.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# The top is mostly empty rows, so area is cheap against period, and
# repair goes on to close every end that it can reach.
set_opt_config -area_per_period $::env(AREA_PER_PERIOD) -close_reachable 1

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement -verbose

# ============================================================================
# Enables of test and isolation
# ============================================================================

# scan_en reaches every flop and is left free in the flow, so that repair
# gives it a tree, and iso_en has the tree built with the floorplan. Each is
# followed from its source through buffers and inverters, and its loads,
# buffers and largest fanout are reported.
proc buffer_tree {net} {
    set buffers 0
    set loads   0
    set widest  0
    set nets    [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set fanout 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} { continue }
                incr fanout
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    incr buffers
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    incr loads
                }
            }
            set widest [expr {max($widest, $fanout)}]
        }
        set nets $next
    }
    return [list $loads $buffers $widest]
}
foreach {name net} [list scan_en [[$block findBTerm scan_en] getNet] iso_en [clamp_enable_net]] {
    lassign [buffer_tree $net] loads buffers widest
    puts "$name tree: $loads loads, $buffers buffers, largest fanout $widest"
}

global_connect

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -placement
report_stage 4_1_cts "propagated clocks, placement estimates"

set output [file rootname $::env(OUTPUT_DB)]
write_db  $output.odb
write_def $output.def
