# ============================================================================
# four_state.tcl: top registers, clamps and tiles for the monitor
# ============================================================================

foreach name {PLATFORM_DIR VT_LIST NETLIST TILE_NETLIST MACRO_LEFS INCLUDE} {
    if {![info exists ::env($name)]} {
        puts "four_state: setting $name is missing"
        exit 2
    }
}
proc plain {name} { return [string map {\\ {}} $name] }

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

# ============================================================================
# Instances by kind
# ============================================================================

# Spare flops have their clock, data and scan pins tied low, no reset and
# no load, so they stay unknown from start to end. They are left out by
# name, and listed.
set registers {}
set spares    {}
set clamps    {}
set tiles     {}
set srams     {}
foreach inst [$block getInsts] {
    set name   [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master] && [string match spare_* $name]} {
        lappend spares $name
    } elseif {[regexp {^(SDF|DFF)} $master]} {
        if {[$inst findITerm QN] eq "NULL"} {
            puts "four_state: register $name ($master) has no QN pin"
            exit 1
        }
        lappend registers $name
    } elseif {[regexp {^g_lane\[\d+\]\.g_clamp\[\d+\]\.u_clamp\.u_cell$} $name]} {
        lappend clamps $name
    } elseif {$master eq "dtc_tile"} {
        lappend tiles $name
    } elseif {$master eq "fakeram7_2048x39"} {
        lappend srams $name
    }
}
if {![llength $registers] || ![llength $clamps] || [llength $tiles] != 8 || [llength $srams] != 6} {
    puts "four_state: [llength $registers] registers, [llength $clamps] clamps, [llength $tiles] tiles and [llength $srams] SRAMs"
    exit 1
}

# Tile outputs by port name, from the abstract
set tile_ports {}
foreach mterm [[[$block findInst [lindex $tiles 0]] getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend tile_ports [regsub {\[\d+\]$} [$mterm getName] {}]
    }
}
set tile_ports [lsort -unique $tile_ports]

# Tile flops, from the tile's own netlist
set channel [open $::env(TILE_NETLIST)]
set text [read $channel]
close $channel
set tile_flops [regexp -all -inline -line {^\s*(?:SDF|DFF)\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $text]
set tile_flops [lmap {match name} $tile_flops { string trimleft $name \\ }]
set tile_spares [lsearch -all -inline -glob $tile_flops spare_*]
set tile_flops  [lsearch -all -inline -not -glob $tile_flops spare_*]
unset text
if {![llength $tile_flops]} {
    puts "four_state: no flops found in $::env(TILE_NETLIST)"
    exit 1
}

# ============================================================================
# Include
# ============================================================================

# Escaped names end at a space, so every reference keeps one before its dot.
proc reference {name pin} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
        return "dtc_tb.dut.$name.$pin"
    }
    return "dtc_tb.dut.\\$name .$pin"
}
proc concatenation {names pin} {
    return "\{[join [lmap name [lreverse $names] { reference $name $pin }] ",\n    "]\}"
}

set include [open $::env(INCLUDE) w]
puts $include "localparam int REGISTERS = [llength $registers];"
puts $include "localparam int CLAMPS    = [llength $clamps];"
puts $include "wire \[REGISTERS-1:0\] register_state = [concatenation $registers QN];"
puts $include "wire \[CLAMPS-1:0\] clamp_data = [concatenation $clamps A];"
puts $include "wire \[CLAMPS-1:0\] clamp_out = [concatenation $clamps Y];"
puts $include "string register_names \[REGISTERS\] = '\{[join [lmap name $registers { format {"%s"} $name }] ,\n    ]\};"

puts $include "task automatic force_tile_outputs();"
foreach tile $tiles {
    foreach port $tile_ports {
        puts $include "  force dtc_tb.dut.$tile.$port = 'x;"
    }
}
puts $include "endtask"
puts $include "task automatic release_tile_outputs();"
foreach tile $tiles {
    foreach port $tile_ports {
        puts $include "  release dtc_tb.dut.$tile.$port;"
    }
}
puts $include "endtask"

# Each tile loses its state in a sleep. Its clock pin alternates between
# unknown and 0, so that every flop whose input differs from its state, or
# is unknown, becomes unknown, and the unknowns spread through the tile's
# logic. The force stays inside the tile only where the clock pin has a net
# of its own, with one driver.
foreach tile $tiles {
    set net [[[$block findInst $tile] findITerm clk_core] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        puts "four_state: the clock pin of $tile shares its net, so it can't be forced alone"
        exit 1
    }
}
puts $include "localparam int LOSS_PULSES = 64;"
puts $include "task automatic lose_tile_state();"
puts $include "  repeat (LOSS_PULSES) begin"
foreach value {x 0} {
    foreach tile $tiles {
        puts $include "    force dtc_tb.dut.$tile.clk_core = 1'b$value;"
    }
    puts $include "    #0.02;"
}
puts $include "  end"
foreach tile $tiles {
    puts $include "  release dtc_tb.dut.$tile.clk_core;"
}
puts $include "endtask"

set first_tile [lindex $tiles 0]
puts $include "localparam int TILE_FLOPS = [llength $tile_flops];"
set references [lmap flop $tile_flops { string cat "dtc_tb.dut.$first_tile.\\$flop .QN" }]
puts $include "wire \[TILE_FLOPS-1:0\] tile_state = \{[join $references ",\n    "]\};"

puts $include "function automatic int sram_unknown_words();"
puts $include "  int count = 0;"
puts $include "  for (int address = 0; address < 2048; address++) begin"
foreach sram $srams {
    puts $include "    if (\$isunknown([reference $sram mem\[address\]])) count++;"
}
puts $include "  end"
puts $include "  return count;"
puts $include "endfunction"
close $include

puts "four_state: [llength $registers] registers, [llength $clamps] clamps, [llength $srams] SRAMs"
puts "four_state: [llength $spares] top spare flops left out: [join [lsort $spares] {, }]"
puts "four_state: [llength $tile_spares] tile spare flops left out: [join [lsort $tile_spares] {, }]"
puts "four_state: [llength $tiles] tiles of [llength $tile_flops] flops, with outputs [join $tile_ports {, }]"
