# ============================================================================
# cts.tcl    Force engine top: clock trees and repair on them
# ============================================================================

source flow/common.tcl
source flow/checks.tcl
source flow/backend.tcl

read_db $build/5_place.odb
read_libraries
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------

# Each input port drives one buffer and each output port is driven by one,
# so that the chip's drivers and loads see one known cell; the clock ports
# are left to the trees.
buffer_ports -inputs -outputs

# An input port whose one load lies far from its pin, as placement's repair
# can leave it, gets a buffer at the pin, and that short net is held from
# repair. The clocks and scan enable have trees of their own. Otherwise the chip's driver sees the whole wire, which the top's
# timing view cannot model as full timing does (scan_in[0] once drove
# 108 um of wire and read 4.9 ps apart).
set port_reach 10.0
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in [list clk aclk $scan_enable]} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
    set load [lindex [$net getITerms] 0]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lassign [[$load getInst] getLocation] load_x load_y
    set reach [expr {(abs($pin_x - $load_x) + abs($pin_y - $load_y)) / double($dbu)}]
    if {$reach <= $port_reach} continue
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu + 1.0}]] \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch [get_nets [$net getName]]
    puts [format "Port %s: its load lay %.1f um from the pin, buffered at the pin" $name $reach]
}
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers around them. Their clock pins leave the clock net
# for the tree and join their wrapper's register tree after it.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# clk reaches the top's registers, the SRAMs' wrappers and the eight tiles,
# whose clock pins count with the insertion delay of their timing view. aclk
# reaches the register file and its side of the crossings. A clock gate that
# stands near the root leaves its enable the period less the whole tree below
# it (330 ps at the reaction banks' request gates), so gates are copied down
# to their register groups.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -clone_clock_gates
global_connect

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from
# the register tree some levels above the leaf buffer nearest the pin. The
# SRAM is then clocked a little ahead of the registers around it, which gives
# its inputs their 50 ps of hold, and its pin's load stays off the tree.
set leaves {}
foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match "clknet_leaf_*_clk" [[$output getNet] getName]]} {
        lappend leaves $inst
    }
}

foreach sram $srams {
    lassign [[[$sram findITerm clk] getBBox] ll] pin_x pin_y
    set nearest ""
    set distance Inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$span < $distance} {
            set distance $span
            set nearest $leaf
        }
    }
    set tree_buffer $nearest
    for {set level 1} {$level < $sram_clock_levels} {incr level} {
        set feed [[$tree_buffer findITerm A] getNet]
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} {
                set tree_buffer [$iterm getInst]
            }
        }
    }
    set feed [[$tree_buffer findITerm A] getNet]

    set name "[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]clock_buffer"
    set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "Clock: %s from %s, %d levels above %s, %.1f um from its pin" [$sram getName] \
        [$feed getName] $sram_clock_levels [$nearest getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect

# ----------------------------------------------------------------------------
# Repair on the built trees
# ----------------------------------------------------------------------------

read_tree_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Shift holds scan enable high, which times each scan input from the flop
# before it on the chain. Hold is repaired once more with scan enable free,
# so that those paths are repaired too.
#
# The functional mode holds scan enable constant, so no repair after the
# placement's looks at its net, and placement left it a chain of buffers 24
# deep whose far end missed the slew limit (374 ps against 320) once routed.
# Its buffers are taken out, the net is buffered again as a tree with a
# margin for the routed wires, and the tree is kept as it stands.
proc scan_enable_tree {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $::scan_enable] getNet]]
    set buffers {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match "BUF*" [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $nets $buffers]
}

unset_case_analysis [get_ports $scan_enable]
lassign [scan_enable_tree] tree_nets tree_buffers
if {[llength $tree_buffers]} {
    remove_buffers {*}[lmap inst $tree_buffers {$inst getName}]
}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable]

lassign [scan_enable_tree] tree_nets tree_buffers
foreach net $tree_nets {
    $net setDoNotTouch 1
}
foreach inst $tree_buffers {
    $inst setDoNotTouch 1
}
puts "Scan enable: [llength $tree_buffers] buffers in its tree, kept"

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect
check_supplies 1

save_stage 6_1_cts 1

estimate_parasitics -placement
report_stage $build/reports/cts
