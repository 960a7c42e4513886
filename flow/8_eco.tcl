# ============================================================================
# 8_eco.tcl    Functional ECO on the released, routed database
# ============================================================================

# The change (the script that ECO_CHANGE names) adds new cells in front of the D pins of
# the registers it changes. The released layout carries no spare cells, so
# this is an all-layer ECO with the placement frozen: every released cell
# keeps its master and place, the new cells go into free sites (made by
# taking out fill) beside their registers, the changed nets are routed
# again, and fill goes back into the gaps. The layout is then extracted as
# sign-off extracts it, and only the new cells may be repaired.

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

# Master, place and status of every released cell
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

proc find_register {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no register $name"
    }
    return $inst
}

# The net of a leaf of the change
proc leaf_net {kind reference} {
    switch $kind {
        qn {
            set net [[[find_register $reference] findITerm QN] getNet]
        }
        d {
            set net [[[find_register $reference] findITerm D] getNet]
        }
        port {
            set bterm [[ord::get_db_block] findBTerm $reference]
            if {$bterm eq "NULL"} {
                error "ECO: no port $reference"
            }
            set loads [[$bterm getNet] getITerms]
            if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                error "ECO: port $reference has no single input buffer"
            }
            set net [[[lindex $loads 0] getInst] findITerm Y]
            set net [$net getNet]
        }
        default {
            error "ECO: unknown leaf kind $kind"
        }
    }
    if {$net eq "NULL"} {
        error "ECO: leaf $kind $reference has no net"
    }
    return $net
}

set signals {}
foreach {signal kind reference} $eco_leaves {
    dict set signals $signal [leaf_net $kind $reference]
}

# New nets first, then the cells and their pins
foreach {name master pins} $eco_cells {
    foreach {pin signal} $pins {
        if {![dict exists $signals $signal]} {
            dict set signals $signal [odb::dbNet_create $block $signal]
        }
    }
}
set added {}
foreach {name master pins} $eco_cells {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "ECO: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin signal} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: $master has no pin $pin"
        }
        $iterm connect [dict get $signals $signal]
    }
    lappend added $inst
}

# The changed registers take the new logic at D
foreach {register signal} $eco_registers {
    set iterm [[find_register $register] findITerm D]
    $iterm disconnect
    $iterm connect [dict get $signals $signal]
}
global_connect

# Every new net has one driver and a load
foreach {name master pins} $eco_cells {
    set net [dict get $signals [lindex $pins end]]
    if {[llength [$net getITerms]] < 2} {
        error "ECO: net [$net getName] drives nothing"
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells it connects to, which
# lie in the register file and the north strip's port buffers, or of the new
# cells before it, which drive it.
set placed $released
foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {[dict exists $placed [$neighbour getName]]} {
                lassign [$neighbour getLocation] nx ny
                incr x $nx
                incr y $ny
                incr count
            }
        }
    }
    if {$count == 0} {
        error "ECO: [$inst getName] has no released neighbour to stand by"
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
}

# Fill comes out of a small box around each new cell's start, so that it
# finds free sites there; every released cell is locked while the new ones
# are legalized.
set units  [$block getDbUnitsPerMicron]
set boxes {}
foreach inst $added {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - 3 * $units}] [expr {$y - 0.6 * $units}] \
        [expr {$x + 3 * $units}] [expr {$y + 0.6 * $units}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    lassign [$inst getLocation] x y
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
puts "ECO: $fill_removed fill cells taken out around [llength $added] new cells"

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 1

# No released cell may have moved or changed its master. Fill is placed
# again, so it is left out.
set moved 0
set resized 0
set removed 0
foreach {name state} $released {
    if {[[[ord::get_db] findMaster [lindex $state 0]] getType] eq "CORE_SPACER"} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    lassign $state master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
}
if {$moved || $resized} {
    error "ECO: $moved released cells moved and $resized resized by the placement of the new cells"
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The nets with a new pin lose their wires and are routed again with the
# new cells' nets. A net whose cells only neighbour the new cells keeps its
# wires, and the router moves them where it must.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach {register signal} $eco_registers {
    set net [[[find_register $register] findITerm D] getNet]
    dict set touched [$net getName] $net
}

global_route -start_incremental
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas} {
    error "ECO: $antennas antenna violations"
}

# ----------------------------------------------------------------------------
# Files and the parasitics that sign-off extracts
# ----------------------------------------------------------------------------

proc save_eco {} {
    global build
    save_stage 8_eco 1
    write_verilog $build/8_eco.v
    write_sdc $build/8_eco.sdc
    set ::env(EXTRACT_DEF)  $build/8_eco.def
    set ::env(EXTRACT_SPEF) $build/8_eco.spef
    exec openroad -no_splash -threads $::env(THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
    read_parasitics $build/8_eco.spef
}
save_eco

# ----------------------------------------------------------------------------
# Paths of the change
# ----------------------------------------------------------------------------

# Setup at SS and hold at FF through every pin of the new cells and at the
# changed registers, and the limits on the new cells' pins
proc change_pins {} {
    global added eco_registers
    set pins {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    foreach {register signal} $eco_registers {
        lappend pins [get_pins [string map {[ \\[ ] \\]} $register]/D]
    }
    return $pins
}

proc change_slack {side corner} {
    set worst 1e9
    foreach pin [change_pins] {
        set paths [find_timing_paths -path_delay $side -corner $corner -through $pin]
        foreach path $paths {
            set worst [expr {min($worst, [get_property $path slack] * 1.0)}]
        }
    }
    return $worst
}

proc change_limits {} {
    global added
    set over {}
    foreach pin [limit_violators] {
        foreach inst $added {
            if {[string match "[$inst getName]/*" $pin]} {
                lappend over $pin
            }
        }
    }
    return $over
}

set change_setup [change_slack max slow]
set change_hold  [change_slack min fast]
set change_over  [change_limits]
puts [format "ECO: paths of the change, setup SS %.2f ps, hold FF %.2f ps (both corners), %d pins over a limit" \
    $change_setup $change_hold [llength $change_over]]

# The new cells alone are sized or buffered where a path of the change
# misses its floor; no released cell or net may change.
set repaired 0
if {$change_setup < $setup_floor || $change_hold < $hold_floor || [llength $change_over]} {
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_cells u_eco_*]
    unset_dont_touch [get_nets eco_*]
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_floor -skip_pin_swap -skip_gate_cloning
    repair_timing -hold -hold_margin $hold_floor
    detailed_placement
    filler_placement $fill_cells
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    save_eco
    set repaired 1
    set change_setup [change_slack max slow]
    set change_hold  [change_slack min fast]
    set change_over  [change_limits]
}

# ----------------------------------------------------------------------------
# Figures and guard
# ----------------------------------------------------------------------------

set after [figures $build/8_eco.odb $build/8_eco.spef after]
puts [figures_line after $after]

set cells_added 0
set removed 0
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        incr cells_added
    }
}
foreach {name state} $released {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex $state 0]]} {
        incr removed
    }
}

set table [open $reports/eco.rpt w]
puts $table "Functional ECO of $level on [file tail $start].odb"
puts $table [figures_line before $before]
puts $table [figures_line after $after]
puts $table [format "paths of the change: setup SS %.2f ps, hold FF %.2f ps (both corners), %d pins over a limit, repaired %s" \
    $change_setup $change_hold [llength $change_over] [expr {$repaired ? "yes" : "no"}]]
puts $table [format "%-24s %6d" "cells added" $cells_added]
puts $table [format "%-24s %6d" "cells removed" $removed]
puts $table [format "%-24s %6d" "cells resized" $resized]
puts $table [format "%-24s %6d" "cells moved" $moved]
puts $table [format "%-24s %6d" "nets routed again" [dict size $touched]]
puts $table [format "%-24s %6d" "fill cells taken out" $fill_removed]
close $table
puts [read [open $reports/eco.rpt]]

set failures [eco_guard_failures $before $after]
if {$change_setup < 0 || $change_hold < 0 || [llength $change_over]} {
    lappend failures "a path of the change misses: setup $change_setup ps, hold $change_hold ps, [llength $change_over] pins over a limit"
}
if {$removed} {
    lappend failures "$removed released cells removed"
}
if {[llength $failures]} {
    error "ECO: [join $failures {, }]"
}
report_stage $reports
