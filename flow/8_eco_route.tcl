# ============================================================================
# 8_eco_route.tcl    Route an ECO's nets with every other net held
# ============================================================================

# Reads the patched layout of the ECO stage, turns the wires of every net
# that the change did not touch into fixed special wiring, which the router
# neither moves nor routes again, and routes the touched nets on the layers
# up to the change's top layer. Only the touched nets' wiring leaves this
# session: scripts/eco_splice.py puts it into the patched layout.

source flow/common.tcl
source $::env(ECO_CHANGE)

set reports $build/reports/eco_change

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $build/8_eco_patched.def
set block [ord::get_db_block]

set touched {}
foreach line [split [string trim [read [open $reports/touched.txt]]] "\n"] {
    dict set touched $line 1
}
set held_high {}
foreach line [split [string trim [read [open $reports/held_high.txt]]] "\n"] {
    dict set held_high $line 1
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# Each shape of the net's wire becomes a special box: a wire on its layer,
# a via at its origin
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    set count 0
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

set held 0
set shapes 0
set missing {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $touched $name]} {
        dict unset touched $name
        continue
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    incr shapes [hold_net $net]
    incr held
}
if {[dict size $touched]} {
    error "ECO route: [dict size $touched] touched nets are not in the patched layout: [join [dict keys $touched] {, }]"
}
puts "ECO route: $held nets held as fixed wiring, $shapes shapes"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# The global routes stay on the layers up to the change's top layer. Where
# a touched net keeps wires above it (held_high.txt), the router keeps the
# level's layers, so that those wires are loaded as they stand and not laid
# anew.
set_routing_layers -signal $bottom_layer-$eco_top_layer
global_route -verbose
set router_top $eco_top_layer
if {[dict size $held_high]} {
    set router_top $top_layer
    set_routing_layers -signal $bottom_layer-$top_layer
}
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $router_top -verbose 1
write_def $build/8_eco_routed.def

# A touched net other than those that went above the top layer is routed
# once more, with every other net held, on the layers up to the top layer
set top_level [[[[ord::get_db] getTech] findLayer $eco_top_layer] getRoutingLevel]
proc wire_level {net} {
    set level 0
    set iterator [odb::dbWireShapeItr]
    $iterator begin [$net getWire]
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set level [expr {max($level, [[$via getTopLayer] getRoutingLevel])}]
        } else {
            set level [expr {max($level, [[$shape getTechLayer] getRoutingLevel])}]
        }
    }
    return $level
}
set again {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $held_high [$net getName]]} {
        continue
    }
    if {[wire_level $net] > $top_level} {
        lappend again [$net getName]
    }
}
set stream [open $reports/routed_again.txt w]
foreach name $again {
    puts $stream $name
}
close $stream
if {[llength $again]} {
    puts "ECO route: [llength $again] nets routed above $eco_top_layer, routed again: [join $again {, }]"
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        if {[$net getName] in $again} {
            odb::dbWire_destroy [$net getWire]
        } else {
            hold_net $net
        }
    }
    set_routing_layers -signal $bottom_layer-$eco_top_layer
    global_route -verbose
    detailed_route -output_drc $reports/route_drc_again.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $eco_top_layer -verbose 1
    write_def $build/8_eco_routed_again.def
}
