# ============================================================================
# clock_roots.tcl: clock gate and root behind every clock pin
# ============================================================================

foreach name {ODB OUT} {
    if {![info exists ::env($name)]} {
        puts "clock_roots: setting $name is missing"
        exit 2
    }
}

read_db $::env(ODB)
set block [ord::get_db_block]

# A clock passes buffers, inverters and clock gates, and stops at any other cell.
set passing {^(BUF|HB|INV|CKINV)}
set gating {^ICG}
set register {^(DFF|SDF)}

proc plain {name} { return [string map {\\ {}} $name] }

# ============================================================================
# Walk back from a net
# ============================================================================

# Returns {gate root}: the first clock gate met ("-" if none) and the port or
# cell pin where the walk ends. Every net walked is kept with its own answer,
# so that no part of the tree is walked twice.
proc walk {net} {
    global passing gating seen
    set path {}
    set gates {}
    set above -
    while 1 {
        if {$net eq "NULL"} {
            set root "undriven"
            break
        }
        set key [$net getName]
        if {[info exists seen($key)]} {
            lassign $seen($key) above root
            break
        }
        if {$key in $path} {
            set root "loop:[plain $key]"
            break
        }
        lappend path $key
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] == 0} {
            set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]} }]
            set root [expr {[llength $ports] == 1 ? "port:[lindex $ports 0]" : "undriven"}]
            break
        }
        if {[llength $drivers] > 1} {
            set root "drivers:[llength $drivers]"
            break
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp $gating $master]} {
            lappend gates [llength $path] [plain [$inst getName]]
            lappend ::clock_cells [list [$inst getName] $master]
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {[regexp $passing $master]} {
            set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $inputs] != 1} {
                set root "cell:[plain [$inst getName]]/[[$driver getMTerm] getName]"
                break
            }
            lappend ::clock_cells [list [$inst getName] $master]
            set net [[lindex $inputs 0] getNet]
            continue
        }
        set root "cell:[plain [$inst getName]]/[[$driver getMTerm] getName]"
        break
    }

    # A net's gate is the first one met at or above it.
    set index 0
    foreach key $path {
        incr index
        set gate $above
        foreach {at name} $gates {
            if {$at >= $index} {
                set gate $name
                break
            }
        }
        set seen($key) [list $gate $root]
    }
    set gate [expr {[llength $gates] ? [lindex $gates 1] : $above}]
    return [list $gate $root]
}

# ============================================================================
# Clock pins of registers, gates and macros
# ============================================================================

set clock_cells {}
set out [open $::env(OUT) w]
set hold_count 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[regexp $register $master_name] || [regexp $gating $master_name]} {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL"} {
            puts "clock_roots: $name ($master_name) has no CLK pin"
            exit 1
        }
        lassign [walk [$pin getNet]] gate root
        set kind [expr {[regexp $gating $master_name] ? "gate" : "register"}]
        puts $out [join [list $kind $name $master_name CLK $gate $root] \t]
    } elseif {[$master isBlock]} {
        foreach pin [$inst getITerms] {
            set pin_name [[$pin getMTerm] getName]
            if {![$pin isInputSignal] || ![regexp -nocase {^clk} $pin_name] || [$pin getNet] eq "NULL"} continue
            lassign [walk [$pin getNet]] gate root
            puts $out [join [list macro $name $master_name $pin_name $gate $root] \t]
        }
    } elseif {[string match hold* $name]} {
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                puts $out [join [list output $name $master_name [[$pin getMTerm] getName]] \t]
            }
        }
        incr hold_count
    }
}

foreach cell [lsort -unique $clock_cells] {
    lassign $cell name master
    puts $out [join [list clock_cell [plain $name] $master] \t]
}
puts $out "end\t$hold_count"
close $out
puts "clock_roots: [llength [lsort -unique $clock_cells]] clock cells written to $::env(OUT)"
