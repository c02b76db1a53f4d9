# ============================================================================
# floorplan.tcl: die, tile column, SRAM columns, pins and clamps
# ============================================================================

set input_netlist $::env(BUILD_DIR)/1_synth.v
source $::env(FLOW_COMMON)/load.tcl
source [file dirname [info script]]/query.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ============================================================================
# Tiles and SRAMs
# ============================================================================

set tiles [blocks_named u_tile_*]
set srams [blocks_named u_sram_*]
if {[llength $tiles] != 8 || [llength $srams] != 6} {
    error "expected 8 tiles and 6 SRAMs, found [llength $tiles] and [llength $srams]"
}

set tile_master [[lindex $tiles 0] getMaster]
set sram_master [[lindex $srams 0] getMaster]
set tile_w [$tile_master getWidth]
set tile_h [$tile_master getHeight]
set sram_w [$sram_master getWidth]
set sram_h [$sram_master getHeight]

# ============================================================================
# Placement grid
# ============================================================================

# Tiles and SRAMs go on a grid of whole rows and whole M4 tracks, so that
# their pins land on the top's tracks. Columns keep whole sites and M5 tracks.
foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $::env(SITE)]
    if {$found ne "NULL"} { set site $found }
}
set row_h  [$site getHeight]
set site_w [$site getWidth]
set grid_y [lcm $row_h [[$tech findLayer M4] getPitch]]
set grid_x [lcm $site_w [[$tech findLayer M5] getPitch]]

set halo_x [um $::env(MACRO_HALO_X)]
set halo_y [um $::env(MACRO_HALO_Y)]

# ============================================================================
# Die
# ============================================================================

# The channel between tiles is the largest multiple of the grid within the
# limit. Tile 7 sits on the south edge and tile 0 keeps one channel above it
# for its north pins.
set tile_pitch [expr {(($tile_h + [um $::env(TILE_CHANNEL_MAX)]) / $grid_y) * $grid_y}]
set channel    [expr {$tile_pitch - $tile_h}]
set die_h      [expr {[llength $tiles] * $tile_pitch}]

# West to east: west channel, tile column, clamp channel, west SRAM column,
# compare channel, east SRAM column, egress strip. Each channel holds rows
# of its given width between the macros' keep-outs. The west channel takes
# the buffers of the west ports and the top's branch of west_valid, which
# could not leave a tile pin at the die edge.
set tile_x     [snap_up [expr {[um $::env(WEST_ROWS)] + $halo_x}] $grid_x]
set clamp_x    [expr {$tile_x + $tile_w + $halo_x}]
set sram_w_x   [snap_up [expr {$clamp_x + [um $::env(CLAMP_ROWS)] + $halo_x}] $grid_x]
set compare_x  [expr {$sram_w_x + $sram_w + $halo_x}]
set sram_e_x   [snap_up [expr {$compare_x + [um $::env(COMPARE_ROWS)] + $halo_x}] $grid_x]
set egress_x   [expr {$sram_e_x + $sram_w + $halo_x}]
set die_w      [snap_up [expr {$egress_x + [um $::env(EGRESS_ROWS)]}] $grid_x]

initialize_floorplan \
    -die_area  [list 0 0 [expr {$die_w / double($dbu)}] [expr {$die_h / double($dbu)}]] \
    -core_area [list 0 0 [expr {$die_w / double($dbu)}] [expr {$die_h / double($dbu)}]] \
    -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# A second set of M6 tracks, half a pitch off the first, lets a via land
# inside each tile's short M5 pins on the north edge. With the platform's
# tracks alone, the via overhangs those pins into the tile's obstruction on
# every other pair of tiles.
set m6       [$tech findLayer M6]
set m6_grid  [$block findTrackGrid $m6]
set m6_pitch [lindex [$m6_grid getGridPatternY 0] 2]
make_tracks M6 \
    -x_offset [microns [lindex [$m6_grid getGridPatternX 0] 0]] -x_pitch [microns [lindex [$m6_grid getGridPatternX 0] 2]] \
    -y_offset [microns [expr {[track_offset $m6 y] + $m6_pitch / 2}]] -y_pitch [microns $m6_pitch]

puts [format "die %.3f x %.3f um, tile pitch %.3f um, channel %.3f um" \
    [expr {$die_w / double($dbu)}] [expr {$die_h / double($dbu)}] \
    [expr {$tile_pitch / double($dbu)}] [expr {$channel / double($dbu)}]]

# ============================================================================
# Tile column
# ============================================================================

# u_tile_0 is the north tile, and the column stands behind the west channel.
set count [llength $tiles]
foreach tile $tiles {
    set lane [index_of $tile]
    $tile setOrient R0
    $tile setLocation $tile_x [expr {($count - 1 - $lane) * $tile_pitch}]
    $tile setPlacementStatus FIRM
}

# ============================================================================
# SRAM columns
# ============================================================================

# Three SRAMs a column, centred on the die. The west column is mirrored so
# that both columns face their pins to the compare channel between them.
set sram_pitch [snap_up [expr {$sram_h + [um $::env(SRAM_GAP)]}] $grid_y]
set stack_h    [expr {2 * $sram_pitch + $sram_h}]
set stack_y    [snap_up [expr {($die_h - $stack_h) / 2}] $grid_y]
set per_column [expr {[llength $srams] / 2}]
foreach sram $srams {
    set index  [index_of $sram]
    set column [expr {$index / $per_column}]
    set level  [expr {$per_column - 1 - $index % $per_column}]
    $sram setOrient [expr {$column == 0 ? "MY" : "R0"}]
    $sram setLocation [expr {$column == 0 ? $sram_w_x : $sram_e_x}] \
        [expr {$stack_y + $level * $sram_pitch}]
    $sram setPlacementStatus FIRM
}

# ============================================================================
# Rows, keep-outs and taps
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

tapcell \
    -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO_X) \
    -halo_width_y $::env(MACRO_HALO_Y)

# Placement halos keep the placer clear of the SRAM pins and tile edges.
foreach macro [concat $tiles $srams] {
    $macro setHalo $halo_x $halo_y $halo_x $halo_y 0
}

# ============================================================================
# Pins
# ============================================================================

set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]

# West bus: each bit faces the tile pin that it feeds, at the same height.
set lane_bits [bus_width $tile_master west_data]
foreach port [ports_like west_data*] {
    set bit  [bit_of [$port getName]]
    set tile [lindex $tiles [expr {$bit / $lane_bits}]]
    place_port_at_pin $port $tile "west_data\[[expr {$bit % $lane_bits}]\]" west
}
foreach port [ports_like west_valid*] {
    set tile [lindex $tiles [bit_of [$port getName]]]
    place_port_at_pin $port $tile west_valid west
}

# East lanes: each bit is level with the tile pin that it comes from.
set lane_bits [bus_width $tile_master east_data]
foreach port [ports_like east_data*] {
    set bit  [bit_of [$port getName]]
    set tile [lindex $tiles [expr {$bit / $lane_bits}]]
    place_port_at_pin $port $tile "east_data\[[expr {$bit % $lane_bits}]\]" east
}
foreach port [ports_like east_valid*] {
    set tile [lindex $tiles [bit_of [$port getName]]]
    place_port_at_pin $port $tile east_valid east
}

# Window headers and the stall input sit in the middle channel of the east edge.
set middle [expr {[llength $tiles] / 2}]
set band_lo [expr {[[[lindex $tiles $middle] getBBox] yMax] + $halo_y}]
set band_hi [expr {[[[lindex $tiles [expr {$middle - 1}]] getBBox] yMin] - $halo_y}]
spread_ports [concat [ports_like east_hdr*] [ports_like east_ready]] east $m4 $band_lo $band_hi

# Fetch requests and cancel use the west edge of the north channel.
set band_lo [expr {[[[lindex $tiles 0] getBBox] yMax] + $halo_y}]
spread_ports [concat [ports_like west_req*] [ports_like west_ready] [ports_like west_cancel*]] \
    west $m4 $band_lo [expr {$die_h - $halo_y}]

# North edge: tile chains above the tile column, then test controls, clocks,
# resets, PMIC, AHB-Lite and the top chains.
set chains [bus_width $tile_master scan_in]
set tile_scan {}
set top_scan {}
foreach port [concat [ports_like scan_in*] [ports_like scan_out*]] {
    if {[bit_of [$port getName]] < $chains * [llength $tiles]} {
        lappend tile_scan $port
    } else {
        lappend top_scan $port
    }
}
spread_ports [lsort -command by_bit $tile_scan] north $m5 [expr {$tile_x + $halo_x}] [expr {$tile_x + $tile_w - $halo_x}]
spread_ports [concat \
    [ports_like scan_en] [ports_like test_mode] \
    [ports_like clk_core] [ports_like rst_core_n] [ports_like pmic_*] \
    [ports_like clk_fab] [ports_like rst_fab_n] [ports_like ahb_*] [ports_like irq] \
    [lsort -command by_bit $top_scan]] \
    north $m5 [expr {$tile_x + $tile_w + $halo_x}] [expr {$die_w - $halo_x}]

foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$port getName] has no place"
    }
}

# ============================================================================
# Clamps and tile clock gates
# ============================================================================

# Each clamp stands in the clamp channel level with the tile pin that it
# isolates, and each tile clock gate next to its tile's clock pin. Both are
# fixed. The clock gates are also kept as they are, and the clamps stay free
# to be sized, so that their long outputs can be buffered.
# Successive clamps step across a few columns, so that their pins do not
# crowd one line of sites.
load_rows
set clamps [cells_named *g_clamp*u_clamp*]
foreach clamp $clamps {
    regexp {g_clamp\[(\d+)\]} [plain [$clamp getName]] -> bit
    set column [expr {$bit % $::env(CLAMP_COLUMNS)}]
    place_near $clamp [expr {$clamp_x + $column * [um $::env(CLAMP_STEP)]}] [pin_y [tile_pin_of $clamp]]
}
set gates [cells_named g_lane*u_icg*]
foreach gate $gates {
    set pin [tile_pin_of $gate]
    place_near $gate [pin_x $pin] [expr {[[[$pin getInst] getBBox] yMax] + $halo_y}]
    $gate setDoNotTouch 1
}
puts "fixed [llength $clamps] clamps and [llength $gates] tile clock gates"

# A clock gate that drives an SRAM's clock pin stands beside the pin, just
# outside the halo on the channel side, so that the gated net stays short.
set sram_gates 0
foreach sram $srams {
    set pin    [$sram findITerm clk]
    if {[catch {driver_of [$pin getNet]} driver] || ![regexp {^ICG} [[$driver getMaster] getName]]} { continue }
    set box   [$sram getBBox]
    set x     [pin_x $pin]
    set width [[$driver getMaster] getWidth]
    set side  [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    place_near $driver [expr {$side > 0 ? [$box xMax] + $halo_x : [$box xMin] - $halo_x - $width}] [pin_y $pin]
    incr sram_gates
}
if {$sram_gates} {
    puts "fixed $sram_gates SRAM clock gates at their macros' clock pins"
}

# ============================================================================
# Isolation enable tree
# ============================================================================

# The gate behind iso_en feeds a trunk buffer at the middle of each tile,
# chained north and south from the middle of the column, and each trunk
# buffer a few leaf buffers among its tile's clamps. The tree is fixed and
# kept, because timing-driven placement drops and rebuilds inner buffers,
# and a repair left to itself strings the 1,848 loads into one long chain.
set db       [ord::get_db]
set enable   [clamp_enable_net]
set gate     [clamp_gate]
set parity   [expr {[lindex [enable_source [[enable_pin [lindex $clamps 0]] getNet]] 1] % 2}]
set trunk    [$db findMaster $::env(ISO_TRUNK_CELL)]
set leaf     [$db findMaster $::env(ISO_LEAF_CELL)]
set leaves   $::env(ISO_LEAVES)
set tree_x   [expr {$clamp_x + [um 3]}]
set tree     {}
set old_nets {}

foreach clamp $clamps {
    regexp {g_lane\[(\d+)\]} [plain [$clamp getName]] -> lane
    dict lappend by_lane $lane $clamp
}

# Trunk buffers from the middle outwards, each fed by its neighbour nearer
# the middle.
set order {}
for {set step 0} {$step < $middle} {incr step} {
    lappend order [expr {$middle - 1 - $step}] [expr {$middle + $step}]
}
foreach lane $order {
    set tile [lindex $tiles $lane]
    set box  [$tile getBBox]
    if {$lane == $middle - 1 || $lane == $middle} {
        set feed $enable
    } else {
        set feed $trunk_net([expr {$lane < $middle ? $lane + 1 : $lane - 1}])
    }
    set buffer [odb::dbInst_create $block $trunk iso_trunk_$lane]
    set trunk_net($lane) [odb::dbNet_create $block iso_trunk_${lane}_out]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $trunk_net($lane)
    place_near $buffer $tree_x [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend tree $buffer

    # Leaves over equal runs of the tile's clamps, from south to north
    set members [lsort -command by_height [dict get $by_lane $lane]]
    set share   [expr {([llength $members] + $leaves - 1) / $leaves}]
    for {set group 0} {$group < $leaves} {incr group} {
        set run [lrange $members [expr {$group * $share}] [expr {($group + 1) * $share - 1}]]
        if {![llength $run]} { continue }
        set name   iso_leaf_${lane}_$group
        set buffer [odb::dbInst_create $block $leaf $name]
        set net    [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm A] connect $trunk_net($lane)
        [$buffer findITerm Y] connect $net
        foreach clamp $run {
            set iterm [enable_pin $clamp]
            lassign [enable_source [$iterm getNet]] nets inverted source
            if {$source ne $gate || $inverted % 2 != $parity} {
                error "[plain [$clamp getName]] takes another enable than the other clamps"
            }
            lappend old_nets [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
        }
        set middle_clamp [lindex $run [expr {[llength $run] / 2}]]
        place_near $buffer [expr {$clamp_x + [um 1.5]}] [[$middle_clamp getBBox] yMin]
        lappend tree $buffer $net
    }
    lappend tree $trunk_net($lane)
}
foreach object $tree {
    $object setDoNotTouch 1
}

# Synthesis had split the enable over inverters of its own, which now drive
# nothing and go.
set removed 0
set nets [lsort -unique $old_nets]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        if {$net eq $enable || [driver_of $net] eq $gate || [llength [$net getBTerms]]} { continue }
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} { continue }
        set driver [driver_of $net]
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
    }
    set nets [lsort -unique $next]
}
puts "isolation tree: [llength $tiles] trunk and [expr {[llength $tiles] * $leaves}] leaf buffers, $removed cells of the old enable removed"

# ============================================================================
# Regions
# ============================================================================

# The iso_en register and the gate behind it at the middle of the tile
# column, so that the farthest clamp is half a column away. A region fences
# every other cell out of its box, and repair buffers join none, so the rest
# is left to the connections: the compare unit and the coalescer follow the
# SRAM pins into the channel between the columns, the egress follows the east
# output registers, which the placement stage fixes at their ports, and the
# AHB-Lite registers follow the north pins. Scan insertion remakes every
# flop, so the placement stage gives the region its cells.
set middle_y [expr {([[[lindex $tiles [expr {$middle - 1}]] getBBox] yMin] + \
                     [[[lindex $tiles $middle] getBBox] yMax]) / 2}]
make_region iso_en $clamp_x [expr {$middle_y - [um 2]}] [expr {$clamp_x + [um 6]}] [expr {$middle_y + [um 2]}]

# ============================================================================
# Results
# ============================================================================

write_db $::env(OUTPUT_DB)
