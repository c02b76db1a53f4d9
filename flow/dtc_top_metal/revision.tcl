# ============================================================================
# revision.tcl: new ID read value from spare gates
# ============================================================================

source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/query.tcl
source $::env(FLOW_COMMON)/eco.tcl
set ::clock_tree_built 1
set corners $::env(TIMING_CORNERS)

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set stage  $::env(METAL_STAGE)
set output $::env(BUILD_DIR)/$stage

proc eco_constraints {} {
    read_constraints
}

# ============================================================================
# Start
# ============================================================================

# The spare top on its own extraction
foreach scene $corners {
    read_spef -corner $scene $::env(START_SPEF)
}
read_constraints
set start_figures [eco_figures]

proc port_slack {port delay scene} {
    set path [find_timing_paths -to $port -path_delay $delay -corner $scene]
    if {![llength $path]} { error "revision: no $delay path to [get_full_name $port] at $scene" }
    return [format %.1f [get_property [lindex $path 0] slack]]
}

# Bits of the read data that the revision changes
set before  [expr {$::env(ID_BEFORE)}]
set after   [expr {$::env(ID_AFTER)}]
set changed {}
for {set bit 0} {$bit < 32} {incr bit} {
    if {(($before ^ $after) >> $bit) & 1} { lappend changed $bit }
}
if {![llength $changed]} {
    error "revision: ID_BEFORE and ID_AFTER are equal"
}
puts "revision: ID $::env(ID_BEFORE) to $::env(ID_AFTER), bits $changed of $::env(READ_PORT)"
foreach bit $changed {
    set port [get_ports "$::env(READ_PORT)\[$bit\]"]
    foreach scene $corners {
        dict set start_figures "$::env(READ_PORT)\[$bit\] setup_ps $scene" [port_slack $port max $scene]
        dict set start_figures "$::env(READ_PORT)\[$bit\] hold_ps $scene"  [port_slack $port min $scene]
    }
}

proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

proc output_pin {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    return NULL
}

proc sinks_of {net} {
    return [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
}

# ============================================================================
# Read path of each changed bit
# ============================================================================

# From the port back through buffers and inverters to the read mux. Each
# net is kept with its polarity against the port. A gate can go on any of
# these nets but the port's own, where it would drive the pad load, if the
# net has one sink and so feeds this bit alone.
proc read_path {port_name} {
    set port [$::block findBTerm $port_name]
    if {$port eq "NULL"} { error "revision: no port $port_name" }
    set net [$port getNet]
    set inverted 0
    set path {}
    while {1} {
        set driver [output_pin $net]
        if {$driver eq "NULL"} { error "revision: [$net getName] on the path of $port_name has no driver" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        lappend path [list $net $inverted $inst]
        if {![regexp {^(BUF|INV|HB)} $master]} { break }
        if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
        set net [[$inst findITerm A] getNet]
    }
    set usable {}
    foreach step $path {
        lassign $step net inverted inst
        if {[llength [$net getBTerms]] || [llength [sinks_of $net]] != 1} { continue }
        lappend usable $step
    }
    if {![llength $usable]} { error "revision: no net of the path of $port_name feeds it alone" }
    return [list $path $usable]
}

# ============================================================================
# Decode of the word
# ============================================================================

# Truth tables over the word register's bits, one bit of a table for each
# of its values, for every net behind the register that depends on it
# alone, from the cells' Liberty functions. The nets whose table is that
# of the word's decode, or of its complement, can feed the gates.
set word_bits {}
foreach inst [$block getInsts] {
    if {[regexp "^[string map {. \\.} $::env(WORD_REGISTER)]\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> bit]} {
        dict set word_bits $bit $inst
    }
}
if {![dict size $word_bits]} { error "revision: no register bits $::env(WORD_REGISTER)" }
set variables [dict size $word_bits]
set values    [expr {1 << $variables}]
set full      [expr {(1 << $values) - 1}]
set tables    {}
set index     0
foreach bit [lsort -integer [dict keys $word_bits]] {
    if {$bit != $index} { error "revision: $::env(WORD_REGISTER) lacks bit $index" }
    set table 0
    for {set value 0} {$value < $values} {incr value} {
        if {($value >> $index) & 1} { set table [expr {$table | (1 << $value)}] }
    }
    set inst [dict get $word_bits $bit]
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} { continue }
        set function [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$pin getMTerm] getName]] 0] function]
        switch -- $function {
            IQ  { dict set tables [[$pin getNet] getName] $table }
            IQN { dict set tables [[$pin getNet] getName] [expr {$full ^ $table}] }
            default { error "revision: output [[$pin getMTerm] getName] of [$inst getName] is $function" }
        }
    }
    incr index
}

proc table_of {net} {
    set name [$net getName]
    if {[dict exists $::tables $name]} { return [dict get $::tables $name] }
    if {[dict exists $::no_table $name]} { return -1 }
    dict set ::no_table $name 1
    set driver [output_pin $net]
    if {$driver eq "NULL"} { return -1 }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return -1 }
    set function [get_property [lindex [get_lib_pins */[$master getName]/[[$driver getMTerm] getName]] 0] function]
    if {$function eq ""} { return -1 }
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} { continue }
        set input [[$pin getMTerm] getName]
        if {![regexp "\\m$input\\M" $function]} { continue }
        if {[$pin getNet] eq "NULL"} { return -1 }
        set table [table_of [$pin getNet]]
        if {$table < 0} { return -1 }
        set function [regsub -all "\\m$input\\M" $function "($table)"]
    }
    set table [expr "([string map {! ~ * & + |} $function]) & $::full"]
    dict set ::tables $name $table
    dict unset ::no_table $name
    return $table
}

set no_table {}
set frontier [dict keys $tables]
for {set depth 0} {$depth < $::env(DECODE_DEPTH)} {incr depth} {
    set next {}
    foreach name $frontier {
        foreach pin [sinks_of [$block findNet $name]] {
            set inst [$pin getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { continue }
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} { continue }
                set net [$out getNet]
                if {[dict exists $tables [$net getName]] || [dict exists $no_table [$net getName]]} { continue }
                if {[table_of $net] >= 0} { lappend next [$net getName] }
            }
        }
    }
    set frontier $next
}

set word   $::env(WORD_VALUE)
set decode [expr {1 << $word}]
set decode_nets {}
dict for {name table} $tables {
    if {$table == $decode} {
        dict set decode_nets $name 1
    } elseif {$table == ($full ^ $decode)} {
        dict set decode_nets $name 0
    }
}
if {![dict size $decode_nets]} {
    error "revision: no net within $::env(DECODE_DEPTH) cells of $::env(WORD_REGISTER) decodes word $word"
}
puts "revision: [dict size $tables] nets depend on $::env(WORD_REGISTER) alone, [dict size $decode_nets] decode word $word"

# ============================================================================
# Spare gates
# ============================================================================

# Free spares by name and master: every input on a net driven by a TIELO
# spare, and no load on the output
proc tie_net_of {inst} {
    set tie {}
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} { continue }
        set net [$pin getNet]
        if {$net eq "NULL"} { return {} }
        set driver [output_pin $net]
        if {$driver eq "NULL"} { return {} }
        set source [$driver getInst]
        if {![string match $::env(SPARE_PATTERN) [$source getName]] || ![string match TIELO* [[$source getMaster] getName]]} {
            return {}
        }
        lappend tie $net
    }
    set tie [lsort -unique $tie]
    return [expr {[llength $tie] == 1 ? $tie : {}}]
}

proc is_free {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [sinks_of [$pin getNet]]]} { return 0 }
    }
    return [expr {[tie_net_of $inst] ne {}}]
}

set spares {}
foreach inst [$block getInsts] {
    if {![string match $::env(SPARE_PATTERN) [$inst getName]]} { continue }
    if {![regexp {^(XOR2|AND2|OR2)x} [[$inst getMaster] getName] -> kind]} { continue }
    if {![is_free $inst]} { continue }
    dict lappend spares $kind $inst
}
proc spares_of {kind} {
    return [expr {[dict exists $::spares $kind] ? [dict get $::spares $kind] : {}}]
}
puts "revision: free spares [join [lmap kind {XOR2 AND2 OR2} {list $kind [llength [spares_of $kind]]}] {, }]"

# ============================================================================
# Plan
# ============================================================================

# Each changed bit flips while the word is read: an XOR2 with the decode
# on either polarity of the path, an AND2 with the decode's complement
# where the path is 1 at that word, or an OR2 with the decode where it is 0.
# The plan with the fewest nets to route wins, then the shortest wire.
proc options_of {bit} {
    lassign [read_path "$::env(READ_PORT)\[$bit\]"] path usable
    set options {}
    foreach step $usable {
        lassign $step net inverted
        set level [expr {(($::before >> $bit) & 1) ^ $inverted}]
        dict for {decode_name sign} $::decode_nets {
            if {$sign} { lappend options [list XOR2 $net $decode_name] }
            if {$sign && !$level} { lappend options [list OR2 $net $decode_name] }
            if {!$sign && $level} { lappend options [list AND2 $net $decode_name] }
        }
    }
    return [list $path $options]
}

proc nearest_pin {net point} {
    set best {}
    foreach pin [$net getITerms] {
        set here [distance [location_of [$pin getInst]] $point]
        if {$best eq {} || $here < $best} { set best $here }
    }
    return $best
}

# Wire from the gate to the driver and sink of its net and to the decode
proc wire_of {option spare} {
    lassign $option kind net decode_name
    set point [location_of $spare]
    set wire [distance [location_of [[output_pin $net] getInst]] $point]
    foreach pin [sinks_of $net] {
        set wire [expr {$wire + [distance [location_of [$pin getInst]] $point]}]
    }
    return [expr {$wire + [nearest_pin [$::block findNet $decode_name] $point]}]
}

# Spares within SPARE_RADIUS of the read mux's output are tried for a bit.
set choices {}
foreach bit $changed {
    lassign [options_of $bit] path options
    dict set paths $bit $path
    set mux [location_of [lindex $path end 2]]
    set near {}
    foreach option $options {
        foreach spare [spares_of [lindex $option 0]] {
            if {[distance [location_of $spare] $mux] > $::env(SPARE_RADIUS)} { continue }
            lappend near [list $option $spare [wire_of $option $spare]]
        }
    }
    if {![llength $near]} { error "revision: no free spare within $::env(SPARE_RADIUS) um serves bit $bit" }
    dict set choices $bit $near
}

proc plan_cost {plan} {
    set nets {}
    set wire 0.0
    foreach choice $plan {
        lassign $choice option spare length
        lassign $option kind net decode_name
        dict set nets [$net getName] 1
        dict set nets $decode_name 1
        dict set nets [[tie_net_of $spare] getName] 1
        set wire [expr {$wire + $length}]
    }
    return [list [expr {[dict size $nets] + [llength $plan]}] $wire]
}

# Every plan of those choices, one spare a bit
set plans {{}}
foreach bit $changed {
    set longer {}
    foreach plan $plans {
        foreach choice [dict get $choices $bit] {
            set spare [lindex $choice 1]
            if {$spare in [lmap taken $plan {lindex $taken 1}]} { continue }
            lappend longer [concat $plan [list $choice]]
        }
    }
    set plans $longer
}
set best {}
foreach plan $plans {
    set cost [plan_cost $plan]
    if {$best eq {} || [lindex $cost 0] < [lindex $best 1 0] ||
        ([lindex $cost 0] == [lindex $best 1 0] && [lindex $cost 1] < [lindex $best 1 1])} {
        set best [list $plan $cost]
    }
}
if {$best eq {}} { error "revision: no plan with one free spare a bit" }
lassign $best plan cost
if {[lindex $cost 0] > $::env(NETS_MAX)} {
    error "revision: the best plan routes [lindex $cost 0] nets, over $::env(NETS_MAX)"
}

# ============================================================================
# Reconnect
# ============================================================================

# The spare's inputs leave its tie net for the path and the decode, and the
# path's sink moves to the spare's output. Every touched net loses its wires.
foreach bit $changed choice $plan {
    lassign $choice option spare
    dict set decode_distances $bit [nearest_pin [$block findNet [lindex $option 2]] [location_of $spare]]
}
set touched {}
set rows {}
foreach bit $changed choice $plan {
    lassign $choice option spare length
    lassign $option kind net decode_name
    set decode_net [$block findNet $decode_name]
    set tie_net    [tie_net_of $spare]
    set sinks      [sinks_of $net]
    set inputs     [lmap pin [$spare getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set out_pin    [lindex [lmap pin [$spare getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
    if {[llength $inputs] != 2} { error "revision: [$spare getName] has [llength $inputs] inputs" }
    set at         [location_of $spare]
    set to_decode  [dict get $decode_distances $bit]
    eco_destroy_wires [list [$net getName] $decode_name [$tie_net getName]]
    if {[$out_pin getNet] ne "NULL"} {
        set new_net [$out_pin getNet]
        eco_destroy_wires [list [$new_net getName]]
    } else {
        set new_net [odb::dbNet_create $block [format $::env(NET_NAME) $::env(READ_PORT) $bit]]
        $out_pin connect $new_net
    }
    foreach pin $inputs { $pin disconnect }
    [lindex $inputs 0] connect $net
    [lindex $inputs 1] connect $decode_net
    foreach pin $sinks {
        $pin disconnect
        $pin connect $new_net
    }
    foreach name [list [$net getName] [$new_net getName] $decode_name [$tie_net getName]] {
        dict set touched $name 1
    }
    lappend rows [list $bit [$spare getName] [[$spare getMaster] getName] [$net getName] \
        [[[output_pin $net] getInst] getName] [distance $at [location_of [[output_pin $net] getInst]]] \
        $decode_name $to_decode [$tie_net getName] [$new_net getName] \
        [microns [lindex $at 0]] [microns [lindex $at 1]]]
}
set touched [lsort [dict keys $touched]]

write_def $output.patched.def
set file [open $::env(BUILD_DIR)/reports/${stage}_nets.txt w]
puts $file [join $touched \n]
close $file

# ============================================================================
# Plan report
# ============================================================================

set report [open $::env(BUILD_DIR)/reports/${stage}_plan.txt w]
puts $report "dtc_top $stage: ID $::env(ID_BEFORE) to $::env(ID_AFTER), [llength $changed] spare gates, [llength $touched] nets to route"
puts $report ""
puts $report "Read path of each changed bit, port first"
foreach bit $changed {
    foreach step [dict get $paths $bit] {
        lassign $step net inverted inst
        lassign [location_of $inst] x y
        puts $report [format "  %-16s %-24s %s %-22s (%.2f, %.2f)" "$::env(READ_PORT)\[$bit\]" [$net getName] \
            [expr {$inverted ? "inverted" : "        "}] "[$inst getName] [[$inst getMaster] getName]" [microns $x] [microns $y]]
    }
}
puts $report ""
puts $report "Nets that decode word $word of $::env(WORD_REGISTER)"
dict for {name sign} $decode_nets {
    set inst [[output_pin [$block findNet $name]] getInst]
    lassign [location_of $inst] x y
    puts $report [format "  %-16s %-10s %-34s (%.2f, %.2f), %d sinks" $name [expr {$sign ? "word" : "not word"}] \
        "[$inst getName] [[$inst getMaster] getName]" [microns $x] [microns $y] [llength [sinks_of [$block findNet $name]]]]
}
puts $report ""
puts $report [format "%-4s %-22s %-18s %-12s %-16s %8s %-12s %8s %-16s %-26s %s" Bit Spare Cell Path Driver "To um" Decode "To um" "Tie net" "New net" "At um"]
foreach row $rows {
    lassign $row bit spare master net driver to_driver decode_name to_decode tie new_net x y
    puts $report [format "%-4s %-22s %-18s %-12s %-16s %8.2f %-12s %8.2f %-16s %-26s (%.2f, %.2f)" \
        $bit $spare $master $net $driver $to_driver $decode_name $to_decode $tie $new_net $x $y]
}
puts $report ""
puts $report "To um: distance from the spare to the driver of the net that it joins, and to the nearest pin of the decode net."
puts $report "Nets to route: [join $touched {, }]"
puts $report ""
puts $report [format "%-34s %12s" Figure Start]
dict for {name value} $start_figures {
    puts $report [format "%-34s %12s" $name $value]
}
close $report
set text [open $::env(BUILD_DIR)/reports/${stage}_plan.txt]
puts [read $text]
close $text
