# ============================================================================
# floorplan.tcl: tile outline, rows, tracks, pins and taps
# ============================================================================

set input_netlist $::env(BUILD_DIR)/1_synth.v
set input_sdc     $::env(SDC_FILE)
source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/scan_map.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Outline
# ============================================================================

# Each flop counts as the scan twin that it becomes, so that the starting
# utilization holds for the netlist that is placed.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set site        [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT_RATIO)

# Whole sites across and whole rows up, the width rounded down and the
# height rounded to the nearer row, so that the core stays within a row of
# the planned area
set core_area [expr {$cell_area / $utilization}]
set sites     [expr {int(sqrt($core_area / $aspect) / $site_width)}]
set width     [expr {$sites * $site_width}]
set rows      [expr {int(round($core_area / $width / $row_height))}]
set height    [expr {$rows * $row_height}]

# A grade that keeps another grade's outline names it in um (DIE_WIDTH,
# DIE_HEIGHT), whole sites and rows, in place of the size from its cells.
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
    set sites  [expr {int(round($::env(DIE_WIDTH) / $site_width))}]
    set width  [expr {$sites * $site_width}]
    set rows   [expr {int(round($::env(DIE_HEIGHT) / $row_height))}]
    set height [expr {$rows * $row_height}]
    if {abs($width - $::env(DIE_WIDTH)) > 1e-6 || abs($height - $::env(DIE_HEIGHT)) > 1e-6} {
        error "floorplan: DIE_WIDTH and DIE_HEIGHT are not whole sites and rows"
    }
    puts [format "floorplan: outline %.3f x %.3f um, set; %.1f%% of it in cells" \
        $width $height [expr {100.0 * $cell_area / ($width * $height)}]]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ============================================================================
# Pins
# ============================================================================

# West lane pins face the west bus, and each layer's band on the east edge
# lies level with its band on the west edge, so that a layer's pixels, its
# CRC and its signature run straight across. North pins carry the clock,
# reset and test ports, each chain's pair above its quarter of the tile.
proc bits {port width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$port\[$bit\]"
    }
    return $names
}

set lane_bits 192
set half      [expr {$lane_bits / 2}]
set west_pins [concat \
    [lrange [bits west_data $lane_bits] 0 [expr {$half - 1}]] \
    west_valid \
    [lrange [bits west_data $lane_bits] $half end]]
set east_pins [concat \
    [lrange [bits sig_data $lane_bits] 0 [expr {$half - 1}]] \
    ctl_run ctl_hash sig_valid [bits sig_col 3] east_valid [bits east_data 30] \
    [lrange [bits sig_data $lane_bits] $half end]]

# West and east pins are spread evenly from south to north on M4
foreach {edge pins x} [list west $west_pins 0 east $east_pins $width] {
    set count [llength $pins]
    set index 0
    foreach pin $pins {
        set y [expr {$height * ($index + 0.5) / $count}]
        place_pin -pin_name $pin -layer $::env(PIN_LAYER_HORIZONTAL) -location [list $x $y] -force_to_die_boundary
        incr index
    }
}

# North pins at fractions of the width, on M5 tracks clear of the M5 straps
set chains [expr {int($::env(SCAN_CHAINS))}]
set north_pins [list rst_n 0.46 scan_en 0.48 clk_core 0.50 test_mode 0.52]
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend north_pins "scan_in\[$chain\]"  [expr {($chain + 0.25) / $chains}]
    lappend north_pins "scan_out\[$chain\]" [expr {($chain + 0.75) / $chains}]
}

set strap_pitch  $::env(PDN_STRAP_PITCH)
set strap_offset $::env(PDN_STRAP_OFFSET)
set strap_width  $::env(PDN_STRAP_WIDTH)
set strap_space  $::env(PDN_STRAP_SPACING)
set track_pitch  0.048
set track_offset 0.012
set clearance    0.15
foreach {pin fraction} $north_pins {
    set x [expr {$track_offset + round(($fraction * $width - $track_offset) / $track_pitch) * $track_pitch}]
    while {1} {
        set phase [expr {fmod($x - $strap_offset, $strap_pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $strap_pitch}]
        }
        set on_power  [expr {$phase < $strap_width + $clearance || $phase > $strap_pitch - $clearance}]
        set on_ground [expr {$phase > $strap_width + $strap_space - $clearance && $phase < 2 * $strap_width + $strap_space + $clearance}]
        if {!$on_power && !$on_ground} {
            break
        }
        set x [expr {$x + $track_pitch}]
    }
    place_pin -pin_name $pin -layer $::env(PIN_LAYER_VERTICAL) -location [list $x $height] -force_to_die_boundary
}

# Every port has its edge
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no edge"
    }
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) \
    -endcap_master  $::env(TAP_CELL)

# ============================================================================
# Results
# ============================================================================

set report [open $::env(BUILD_DIR)/reports/floorplan.txt w]
puts $report [format "%-24s %.3f" cell_area_um2 $cell_area]
puts $report [format "%-24s %.3f" core_width_um $width]
puts $report [format "%-24s %.3f" core_height_um $height]
puts $report [format "%-24s %.2f" utilization_pct [expr {100.0 * $cell_area / ($width * $height)}]]
puts $report [format "%-24s %.3f" aspect_ratio [expr {$height / $width}]]
close $report

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
