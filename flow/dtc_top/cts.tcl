# ============================================================================
# cts.tcl: clock spine, trees, SRAM clocks and repair
# ============================================================================

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/query.tcl
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
load_rows

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# well before the registers that talk to them. Their clock pins leave the
# net while the tree is built and join the register tree afterwards.
# Where synthesis put a clock gate ahead of a macro, the gate's clock pin
# leaves the net instead, and the gate keeps driving the macro.
set srams [blocks_named u_sram_*]
foreach sram $srams {
    set pin [$sram findITerm clk]
    if {![catch {driver_of [$pin getNet]} driver] && [regexp {^ICG} [[$driver getMaster] getName]]} {
        set pin [$driver findITerm CLK]
        set sram_gate([$sram getName]) $driver
    }
    set sram_clock([$sram getName]) [$pin getNet]
    $pin disconnect
}

# ============================================================================
# Clock cells by hand
# ============================================================================

set spine_master [$db findMaster $::env(SPINE_BUFFER)]
set pad_master   [$db findMaster $::env(PAD_BUFFER)]

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A fixed buffer at the free site nearest to (x, y), fed from a net. Repair
# would size or remove it, so it is kept as placed.
proc clock_buffer {master name x y input} {
    set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
    place_near $buffer $x $y
    [$buffer findITerm A] connect $input
    set output [clock_net ${name}_out]
    [$buffer findITerm Y] connect $output
    $buffer setDoNotTouch 1
    return $buffer
}

# Buffers evenly spaced on the way from a port pin towards a point, each no
# further than the step from the next. The last one stands a step short of
# the point, where the caller puts the next cell. Returns the net that
# reaches the point.
proc clock_trunk {name port x y} {
    set net  [$port getNet]
    set box  [[lindex [$port getBPins] 0] getBBox]
    set x0   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y0   [expr {([$box yMin] + [$box yMax]) / 2}]
    set span [expr {abs($x - $x0) + abs($y - $y0)}]
    set hops [expr {max(1, int(ceil(double($span) / [um $::env(TRUNK_STEP)])))}]
    for {set hop 0} {$hop < $hops} {incr hop} {
        set share  [expr {double($hop) / $hops}]
        set buffer [clock_buffer $::spine_master ${name}_$hop \
            [expr {round($x0 + $share * ($x - $x0))}] [expr {round($y0 + $share * ($y - $y0))}] $net]
        set net [[$buffer findITerm Y] getNet]
        lappend ::spine_nets $net
    }
    return $net
}

# A binary spine along one x. Each node stands midway between the first
# and last tap below it. A node with SPINE_FANOUT taps or fewer below it
# drives them straight, which saves a level of about 60 ps against a node
# for each pair. Returns the tap buffers in the order of the heights given.
proc clock_spine {name x heights input} {
    set middle [expr {([lindex $heights 0] + [lindex $heights end]) / 2}]
    set node   [clock_buffer $::spine_master $name $x $middle $input]
    set output [[$node findITerm Y] getNet]
    lappend ::spine_nets $output
    if {[llength $heights] <= $::env(SPINE_FANOUT)} {
        set taps {}
        foreach height $heights {
            set tap [clock_buffer $::spine_master ${name}_tap[llength $taps] $x $height $output]
            lappend ::spine_nets [[$tap findITerm Y] getNet]
            lappend taps $tap
        }
        return $taps
    }
    set half [expr {[llength $heights] / 2}]
    return [concat \
        [clock_spine ${name}0 $x [lrange $heights 0 [expr {$half - 1}]] $output] \
        [clock_spine ${name}1 $x [lrange $heights $half end] $output]]
}

# Mean place of the cells of some pins, in database units.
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

# Register clock pins and clock gates below a net, taken off it.
proc take_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] && ![regexp {^ICG} [$master getName]]} {
            error "[plain [[$iterm getInst] getName]] on [$net getName] is no register or clock gate"
        }
        lappend sinks $iterm
    }
    foreach iterm $sinks { $iterm disconnect }
    return $sinks
}

# ============================================================================
# clk_core spine
# ============================================================================

# The trunk runs from the north pin down the clamp channel, midway between
# the tile column and the west SRAM column, to a root level with the middle
# of the tile column. The root feeds one node in the middle of each half of
# the column, and each node a tap level with the clock gate of each of its
# four tiles.
set tiles    [blocks_named u_tile_*]
set spine_x  [expr {([[[lindex $tiles 0] getBBox] xMax] + [[[lindex $srams 0] getBBox] xMin]) / 2}]
set gates    {}
set heights  {}
foreach tile $tiles {
    set gate [driver_of [[$tile findITerm clk_core] getNet]]
    $gate setDoNotTouch 0
    lappend gates $gate
    lappend heights [lindex [$gate getLocation] 1]
}
set order   [lsort -integer -indices $heights]
set heights [lsort -integer $heights]

set core_port  [$block findBTerm clk_core]
set core_sinks [take_sinks [$core_port getNet]]
set spine_nets {}
set root_y     [expr {([lindex $heights 0] + [lindex $heights end]) / 2}]
set trunk      [clock_trunk clock_core_trunk $core_port $spine_x $root_y]
set taps       [clock_spine clock_core_spine $spine_x $heights $trunk]

# ============================================================================
# Tiles and register bands
# ============================================================================

# Each tap drives its tile's clock gate straight, and a band root at the
# middle of the top registers nearest to that tap. The builder makes a tree
# below each band root only. The band roots are later delayed until the
# top registers meet the tiles' registers, which sit behind the tile's own
# insertion delay.
foreach index $order tap $taps {
    set tap_of([[lindex $gates $index] getName]) $tap
}
set bands [lrepeat [llength $taps] {}]
foreach iterm $core_sinks {
    set inst [$iterm getInst]
    if {[info exists tap_of([$inst getName])]} {
        $iterm connect [[$tap_of([$inst getName]) findITerm Y] getNet]
        continue
    }
    set y    [lindex [$inst getLocation] 1]
    set best 0
    for {set index 1} {$index < [llength $heights]} {incr index} {
        if {abs([lindex $heights $index] - $y) < abs([lindex $heights $best] - $y)} { set best $index }
    }
    lset bands $best [concat [lindex $bands $best] [list $iterm]]
}

# The tile clock gates are kept as the floorplan left them, and are free
# only while their clock pins move to the taps.
foreach gate $gates { $gate setDoNotTouch 1 }

set band_roots {}
set tree_nets  {}
set index 0
foreach tap $taps sinks $bands {
    lassign [centre $sinks] x y
    set root [clock_buffer $spine_master clock_core_band_$index $x $y [[$tap findITerm Y] getNet]]
    set net  [[$root findITerm Y] getNet]
    foreach iterm $sinks { $iterm connect $net }
    lappend band_roots $root
    lappend tree_nets  $net
    puts [format "band %d: %d registers, root at %.1f %.1f um, tap at %.1f um" $index [llength $sinks] \
        [microns $x] [microns $y] [microns [lindex $heights $index]]]
    incr index
}

# ============================================================================
# clk_fab
# ============================================================================

# The fabric registers sit together beside the SRAM stack. A trunk brings
# the clock from the north pin to their middle, and the builder does the rest.
set fab_port  [$block findBTerm clk_fab]
set fab_sinks [take_sinks [$fab_port getNet]]
lassign [centre $fab_sinks] fab_x fab_y
set fab_root  [clock_buffer $spine_master clock_fab_root $fab_x $fab_y \
    [clock_trunk clock_fab_trunk $fab_port $fab_x $fab_y]]
set fab_net   [[$fab_root findITerm Y] getNet]
foreach iterm $fab_sinks { $iterm connect $fab_net }
puts [format "clk_fab: %d registers, root at %.1f %.1f um" [llength $fab_sinks] [microns $fab_x] [microns $fab_y]]

# ============================================================================
# Wires of the spine
# ============================================================================

# Trunks and spine run on M6 and M7, whose wire has about 12 ohm/um against
# 19 on M5.
foreach net $spine_nets {
    set_net_routing -layers $::env(SPINE_LAYERS) [$net getName]
    $net setDoNotTouch 1
}

# ============================================================================
# Trees below the band roots
# ============================================================================

# The platform prices clock wires at 51 ohm/um, and M5 has 19, so the trees
# are built for M5. No skew is spent on purpose: with it, the builder
# clocked port registers of the egress 30 ps ahead of the mean arrival that
# their port budgets count from. clk_fab is built in a call of its own with
# a tighter bound, since its registers shift into each other with no logic
# between.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set tree_options [list \
    -buf_list $::env(CTS_BUFFERS) \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -max_slew $::env(CTS_MAX_SLEW) \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
clock_tree_synthesis {*}$tree_options \
    -clk_nets [lmap net $tree_nets { $net getName }] \
    -max_skew $::env(CTS_MAX_SKEW)
clock_tree_synthesis {*}$tree_options \
    -clk_nets [$fab_net getName] \
    -max_skew $::env(FAB_MAX_SKEW)

# ============================================================================
# SRAM clocks on the register tree
# ============================================================================

# Nets of the tree below a net, through buffers and inverters, that reach
# a register clock pin. Clock gates end the search.
proc leaf_nets {net} {
    set leaves {}
    set nets [list $net]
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
set halo_x [um $::env(MACRO_HALO_X)]
foreach sram $srams {
    set pin  [$sram findITerm clk]
    set x [pin_x $pin]
    set y [pin_y $pin]
    set leaf {}
    set best_distance {}
    foreach net [leaf_nets $sram_clock([$sram getName])] {
        set driver [driver_of $net]
        set location [$driver getLocation]
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
            set leaf $driver
            set best_distance $distance
        }
    }
    if {[info exists sram_gate([$sram getName])]} {
        set gate $sram_gate([$sram getName])
        [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
        puts [format "%s clock through its gate %s from %s, whose leaf buffer stands %.1f um from the pin" \
            [plain [$sram getName]] [plain [$gate getName]] [[[$leaf findITerm A] getNet] getName] [microns $best_distance]]
        continue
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
# Band delays
# ============================================================================

# Arrivals at SS are compared without derates, on the extraction rules: a
# tile's registers by its clock pin and the insertion delay of its slow
# model, a band by the mean of its registers. Each band root gets delay
# buffers ahead of it until its mean comes within half a buffer of the
# latest tile's registers plus TILE_CLOCK_LEAD. The constraints, derates
# included, are read again for repair.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_timing_derate -early 1.0
set_timing_derate -late  1.0
estimate_parasitics -placement

proc pin_arrival {inst pin side} {
    return [get_property [get_pins "[$inst getName]/$pin"] arrival_${side}_rise]
}

proc band_arrival {root side} {
    set sum   0.0
    set count 0
    foreach net [leaf_nets [[$root findITerm Y] getNet]] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential]} { continue }
            set sum [expr {$sum + [pin_arrival $inst [[$iterm getMTerm] getName] $side]}]
            incr count
        }
    }
    return [expr {$sum / $count}]
}

set tile_lib  [string map {@CORNER@ SS} [lindex $::env(MACRO_LIBS) 0]]
set insertion [insertion_delay $tile_lib clk_core]
set latest 0.0
foreach tile $tiles {
    set latest [expr {max($latest, [pin_arrival $tile clk_core max] + $insertion)}]
}
set target [expr {$latest + $::env(TILE_CLOCK_LEAD)}]

set index 0
set pad_delay {}
foreach root $band_roots {
    set pads    0
    set arrival [band_arrival $root max]
    while {$target - $arrival > ($pad_delay eq {} ? 0 : $pad_delay / 2) && $pads < $::env(PAD_MAX)} {
        set input [[$root findITerm A] getNet]
        set held  [$input isDoNotTouch]
        $input setDoNotTouch 0
        $root setDoNotTouch 0
        [$root findITerm A] disconnect
        set location [$root getLocation]
        set pad [clock_buffer $pad_master clock_core_band_${index}_delay_$pads \
            [lindex $location 0] [lindex $location 1] $input]
        [$root findITerm A] connect [[$pad findITerm Y] getNet]
        $root setDoNotTouch 1
        $input setDoNotTouch $held
        incr pads
        estimate_parasitics -placement
        set before  $arrival
        set arrival [band_arrival $root max]
        if {$pad_delay eq {}} { set pad_delay [expr {$arrival - $before}] }
    }
    puts [format "band %d: %d delay buffers, mean arrival %.1f ps against %.1f, %.1f at FF" \
        $index $pads $arrival $target [band_arrival $root min]]
    incr index
}
foreach tile $tiles {
    puts [format "%s: clock pin %.1f ps, registers %.1f ps" [plain [$tile getName]] \
        [pin_arrival $tile clk_core max] [expr {[pin_arrival $tile clk_core max] + $insertion}]]
}

# ============================================================================
# Later clocks of named registers
# ============================================================================

# With LATE_REGISTERS, the clock pins of the matching registers on each leaf
# net move behind one LATE_BUFFER of their own, which clocks them later than
# the rest of the tree. It serves port registers that capture well ahead of
# the mean arrival that their budgets count from.
if {[info exists ::env(LATE_REGISTERS)] && $::env(LATE_REGISTERS) ne ""} {
    set leaves {}
    foreach pattern $::env(LATE_REGISTERS) {
        foreach inst [cells_named $pattern] {
            if {![[$inst getMaster] isSequential]} { continue }
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [$inst getName]
        }
    }
    set before 0.0
    set after  0.0
    set count  0
    foreach {net names} $leaves {
        foreach name $names {
            set before [expr {$before + [pin_arrival [$block findInst $name] CLK max]}]
        }
    }
    set index 0
    foreach {net names} $leaves {
        set pins   [lmap name $names { get_pins "$name/CLK" }]
        set buffer [insert_buffer -buffer_cell $::env(LATE_BUFFER) -load_pins $pins \
            -buffer_name clock_late_$index -net_name clock_late_${index}_out]
        set late [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet]
        $late setSigType CLOCK
        incr index
    }
    estimate_parasitics -placement
    foreach {net names} $leaves {
        foreach name $names {
            set after [expr {$after + [pin_arrival [$block findInst $name] CLK max]}]
            incr count
        }
    }
    puts [format "late clocks: %d registers on %d leaf nets behind %s, mean arrival %.1f to %.1f ps" \
        $count $index $::env(LATE_BUFFER) [expr {$before / $count}] [expr {$after / $count}]]
}

# ============================================================================
# Repair behind the tree
# ============================================================================

# Estimates and constraints for repair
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
