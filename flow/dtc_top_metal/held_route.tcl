# ============================================================================
# held_route.tcl: route changed nets with every other net held
# ============================================================================

# The router moves wires of neighbouring nets when that helps, and would
# widen a metal change past the nets that it is meant to touch. In this
# scratch session, read from the patched DEF, every other net becomes
# special with its shapes as special wires, which the router only avoids.
# The routed nets are then spliced back into the patched DEF by
# splice_nets.py, so that no other net's wiring can change.

foreach lef $::env(ROUTE_LEFS) {
    read_lef $lef
}
read_def $::env(ROUTE_DEF)
source $::env(LAYOUT_HOOK)

set block [ord::get_db_block]
set nets_file [open $::env(ROUTE_NETS)]
set routed [lsearch -all -inline -not [split [read $nets_file] \n] {}]
close $nets_file
if {![llength $routed]} {
    error "held_route: $::env(ROUTE_NETS) names no net"
}
foreach name $routed {
    if {[$block findNet $name] eq "NULL"} {
        error "held_route: no net $name in $::env(ROUTE_DEF)"
    }
    if {[[$block findNet $name] getWire] ne "NULL"} {
        error "held_route: $name still has its wires in $::env(ROUTE_DEF)"
    }
}

# ============================================================================
# Held nets
# ============================================================================

# A via shape gives its box, so its origin is taken back from the via's
# own box.
proc hold_net {net} {
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    set count 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "held_route: net [$net getName] has a block via, which this script can't hold"
            }
            set box [$via getBBox]
            set x [expr {[$shape xMin] - [$box xMin]}]
            set y [expr {[$shape yMin] - [$box yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

set held  0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed} { continue }
    if {[$net getWire] eq "NULL"} { continue }
    incr boxes [hold_net $net]
    incr held
}
puts "held_route: $held nets held with $boxes shapes, [llength $routed] nets to route"

# ============================================================================
# Route
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer    $::env(MAX_ROUTING_LAYER) \
    -output_drc           $::env(ROUTE_MARKERS) \
    -verbose 1

# Every routed net must have its wires, and the router no marker
set open {}
foreach name $routed {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend open $name }
}
set markers 0
if {[file exists $::env(ROUTE_MARKERS)]} {
    set file [open $::env(ROUTE_MARKERS)]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
    }
    close $file
}
if {[llength $open] || $markers} {
    error "held_route: [llength $open] nets without wires ([lrange $open 0 4]), $markers router markers"
}
write_def $::env(ROUTE_OUTPUT)
puts "held_route: [llength $routed] nets routed, no marker, wrote $::env(ROUTE_OUTPUT)"
