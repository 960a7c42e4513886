# ============================================================================
# 8_eco.tcl    Metal-only ECO on the released database's spares
# ============================================================================

# The change (the script that ECO_CHANGE names) gives its leaves, found by
# query on the released database, its gates in the order of the logic and
# the pins that move to new signals. Each gate is mapped onto a free spare
# cell of a fitting kind near the pins it joins; its inputs are cut from
# their low tie and joined to their signals. No cell is added, removed,
# resized or moved, and fill stays. This session writes the patched layout
# and the change's lists; the router's session (8_eco_route.tcl) routes the
# touched nets with every other net held, scripts/eco_splice.py puts their
# wiring into the patched layout, and the last session (8_eco_finish.tcl)
# extracts, times and checks the result.

source flow/common.tcl
source flow/checks.tcl
source flow/backend.tcl
source flow/routed.tcl
source flow/$level/vt.tcl
source $::env(ECO_CHANGE)

set start   $::env(ECO_START)
set reports $build/reports/eco_change
file mkdir $reports

# Floors for the paths that the change touches, as the Vt stage keeps them
set setup_floor $vt_setup_margin
set hold_floor  $vt_hold_margin

# ----------------------------------------------------------------------------
# Released database and its parasitics
# ----------------------------------------------------------------------------

read_db $start.odb
read_libraries
read_tree_constraints

proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    report_parasitic_annotation
}
read_parasitics $start.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc figures {db spef tag} {
    global reports
    set endpoints [hold_one_corner $db $spef $reports/hold_ff_$tag.tsv 2000]
    dict set result setup_ss [worst_slack -max -corner slow]
    dict set result hold_ff  [lindex $endpoints 0 1]
    dict set result limits   [llength [limit_violators]]
    dict set result route    [route_violations $reports/route_drc_$tag.rpt]
    return $result
}

proc figures_line {label result} {
    return [format "%-7s setup SS %8.2f ps, hold FF one corner %8.2f ps, %d pins over a limit, %d router violations" \
        $label [dict get $result setup_ss] [dict get $result hold_ff] [dict get $result limits] [dict get $result route]]
}

set before [figures $start.odb $start.spef before]
puts [figures_line before $before]

# Master, place, orientation and status of every released cell, and the
# pins of every released net
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}
set released_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set released_pins [$net getName] [net_pins $net]
    }
}

# ----------------------------------------------------------------------------
# Leaves, found by query
# ----------------------------------------------------------------------------

# The one instance named NAME, or NAME followed by synthesis' $ suffix
proc find_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] instances named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc leaf_net {kind reference} {
    switch $kind {
        qn {
            return [pin_net [find_register $reference] QN]
        }
        d {
            return [pin_net [find_register $reference] D]
        }
        enable {
            set gate [find_register $reference]
            if {![string match ICG* [[$gate getMaster] getName]]} {
                error "ECO: $reference is no clock gate"
            }
            return [pin_net $gate ENA]
        }
        port {
            set bterm [[ord::get_db_block] findBTerm $reference]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "ECO: no port $reference"
            }
            return [$bterm getNet]
        }
        buffered {
            return [buffered_net $reference]
        }
        shared -
        own {
            return [driver_input $kind $reference]
        }
    }
    error "ECO: unknown leaf kind $kind"
}

# Highest routing level of a net's wire
proc wire_level {net} {
    set level 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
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

# An input port's signal after its input buffer: the buffer's output net,
# or a copy of it through further buffers with no wire above the change's
# top layer
proc buffered_net {port} {
    global eco_top_layer
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "ECO: no port $port"
    }
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "ECO: port $port has no single input buffer"
    }
    set first [[[lindex $loads 0] getInst] findITerm Y]
    set first [$first getNet]
    set top [[[[ord::get_db] getTech] findLayer $eco_top_layer] getRoutingLevel]
    set frontier [list $first]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[wire_level $net] <= $top} {
            return $net
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend frontier [[$inst findITerm Y] getNet]
            }
        }
    }
    return $first
}

# The cell that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "ECO: net [$net getName] has no driving cell"
}

# Input nets of a cell, without supplies
proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# The net at the start of a chain of buffers and inverters that ends in net
proc chain_source {net} {
    for {set step 0} {$step < 32} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

# shared: the one input net that the drivers of the named leaves all read,
# other than the inverted fabric reset; own: the input net of the first
# named leaf's driver that no other of their drivers reads
proc driver_input {kind names} {
    global signals
    set drivers {}
    foreach name $names {
        lappend drivers [net_driver [dict get $signals $name]]
    }
    set reset [dict get $signals rst_n]
    set found {}
    if {$kind eq "shared"} {
        foreach net [input_nets [lindex $drivers 0]] {
            set everywhere 1
            foreach driver [lrange $drivers 1 end] {
                if {$net ni [input_nets $driver]} {
                    set everywhere 0
                }
            }
            if {$everywhere && [chain_source $net] ne $reset} {
                lappend found $net
            }
        }
    } else {
        set others {}
        foreach driver [lrange $drivers 1 end] {
            lappend others {*}[input_nets $driver]
        }
        foreach net [input_nets [lindex $drivers 0]] {
            if {$net ni $others} {
                lappend found $net
            }
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] nets are the $kind input of the drivers of $names"
    }
    return [lindex $found 0]
}

set signals {}
set leaf_of {}
foreach {signal kind reference} $eco_leaves {
    dict set signals $signal [leaf_net $kind $reference]
    dict set leaf_of $signal [list $kind $reference]
}

# ----------------------------------------------------------------------------
# Spares and the cells that serve each function
# ----------------------------------------------------------------------------

# Function: alternatives in order of preference, each a spare master, its
# input pins in the order of the gate's inputs, and the pins that move to
# the high tie. Pins not named stay on the low tie. No alternative takes the
# high tie: sign-off's frozen check counts a high tie whose output comes to
# drive a net as an added cell (2 in run 78's first try).
set functions {
    INV   {{INVx2 {A} {}}}
    NOR3  {{NOR3x1 {A B C} {}}}
    NAND3 {{NAND3x1 {A B C} {}}}
    NAND2 {{NAND2x1 {A B} {}}}
    NOR2  {{NOR2x1 {A B} {}}}
    AND4  {{AND4x1 {A B C D} {}}}
    AND3  {{AO32x1 {A1 A2 A3} {}}}
    MUX   {{AO22x1 {A1 A2 B1 B2} {}}}
    AND2  {{AND2x2 {A B} {}} {AO21x1 {A1 A2} {}} {OA21x2 {A1 B} {}} {AO22x1 {A1 A2} {}}}
    OR2   {{OR2x2 {A B} {}} {OR4x1 {A B} {}}}
    AO21  {{AO21x1 {A1 A2 B} {}}}
}

# Free spares by master, with their centres
set free {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}\\d+_" [$inst getName]]} {
        continue
    }
    set short [lindex [split [[$inst getMaster] getName] _] 0]
    set box [$inst getBBox]
    dict lappend free $short [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of the driver of a net, or of its port
proc net_source {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "ECO: net [$net getName] has no driver"
}

# Centres of the pins that a signal will drive after the change
proc move_points {signal} {
    global eco_moves signals leaf_of
    set points {}
    foreach {leaf target scope} $eco_moves {
        if {$target ne $signal} {
            continue
        }
        foreach iterm [moved_pins $leaf $scope] {
            set box [[$iterm getInst] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

# Pins that move with a leaf: its pins on the drivers of the named nets, or
# its register's D pin
proc moved_pins {leaf scope} {
    global signals leaf_of
    lassign [dict get $leaf_of $leaf] kind reference
    set net [dict get $signals $leaf]
    set where [lindex $scope 0]
    if {$where eq "drivers"} {
        set pins {}
        foreach name [lrange $scope 1 end] {
            set driver [net_driver [dict get $signals $name]]
            foreach iterm [$driver getITerms] {
                if {[$iterm getNet] eq $net && [$iterm isInputSignal]} {
                    lappend pins $iterm
                }
            }
        }
        return $pins
    }
    if {$where eq "register" && $kind eq "d"} {
        return [list [[find_register $reference] findITerm D]]
    }
    error "ECO: $leaf cannot move to $scope"
}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Centres of a net's pins, for the distance from a spare to the nearest
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# Gates that read each gate's output
set readers {}
foreach {output function inputs} $eco_gates {
    foreach signal $inputs {
        dict lappend readers $signal $output
    }
}

# Each gate takes the free spare, over its function's alternatives, whose
# farthest distance is least: to the nearest pin of each released net that
# it reads, to the spares of the gates before it that it reads, to the pins
# that it will drive, and to the spares of the gates after it that read it,
# as the pass before placed them. The sum of those distances breaks ties,
# and then the earlier alternative. Three passes let each gate see where
# its readers went.
set leaf_points {}
foreach {signal kind reference} $eco_leaves {
    dict set leaf_points $signal [net_points [dict get $signals $signal]]
}
set placed {}
for {set pass 1} {$pass <= 3} {incr pass} {
    set used {}
    set table {}
    set at {}
    foreach {output function inputs} $eco_gates {
        if {![dict exists $functions $function]} {
            error "ECO: no spare serves $function"
        }
        # Groups of points: the spare must reach one point of each group
        set groups {}
        foreach point [move_points $output] {
            lappend groups [list $point]
        }
        foreach signal $inputs {
            if {[dict exists $at $signal]} {
                lappend groups [list [dict get $at $signal]]
            } elseif {[dict exists $leaf_points $signal]} {
                lappend groups [dict get $leaf_points $signal]
            } else {
                error "ECO: $output reads $signal before it is made"
            }
        }
        if {[dict exists $readers $output]} {
            foreach reader [dict get $readers $output] {
                if {[dict exists $placed $reader]} {
                    lappend groups [list [dict get $placed $reader]]
                }
            }
        }
        set best {}
        set best_cost {1e30 1e30}
        foreach alternative [dict get $functions $function] {
            lassign $alternative short pins high
            if {[llength $pins] != [llength $inputs]} {
                error "ECO: $short serves $function with [llength $pins] inputs, the gate has [llength $inputs]"
            }
            if {![dict exists $free $short]} {
                continue
            }
            foreach entry [dict get $free $short] {
                lassign $entry inst x y
                if {[dict exists $used [$inst getName]]} {
                    continue
                }
                set worst 0.0
                set sum 0.0
                foreach group $groups {
                    set nearest 1e30
                    foreach point $group {
                        lassign $point px py
                        set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
                    }
                    set worst [expr {max($worst, $nearest)}]
                    set sum [expr {$sum + $nearest}]
                }
                lassign $best_cost best_worst best_sum
                if {$worst < $best_worst - 1 || ($worst < $best_worst + 1 && $sum < $best_sum - 1)} {
                    set best_cost [list $worst $sum]
                    set best [list $inst $x $y $short $pins $high]
                }
            }
        }
        if {$best eq ""} {
            error "ECO: no free spare for $output ($function)"
        }
        lassign $best inst x y short pins high
        dict set used [$inst getName] [list $output $function $inputs $pins $high]
        dict set at $output [list $x $y]
        lappend table [format "%-12s %-6s %-16s %-8s %6.1f um" $output $function [$inst getName] $short \
            [expr {[lindex $best_cost 0] / $dbu}]]
    }
    set placed $at
}

# Then each gate in turn moves to the free spare that lowers the longest
# link of the whole change (and then the sum of the links), until no move
# does: a link joins a gate to the nearest pin of a released net that it
# reads, to a gate that it reads, or to a pin that it drives.
set choice {}
dict for {name mapping} $used {
    lassign $mapping output function inputs pins high
    set inst [$block findInst $name]
    set short [lindex [split [[$inst getMaster] getName] _] 0]
    dict set choice $output [list $inst {*}[dict get $at $output] $short $pins $high]
}
set drive_points {}
foreach {output function inputs} $eco_gates {
    dict set drive_points $output [move_points $output]
}
proc link_lengths {choice} {
    global eco_gates leaf_points drive_points
    set lengths {}
    foreach {output function inputs} $eco_gates {
        lassign [dict get $choice $output] inst x y
        foreach point [dict get $drive_points $output] {
            lassign $point px py
            lappend lengths [expr {hypot($x - $px, $y - $py)}]
        }
        foreach signal $inputs {
            if {[dict exists $choice $signal]} {
                lassign [dict get $choice $signal] other ox oy
                lappend lengths [expr {hypot($x - $ox, $y - $oy)}]
            } else {
                set nearest 1e30
                foreach point [dict get $leaf_points $signal] {
                    lassign $point px py
                    set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
                }
                lappend lengths $nearest
            }
        }
    }
    return $lengths
}
proc change_cost {choice} {
    set lengths [link_lengths $choice]
    set sum 0.0
    foreach length $lengths {
        set sum [expr {$sum + $length}]
    }
    return [list [tcl::mathfunc::max {*}$lengths] $sum]
}
proc cost_less {a b} {
    lassign $a a_max a_sum
    lassign $b b_max b_sum
    return [expr {$a_max < $b_max - 1 || ($a_max < $b_max + 1 && $a_sum < $b_sum - 1)}]
}
set cost [change_cost $choice]
for {set sweep 1} {$sweep <= 10} {incr sweep} {
    set moved 0
    foreach {output function inputs} $eco_gates {
        set taken {}
        dict for {other entry} $choice {
            dict set taken [[lindex $entry 0] getName] 1
        }
        foreach alternative [dict get $functions $function] {
            lassign $alternative short pins high
            if {![dict exists $free $short]} {
                continue
            }
            foreach entry [dict get $free $short] {
                lassign $entry inst x y
                if {[dict exists $taken [$inst getName]]} {
                    continue
                }
                set trial [dict replace $choice $output [list $inst $x $y $short $pins $high]]
                set trial_cost [change_cost $trial]
                if {[cost_less $trial_cost $cost]} {
                    dict unset taken [[lindex [dict get $choice $output] 0] getName]
                    dict set taken [$inst getName] 1
                    set choice $trial
                    set cost $trial_cost
                    incr moved
                }
            }
        }
    }
    if {!$moved} {
        break
    }
}
puts [format "ECO: longest link of the change %.1f um after %d sweeps" [expr {[lindex $cost 0] / $dbu}] $sweep]

# Where a link is still longer than the reach, a search over the gates in
# the order of the logic looks for a mapping with every link within it:
# each gate tries the free spares of its kinds whose links to the fixed
# pins and to the gates before it are within the reach, nearest first.
set reach_limit [expr {$spare_reach * $dbu}]
proc candidates {output function inputs chosen} {
    global functions free leaf_points drive_points reach_limit
    set found {}
    set taken {}
    dict for {other entry} $chosen {
        dict set taken [[lindex $entry 0] getName] 1
    }
    foreach alternative [dict get $functions $function] {
        lassign $alternative short pins high
        if {![dict exists $free $short]} {
            continue
        }
        foreach entry [dict get $free $short] {
            lassign $entry inst x y
            if {[dict exists $taken [$inst getName]]} {
                continue
            }
            set sum 0.0
            set ok 1
            set points {}
            foreach point [dict get $drive_points $output] {
                lappend points [list $point]
            }
            foreach signal $inputs {
                if {[dict exists $chosen $signal]} {
                    lappend points [list [lrange [dict get $chosen $signal] 1 2]]
                } else {
                    lappend points [dict get $leaf_points $signal]
                }
            }
            foreach group $points {
                set nearest 1e30
                foreach point $group {
                    lassign $point px py
                    set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
                }
                if {$nearest > $reach_limit} {
                    set ok 0
                    break
                }
                set sum [expr {$sum + $nearest}]
            }
            if {$ok} {
                lappend found [list $sum [list $inst $x $y $short $pins $high]]
            }
        }
    }
    set result {}
    foreach entry [lsort -real -index 0 $found] {
        lappend result [lindex $entry 1]
    }
    return $result
}
set search_nodes 0
proc search {index chosen} {
    global eco_gates search_nodes
    if {$index >= [llength $eco_gates]} {
        return $chosen
    }
    lassign [lrange $eco_gates $index [expr {$index + 2}]] output function inputs
    foreach candidate [candidates $output $function $inputs $chosen] {
        if {[incr search_nodes] > 200000} {
            return ""
        }
        set result [search [expr {$index + 3}] [dict replace $chosen $output $candidate]]
        if {$result ne ""} {
            return $result
        }
    }
    return ""
}
if {[lindex $cost 0] > $reach_limit} {
    set found [search 0 {}]
    if {$found ne ""} {
        set choice $found
        set cost [change_cost $choice]
        puts [format "ECO: a search of %d steps found every link within the reach, longest %.1f um" \
            $search_nodes [expr {[lindex $cost 0] / $dbu}]]
    } else {
        puts "ECO: a search of $search_nodes steps found no mapping with every link within the reach"
    }
}

set used {}
set table {}
foreach {output function inputs} $eco_gates {
    lassign [dict get $choice $output] inst x y short pins high
    dict set used [$inst getName] [list $output $function $inputs $pins $high]
    lappend table [format "%-12s %-6s %-16s %s" $output $function [$inst getName] $short]
}
foreach {output function inputs} $eco_gates {
    dict set signals $output "spare"
}

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# New nets, one a gate, named after the gate's output
foreach {output function inputs} $eco_gates {
    set net [odb::dbNet_create $block eco_$output]
    if {$net eq "NULL"} {
        error "ECO: net eco_$output exists"
    }
    set made($output) $net
}
proc signal_net {signal} {
    global signals made
    if {[info exists made($signal)]} {
        return $made($signal)
    }
    return [dict get $signals $signal]
}

# Pins that move, read before any pin is cut
set moving {}
foreach {leaf target scope} $eco_moves {
    set pins [moved_pins $leaf $scope]
    if {![llength $pins]} {
        error "ECO: no pin moves with $leaf"
    }
    lappend moving $target $pins
}

# Each used spare: inputs cut from the low tie and joined, unused inputs on
# the high tie where the function needs a 1, the output on its new net
set tie_nets {}
# Spares, their ties and tie nets are held from repair; the hold is lifted
# for the cut and set again after it.
dict for {name mapping} $used {
    lassign $mapping output function inputs pins high
    set inst [$block findInst $name]
    set cluster [lindex [regexp -inline "^${spare_prefix}\\d+" $name] 0]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    set high_tie [$block findInst ${cluster}_b01]
    $high_tie setDoNotTouch 0
    foreach pin $pins signal $inputs {
        set iterm [$inst findITerm $pin]
        dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
        $iterm connect [signal_net $signal]
    }
    foreach pin $high {
        set iterm [$inst findITerm $pin]
        dict set tie_nets [[$iterm getNet] getName] [$iterm getNet]
        set high_net [$block findNet ${cluster}_hi]
        if {$high_net eq "NULL"} {
            set high_net [odb::dbNet_create $block ${cluster}_hi]
            [[$block findInst ${cluster}_b01] findITerm H] connect $high_net
        }
        $iterm disconnect
        $iterm connect $high_net
    }
    [$inst findITerm Y] connect $made($output)
    $inst setDoNotTouch 1
    $high_tie setDoNotTouch 1
}
foreach net [dict values $tie_nets] {
    $net setDoNotTouch 1
}

foreach {target pins} $moving {
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $made($target)
    }
}
global_connect

# ----------------------------------------------------------------------------
# Guard on the netlist change
# ----------------------------------------------------------------------------

set cells_added 0
set cells_removed 0
set cells_resized 0
set cells_moved 0
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
        incr cells_added
    }
}
dict for {name state} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr cells_removed
        continue
    }
    lassign $state master location orient status
    if {[[$inst getMaster] getName] ne $master} {
        incr cells_resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr cells_moved
    }
}
if {$cells_added || $cells_removed || $cells_resized || $cells_moved} {
    error "ECO: $cells_added cells added, $cells_removed removed, $cells_resized resized, $cells_moved moved"
}

# Every new net has one driver and a load
foreach {output function inputs} $eco_gates {
    if {[llength [$made($output) getITerms]] < 2} {
        error "ECO: net eco_$output drives nothing"
    }
}

# Connectivity before routing: each new net has one driver, each used
# spare's inputs are on their signals and none on a tie, and each tie net
# holds only its tie and unused spare inputs.
set faults {}
foreach {output function inputs} $eco_gates {
    set drivers 0
    foreach iterm [$made($output) getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        lappend faults "eco_$output has $drivers drivers"
    }
}
dict for {name mapping} $used {
    lassign $mapping output function inputs pins high
    set inst [$block findInst $name]
    foreach pin $pins signal $inputs {
        if {[[$inst findITerm $pin] getNet] ne [signal_net $signal]} {
            lappend faults "$name/$pin is not on $signal"
        }
    }
}
foreach net [$block getNets] {
    if {![regexp "^${spare_prefix}\\d+_(lo_\\w|hi)\$" [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $used $name] && ![$iterm isOutputSignal]} {
            set pin [[$iterm getMTerm] getName]
            if {$pin in [lindex [dict get $used $name] 3]} {
                lappend faults "$name/$pin is still on [$net getName]"
            }
        }
        if {![string match "${spare_prefix}*" $name]} {
            lappend faults "[$net getName] reaches $name"
        }
    }
}
if {[llength $faults]} {
    error "ECO: connectivity: [join $faults {, }]"
}

# Reach: every used spare within the spare reach of each pin it joins
set reach_dbu [expr {$spare_reach * $dbu}]
set far {}
set longest 0
dict for {name mapping} $used {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match "${spare_prefix}*" [$net getName]]} {
            continue
        }
        # An input joins its net at the nearest pin; an output reaches
        # every pin of its new net.
        set distances {}
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            set obox [[$other getInst] getBBox]
            lappend distances [list [expr {hypot(([$obox xMin] + [$obox xMax]) / 2 - $x, ([$obox yMin] + [$obox yMax]) / 2 - $y)}] \
                [[$other getInst] getName]]
        }
        foreach bterm [$net getBTerms] {
            set obox [$bterm getBBox]
            lappend distances [list [expr {hypot(([$obox xMin] + [$obox xMax]) / 2 - $x, ([$obox yMin] + [$obox yMax]) / 2 - $y)}] \
                "port [$bterm getName]"]
        }
        if {![llength $distances]} {
            continue
        }
        set distances [lsort -real -index 0 $distances]
        if {![$iterm isOutputSignal]} {
            set distances [lrange $distances 0 0]
        }
        foreach entry $distances {
            lassign $entry distance other
            set longest [expr {max($longest, $distance)}]
            if {$distance > $reach_dbu} {
                lappend far "$name to $other [format %.1f [expr {$distance / $dbu}]] um"
            }
        }
    }
}
puts [format "ECO: the farthest pin that a used spare joins lies %.1f um from it" [expr {$longest / $dbu}]]

# Nets whose pins changed are routed again. A released net that only gains
# pins keeps its wires, which the router loads and extends; a net that loses
# a pin, and every new net, is routed anew.
set touched {}
set rerouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![dict exists $released_pins $name]} {
        dict set touched $name $net
        continue
    }
    set pins [net_pins $net]
    set before_pins [dict get $released_pins $name]
    if {$before_pins ne $pins} {
        dict set touched $name $net
        foreach pin $before_pins {
            if {$pin ni $pins} {
                dict set rerouted $name $net
                break
            }
        }
    }
}
puts "ECO: [dict size $used] spares used, [dict size $touched] nets with changed pins, [dict size $rerouted] of them losing a pin"

# ----------------------------------------------------------------------------
# Held layers
# ----------------------------------------------------------------------------

# Routing level of the change's top layer, and the layer of each of a wire's
# shapes, a via counted by its upper layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $eco_top_layer] getRoutingLevel]
proc shape_level {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        return [[$via getTopLayer] getRoutingLevel]
    }
    return [[$shape getTechLayer] getRoutingLevel]
}

# A released net that the change joins must have no wire above the change's
# top layer, or routing it again would change a held layer. Nets that lose a
# pin lose their wires here, so that the router lays them anew.
set high {}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![dict exists $released_pins $name]} {
        continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set shape [odb::dbShape]
    while {[$iterator next $shape]} {
        if {[shape_level $shape] > $top_level} {
            lappend high $name
            break
        }
    }
}
# Such a net that only gains a pin keeps its wires, which the router's
# session loads as they stand and extends. A net that loses a pin must have
# none.
set held_high {}
foreach name $high {
    if {[dict exists $rerouted $name]} {
        error "ECO: released net $name loses a pin and runs above $eco_top_layer"
    }
    lappend held_high $name
}
puts "ECO: [llength $held_high] released nets that the change joins run above $eco_top_layer and keep those wires: [join $held_high {, }]"
foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# ----------------------------------------------------------------------------
# Patched layout and the change's lists
# ----------------------------------------------------------------------------

# The router's session (8_eco_route.tcl) routes the touched nets with every
# other net held, and the last session (8_eco_finish.tcl) reads the layout
# with the routed nets spliced in.
write_def $build/8_eco_patched.def

proc write_lines {path lines} {
    set stream [open $path w]
    foreach line $lines {
        puts $stream $line
    }
    close $stream
}
write_lines $reports/touched.txt [lsort [dict keys $touched]]
write_lines $reports/held_high.txt $held_high
write_lines $reports/spares_used.txt [lsort [dict keys $used]]
write_lines $reports/mapping.txt $table
set pins {}
dict for {name mapping} $used {
    lappend pins "$name/Y"
}
foreach {target iterms} $moving {
    foreach iterm $iterms {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
write_lines $reports/change_pins.txt $pins
write_lines $reports/far.txt $far
write_lines $reports/before.txt [list [list $before [list $cells_added $cells_removed $cells_resized $cells_moved] \
    [dict size $used] [dict size $touched] [dict size $rerouted] [format %.1f [expr {$longest / $dbu}]]]]
puts "ECO: patched layout written, [dict size $touched] nets to route"
