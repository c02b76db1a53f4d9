# ============================================================================
# level_figures.tcl: utilization, Vt mix, outline and port clocks
# ============================================================================

foreach name {LEVEL CORNER PLATFORM_DIR VT_LIST MACRO_LEFS DEF LIBERTY SPEF SDC
              SLVT_LIMIT_PCT CHANNEL_MAX_UM WEST_GAP_MAX_UM RESULTS REPORT} {
    if {![info exists ::env($name)]} {
        puts "level_figures: setting $name is missing"
        exit 2
    }
}

set level  $::env(LEVEL)
set corner $::env(CORNER)
set failures {}
proc miss {text} {
    lappend ::failures $text
}
proc plain {name} { return [string map {\\ {}} $name] }

# ============================================================================
# Layout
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

# The router may write the layout again while this runs.
proc digest {path} { return [lindex [exec sha256sum $path] 0] }
set layout_files [list $::env(DEF) $::env(SPEF)]
set before [lmap path $layout_files { digest $path }]

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc area {box} { return [expr {[um [$box dx]] * [um [$box dy]]}] }

# ============================================================================
# Utilization and Vt mix
# ============================================================================

# Fillers and decaps take no part. Taps do, as at sign-off.
set cell_area  0.0
set macro_area 0.0
set cells      0
array set by_flavour {R 0 L 0 SL 0}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        lappend macros $inst
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} { continue }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {^TAPCELL} $name]} { continue }
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        incr by_flavour($flavour)
    } else {
        miss "$name has no flavour of the kit"
    }
}
set tiles [lmap inst $macros { if {[[$inst getMaster] getName] ne "dtc_tile"} continue; set inst }]
set core_area [area [$block getCoreArea]]
set utilization      [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set slvt_share       [expr {$cells ? 100.0 * $by_flavour(SL) / $cells : 0.0}]
if {$slvt_share > $::env(SLVT_LIMIT_PCT)} {
    miss [format "SLVT holds %.1f%% of the %s's instances" $slvt_share $level]
}

# The whole design, eight tiles and the top, from the tile's own results
set combined ""
if {$level eq "dtc_top"} {
    set channel [open $::env(TILE_RESULTS)]
    set tile_results [read $channel]
    close $channel
    if {![dict exists $tile_results cells] || ![dict exists $tile_results slvt_cells]} {
        puts "level_figures: $::env(TILE_RESULTS) holds no cell counts"
        exit 1
    }
    set all_cells [expr {$cells + [llength $tiles] * [dict get $tile_results cells]}]
    set all_slvt  [expr {$by_flavour(SL) + [llength $tiles] * [dict get $tile_results slvt_cells]}]
    set combined  [expr {100.0 * $all_slvt / $all_cells}]
    if {$combined > $::env(SLVT_LIMIT_PCT)} {
        miss [format "SLVT holds %.1f%% of all instances" $combined]
    }
}

# ============================================================================
# Outline against the tile column
# ============================================================================

set outline {}
if {$level eq "dtc_top"} {
    set die    [$block getDieArea]
    set tiles  [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $tiles]
    if {[llength $tiles] != 8} { miss "[llength $tiles] tiles" }
    set tile_height [um [[[lindex $tiles 0] getMaster] getHeight]]
    set west_gap    [um [expr {[[[lindex $tiles 0] getBBox] xMin] - [$die xMin]}]]
    set north       [um [expr {[$die yMax] - [[[lindex $tiles 0] getBBox] yMax]}]]
    set south       [um [expr {[[[lindex $tiles end] getBBox] yMin] - [$die yMin]}]]
    set channels    {}
    foreach upper [lrange $tiles 0 end-1] lower [lrange $tiles 1 end] {
        lappend channels [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        if {[[$upper getBBox] xMin] != [[$lower getBBox] xMin]} {
            miss "[plain [$lower getName]] stands out of the column"
        }
    }
    foreach width $channels {
        if {$width > $::env(CHANNEL_MAX_UM) + 1e-6 || $width < 0} {
            miss [format "a channel of %.3f um between tiles" $width]
        }
    }
    if {$west_gap > $::env(WEST_GAP_MAX_UM) + 1e-6} {
        miss [format "the tile column stands %.3f um from the west edge" $west_gap]
    }
    if {$north < 0 || $south < 0} { miss "the tile column leaves the die" }
    set height [um [$die dy]]
    set sum    [expr {[llength $tiles] * $tile_height + [tcl::mathop::+ {*}$channels] + $north + $south}]
    if {abs($sum - $height) > 1e-3} {
        miss [format "tiles, channels and margins add up to %.3f um against a die of %.3f um" $sum $height]
    }
    lappend outline [format "  %-34s %.3f x %.3f um" "die" [um [$die dx]] $height]
    lappend outline [format "  %-34s %d x %.3f um" "tiles" [llength $tiles] $tile_height]
    lappend outline [format "  %-34s %s um" "channels" [join [lmap width $channels { format %.3f $width }] " "]]
    lappend outline [format "  %-34s %.3f and %.3f um" "north and south margins" $north $south]
    lappend outline [format "  %-34s %.3f um (at most %s)" "west edge to the tile column" $west_gap $::env(WEST_GAP_MAX_UM)]
}

# ============================================================================
# Clocks at the port registers
# ============================================================================

read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)

# Data ports, without clocks, resets, scan and test
set quiet_ports {clk_core clk_fab rst_n rst_core_n rst_fab_n scan_en test_mode scan_in* scan_out* pmic_sw_ack}
proc data_port {port} {
    foreach pattern $::quiet_ports {
        if {[string match $pattern [get_full_name $port]]} { return 0 }
    }
    return 1
}
set inputs  [lmap port [all_inputs] { if {![data_port $port]} continue; set port }]
set outputs [lmap port [all_outputs] { if {![data_port $port]} continue; set port }]

# The clock pins of the registers that the data ports reach or come from,
# and the macro pins among them
set registers {}
set macro_pins {}
proc take {pins} {
    foreach pin $pins {
        set inst [get_cells -of_objects $pin]
        set clock [get_pins -quiet [get_full_name $inst]/CLK]
        if {[get_property $inst is_macro]} {
            lappend ::macro_pins $pin
        } elseif {[llength $clock] == 1} {
            lappend ::registers [get_full_name $clock]
        }
    }
}
take [get_fanout -from $inputs -endpoints_only -flat]
take [get_fanin -to $outputs -startpoints_only -flat]
set registers [lsort -unique $registers]
if {![llength $registers]} { miss "no register is found on a port path" }

# Clock arrival midway between early and late, as the port budgets count it,
# for each clock apart
set domains {}
foreach clock [all_clocks] {
    set clock_name [get_full_name $clock]
    set members {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
        set name [get_full_name $pin]
        if {$name in $registers} { lappend members $name }
    }
    set latencies {}
    foreach name $members {
        set pin   [get_pins $name]
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            miss "$name has no arrival of $clock_name"
            continue
        }
        lappend latencies [expr {($late + $early) / 2.0}]
    }
    if {![llength $latencies]} { continue }
    set latencies [lsort -real $latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set domains $clock_name [list [llength $latencies] $mean [lindex $latencies 0] [lindex $latencies end]]
}
set counted [tcl::mathop::+ 0 {*}[lmap {clock figures} $domains { lindex $figures 0 }]]
if {$counted != [llength $registers]} {
    miss "[expr {[llength $registers] - $counted}] port registers have no clock"
}

foreach path $layout_files digest $before {
    if {[digest $path] ne $digest} { miss "$path changed during the run" }
}

# Each tile's clock pin, where the top's tree ends
set tile_clock {}
if {$level eq "dtc_top"} {
    foreach pin [get_pins -quiet u_tile_*/clk_core] {
        lappend tile_clock [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    set tile_clock [lsort -real $tile_clock]
}

# ============================================================================
# Report
# ============================================================================

set results [dict create cells $cells slvt_cells $by_flavour(SL)]
if {[dict exists $domains clk_core]} {
    dict set results clk_core_mean_ps [lindex [dict get $domains clk_core] 1]
}
set channel [open $::env(RESULTS) w]
puts $channel $results
close $channel

set report [open $::env(REPORT) w]
puts $report "Level figures of $level, [file tail $::env(DEF)], clocks at $corner"
puts $report [format "  %-34s %.2f%% (%.2f%% of the area left by macros)" "utilization, taps in, fill out" $utilization $free_utilization]
puts $report [format "  %-34s %d (%d RVT, %d LVT, %d SLVT)" "instances, fill and taps out" $cells \
    $by_flavour(R) $by_flavour(L) $by_flavour(SL)]
puts $report [format "  %-34s %.1f%% (at most %s%%)" "SLVT share" $slvt_share $::env(SLVT_LIMIT_PCT)]
if {$combined ne ""} {
    puts $report [format "  %-34s %.1f%%" "SLVT share, eight tiles and top" $combined]
}
foreach line $outline {
    puts $report $line
}
puts $report [format "  %-34s %d registers, %d macro pins" "port paths" [llength $registers] [llength $macro_pins]]
dict for {clock figures} $domains {
    lassign $figures count mean first last
    puts $report [format "  %-34s %d registers, %.1f ps mean, %.1f to %.1f ps, spread %.1f ps" \
        "insertion delay, $clock" $count $mean $first $last [expr {$last - $first}]]
}
if {[llength $tile_clock]} {
    puts $report [format "  %-34s %.1f to %.1f ps" "arrival at the tiles' clock pins" [lindex $tile_clock 0] [lindex $tile_clock end]]
    if {[dict exists $tile_results clk_core_mean_ps]} {
        set inside [dict get $tile_results clk_core_mean_ps]
        puts $report [format "  %-34s %.1f to %.1f ps (pin arrival and the tile's own %.1f ps)" \
            "tile port registers, by sum" [expr {[lindex $tile_clock 0] + $inside}] [expr {[lindex $tile_clock end] + $inside}] $inside]
    }
}
foreach failure $failures {
    puts $report "FAIL: $failure"
}
puts $report [expr {[llength $failures] ? "LEVEL FAIL" : "LEVEL PASS"}]
close $report

exit [expr {[llength $failures] ? 1 : 0}]
