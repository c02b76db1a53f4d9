# ============================================================================
# check_clamps.tcl: tile outputs reach the top through clamps only
# ============================================================================

foreach name {PLATFORM_DIR VT_LIST MACRO_LEFS NETLIST CLAMP_COUNT REPORT} {
    if {![info exists ::env($name)]} {
        puts "check_clamps: setting $name is missing"
        exit 2
    }
}

set failures {}
proc miss {text} {
    lappend ::failures $text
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
link_design dtc_top

set block [ord::get_db_block]

set tiles  {}
set clamps {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[[$inst getMaster] getName] eq "dtc_tile"} {
        lappend tiles $inst
    } elseif {[regexp {^g_lane\[(\d+)\]\.g_clamp\[(\d+)\]\.u_clamp\.u_cell$} $name]} {
        lappend clamps $inst
        if {![regexp {^AND2x\d+_ASAP7_75t_} [[$inst getMaster] getName]]} {
            miss "clamp $name is a [[$inst getMaster] getName]"
        }
    }
}

# ============================================================================
# Tile outputs
# ============================================================================

# Each output net carries the tile pin and one clamp's A pin, and nothing
# else: no port, no buffer and no second load.
set outputs  0
set clean    0
set examples {}
array set fed {}
foreach tile $tiles {
    set tile_name [plain [$tile getName]]
    foreach iterm [$tile getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set pin "$tile_name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend examples "$pin drives no net"
            continue
        }
        set loads {}
        foreach other [$net getITerms] {
            if {$other ne $iterm} {
                lappend loads "[plain [[$other getInst] getName]]/[[$other getMTerm] getName]"
            }
        }
        foreach port [$net getBTerms] {
            lappend loads "port [$port getName]"
        }
        set load [lindex $loads 0]
        if {[llength $loads] == 1 && [regexp {^(g_lane\[\d+\]\.g_clamp\[\d+\]\.u_clamp\.u_cell)/A$} $load -> clamp]} {
            incr clean
            set fed($clamp) $pin
        } else {
            lappend examples "$pin drives [join $loads {, }]"
        }
    }
}

set misses [expr {$outputs - $clean}]
if {[llength $tiles] != 8} { miss "[llength $tiles] tile instances, not 8" }
if {$outputs != $::env(CLAMP_COUNT)} { miss "$outputs tile outputs, not $::env(CLAMP_COUNT)" }
if {[llength $clamps] != $::env(CLAMP_COUNT)} { miss "[llength $clamps] clamps, not $::env(CLAMP_COUNT)" }
if {$misses} { miss "$misses tile outputs reach other cells than their clamp alone" }

# A clamp whose A pin no tile output feeds alone
set unfed 0
foreach clamp $clamps {
    if {![info exists fed([plain [$clamp getName]])]} { incr unfed }
}
if {$unfed} { miss "$unfed clamps take their A input from something other than a tile output alone" }

# ============================================================================
# Clamp enables
# ============================================================================

# Every B pin goes back through buffers alone to one net, whose driver is
# the gate behind the isolation register of the power sequencer.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set roots      {}
set unbuffered 0
foreach clamp $clamps {
    set net [[$clamp findITerm B] getNet]
    while 1 {
        if {$net eq "NULL"} { break }
        set driver [driver_of $net]
        if {$driver eq ""} { break }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} { break }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || [driver_of $net] eq ""} {
        incr unbuffered
        continue
    }
    dict incr roots [$net getName]
}
if {$unbuffered} { miss "$unbuffered clamp enables have no driver" }
if {[dict size $roots] != 1} {
    miss "the clamp enables come from [dict size $roots] nets: [dict keys $roots]"
}

# The cone of the root gate, back to registers and ports, holds the isolation
# register and test_mode.
set root_gate ""
set sources   {}
if {[dict size $roots] == 1} {
    set root_gate [[driver_of [$block findNet [lindex [dict keys $roots] 0]]] getInst]
    set pending [list $root_gate]
    array set seen {}
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [info exists seen([$net getName])]} {
                continue
            }
            set seen([$net getName]) 1
            foreach port [$net getBTerms] {
                lappend sources "port [$port getName]"
            }
            set driver [driver_of $net]
            if {$driver eq ""} { continue }
            set from [$driver getInst]
            if {[regexp {^(SDF|DFF)} [[$from getMaster] getName]]} {
                lappend sources "register [plain [$from getName]]"
            } else {
                lappend pending $from
            }
        }
    }
}
set sources [lsort -unique $sources]
set iso_registers [lsearch -all -inline -glob $sources {register u_power_seq.iso_en*}]
if {$root_gate ne "" && ([llength $iso_registers] != 1 || "port test_mode" ni $sources || [llength $sources] != 2)} {
    miss "the clamp enable comes from [join $sources {, }]"
}

# ============================================================================
# Report
# ============================================================================

set report [open $::env(REPORT) w]
puts $report "Clamps of [file tail $::env(NETLIST)]"
puts $report [format "  %-34s %d" "tile instances" [llength $tiles]]
puts $report [format "  %-34s %d" "tile outputs" $outputs]
puts $report [format "  %-34s %d" "clamps" [llength $clamps]]
puts $report [format "  %-34s %d" "outputs to their clamp alone" $clean]
puts $report [format "  %-34s %d" "outputs with other loads" $misses]
puts $report [format "  %-34s %d" "enables through buffers only" [expr {[llength $clamps] - $unbuffered}]]
puts $report [format "  %-34s %s" "enable root net" [join [dict keys $roots] " "]]
if {$root_gate ne ""} {
    puts $report [format "  %-34s %s (%s)" "enable root gate" [plain [$root_gate getName]] [[$root_gate getMaster] getName]]
}
puts $report [format "  %-34s %s" "enable sources" [join $sources ", "]]
foreach example [lrange $examples 0 9] {
    puts $report "  miss: $example"
}
if {[llength $examples] > 10} {
    puts $report "  ... [expr {[llength $examples] - 10}] more"
}
foreach failure $failures {
    puts $report "FAIL: $failure"
}
puts $report [expr {[llength $failures] ? "CLAMPS FAIL" : "CLAMPS PASS"}]
close $report

exit [expr {[llength $failures] ? 1 : 0}]
