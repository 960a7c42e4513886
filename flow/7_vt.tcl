# ============================================================================
# 7_vt.tcl    Vt recovery by slack on the routed database
# ============================================================================

source flow/common.tcl
source flow/checks.tcl
source flow/backend.tcl
source flow/routed.tcl
source flow/$level/vt.tcl

set reports $build/reports/vt
file mkdir $reports

# ----------------------------------------------------------------------------
# Routed database, corners and parasitics
# ----------------------------------------------------------------------------

read_db $build/6_6_eco.odb

# SS for setup, FF for hold, TT for leakage as the sign-off's power corner
define_corners slow fast typical
foreach {corner libraries} [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS) typical $::env(TYPICAL_LIBS)] {
    foreach library $libraries {
        read_liberty -corner $corner $library
    }
}
read_tree_constraints

# A swap keeps every wire, so the parasitics of the routed layout (after the
# ECO stage) serve before and after. The kit has one set of extraction rules, which serves
# every corner.
foreach corner {slow fast typical} {
    read_spef -corner $corner $build/6_6_eco.spef
}

# A level whose port budgets count from the clock arrival of the routed
# tree reads its constraints again with the parasitics loaded, as sign-off
# orders them, so that the budgets' reference register is sign-off's.
if {[info exists budgets_after_parasitics] && $budgets_after_parasitics} {
    read_tree_constraints
}
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Flavours, slack and figures
# ----------------------------------------------------------------------------

# Flavour suffix of a kit logic cell, from the lowest threshold to the
# highest; empty for taps, fillers, macros and blocks
set flavours {SL L R}

proc flavour_of {master} {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        return ""
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        return $suffix
    }
    return ""
}

# Worst slack of the paths through a cell over every corner, max or min
proc cell_slack {cell side} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Cells by flavour, leakage of the cells and of the macros at TT and SS in
# uW, setup at SS, hold at FF and both over every corner, in ps
proc vt_figures {} {
    global flavours
    set figures {}
    foreach suffix $flavours {
        dict set figures $suffix 0
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set suffix [flavour_of [[$inst getMaster] getName]]
        if {$suffix ne ""} {
            dict incr figures $suffix
        }
    }
    foreach corner {typical slow} {
        with_output_to_variable text {
            report_power -corner $corner -digits 4
        }
        if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> total]
            || ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)} $text -> macros]} {
            error "Vt recovery: no leakage in the power report at $corner"
        }
        dict set figures leakage_$corner [expr {($total - $macros) * 1e6}]
        dict set figures macros_$corner  [expr {$macros * 1e6}]
    }
    dict set figures setup_ss [worst_slack -max -corner slow]
    dict set figures tns_ss   [total_negative_slack -max -corner slow]
    dict set figures hold_ff  [worst_slack -min -corner fast]
    dict set figures setup    [worst_slack -max]
    dict set figures tns      [total_negative_slack -max]
    dict set figures hold     [worst_slack -min]
    dict set figures limits   [llength [limit_violators]]
    return $figures
}

# ----------------------------------------------------------------------------
# Figures before
# ----------------------------------------------------------------------------

set before [vt_figures]
set route_before [route_violations $reports/route_drc_before.rpt]

# ----------------------------------------------------------------------------
# Cells that may change flavour
# ----------------------------------------------------------------------------

# The clock tree's buffers and gates keep their flavour, so that its
# insertion delay and skew stay those of the back end.
proc drives_clock {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return 1
        }
    }
    return 0
}

set kept {}
if {[llength $vt_kept_ports]} {
    set inputs  [get_ports -quiet $vt_kept_ports -filter "direction == input"]
    set outputs [get_ports -quiet $vt_kept_ports -filter "direction == output"]
    set cells {}
    if {[llength $inputs]} {
        lappend cells {*}[get_fanout -from $inputs -only_cells]
    }
    if {[llength $outputs]} {
        lappend cells {*}[get_fanin -to $outputs -only_cells]
    }
    foreach cell $cells {
        dict set kept $cell 1
    }
}

set candidates {}
set clock_cells 0
set port_cells 0
foreach cell [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL || ref_name =~ *_ASAP7_75t_L"] {
    if {[flavour_of [get_property $cell ref_name]] eq ""} {
        continue
    }
    if {[drives_clock $cell]} {
        incr clock_cells
    } elseif {[dict exists $kept $cell]} {
        incr port_cells
    } else {
        lappend candidates $cell
    }
}
puts "Vt recovery: [llength $candidates] candidates, $clock_cells clock cells and $port_cells port cells kept"

# ----------------------------------------------------------------------------
# Swaps by slack
# ----------------------------------------------------------------------------

# First master of every swapped cell
set original {}

# A swap changes the delays of the paths through the cell, the load on the
# nets that feed it and the slew on the net that it drives. The timer keeps
# the worst slew of each pin, so a slower slew at one input of a load slows
# every path through that load's output, and a lighter clock pin moves the
# clock of the other registers on its net. The cells on the cell's nets
# are checked with it.
proc neighbours {cell} {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend pins {*}[get_pins -quiet -of_objects $net]
        }
    }
    set cells [list $cell]
    if {[llength $pins]} {
        lappend cells {*}[get_cells -of_objects $pins]
    }
    return [lsort -unique $cells]
}

# Setup and hold slack of each cell
proc slacks {cells} {
    set values {}
    foreach cell $cells {
        lappend values [list [cell_slack $cell max] [cell_slack $cell min]]
    }
    return $values
}

# Every neighbour keeps the margins, or its slack from before where that
# was already under them. The cell itself started over the setup margin.
proc margins_kept {cells before} {
    global vt_setup_margin vt_hold_margin
    foreach cell $cells values $before {
        lassign $values setup hold
        if {[cell_slack $cell max] < min($setup, $vt_setup_margin)} {
            return 0
        }
        if {[cell_slack $cell min] < min($hold, $vt_hold_margin)} {
            return 0
        }
    }
    return 1
}

# Each candidate of the lower flavour goes one step up, most slack first,
# and a swap that breaks a margin is taken back at once. Slack only falls as
# the pass goes on, so it ends at the first cell that started under the
# setup margin.
proc raise_flavour {from to} {
    global candidates original vt_setup_margin
    set ranked {}
    foreach cell $candidates {
        if {[flavour_of [get_property $cell ref_name]] eq $from} {
            lappend ranked [list $cell [cell_slack $cell max]]
        }
    }
    set swapped 0
    set refused 0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        lassign $entry cell start
        if {$start < $vt_setup_margin} {
            break
        }
        if {[cell_slack $cell max] < $vt_setup_margin} {
            incr refused
            continue
        }
        set cells  [neighbours $cell]
        set before [slacks $cells]
        set master [get_property $cell ref_name]
        replace_cell $cell [regsub "_$from\$" $master "_$to"]
        if {![margins_kept $cells $before]} {
            replace_cell $cell $master
            incr refused
            continue
        }
        if {![dict exists $original $cell]} {
            dict set original $cell $master
        }
        incr swapped
    }
    set left [expr {[llength $ranked] - $swapped - $refused}]
    puts "Vt recovery: $swapped cells from $from to $to, $refused kept for their margins, $left under the setup margin"
    return $swapped
}

# SLVT to LVT saves several times more leakage for each ps than LVT to RVT,
# so the first step is given the slack first.
set moves {}
foreach from [lrange $flavours 0 end-1] to [lrange $flavours 1 end] {
    lappend moves "$from $to" [raise_flavour $from $to]
}

# ----------------------------------------------------------------------------
# Guard
# ----------------------------------------------------------------------------

# Setup and hold over every corner end no worse than the margins, or than
# before where that was already under them, and no new pin breaks a limit.
# A change under 0.05 ps, below the reports' resolution, counts as none.
# Otherwise the swapped cells next to a path that misses go back to their
# first flavour.
set tolerance   0.05
set setup_floor [expr {min([dict get $before setup], $vt_setup_margin) - $tolerance}]
set hold_floor  [expr {min([dict get $before hold], $vt_hold_margin) - $tolerance}]

proc guard_failures {} {
    global before setup_floor hold_floor tolerance
    set failures {}
    if {[worst_slack -max] < $setup_floor} {
        lappend failures "setup [worst_slack -max] under $setup_floor"
    }
    if {[total_negative_slack -max] < [dict get $before tns] - $tolerance} {
        lappend failures "setup TNS [total_negative_slack -max] under [dict get $before tns]"
    }
    if {[worst_slack -min] < $hold_floor} {
        lappend failures "hold [worst_slack -min] under $hold_floor"
    }
    if {[llength [limit_violators]] > [dict get $before limits]} {
        lappend failures "[llength [limit_violators]] pins over a limit"
    }
    return $failures
}

set restored 0
set round 0
while {[llength [set failures [guard_failures]]]} {
    incr round
    puts "Vt recovery guard, round $round: [join $failures {, }]"

    # A worse TNS with WNS kept means an endpoint under zero got worse, so
    # every swapped cell next to a miss goes back.
    set setup_limit $setup_floor
    if {[total_negative_slack -max] < [dict get $before tns] - $tolerance} {
        set setup_limit [expr {max($setup_floor, 0.0)}]
    }
    set near {}
    foreach name [limit_violators] {
        foreach pin [get_pins -quiet $name] {
            dict set near [get_cells -of_objects $pin] 1
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
                dict set near [get_cells -of_objects $driver] 1
            }
        }
    }
    set back {}
    dict for {cell master} $original {
        set restore [dict exists $near $cell]
        foreach neighbour [neighbours $cell] {
            if {[cell_slack $neighbour max] < $setup_limit || [cell_slack $neighbour min] < $hold_floor} {
                set restore 1
            }
        }
        if {$restore} {
            lappend back $cell $master
        }
    }
    if {![llength $back] || $round > 5} {
        error "Vt recovery: [join $failures {, }] after $restored cells restored"
    }
    foreach {cell master} $back {
        replace_cell $cell $master
        dict unset original $cell
        incr restored
    }
}
puts "Vt recovery guard: passed, $restored cells restored"

# ----------------------------------------------------------------------------
# Hold one corner a session
# ----------------------------------------------------------------------------

# The guard above times both corners in one session, which reads hold at
# FF on paths from the input ports up to 0.9 ps better than sign-off
# (specification, section 13.5). The swapped database is saved and its hold
# at FF timed one corner a session, as sign-off times it, against the hold
# margin, or the figure from before where that was already under it. A
# swapped cell on the path to an endpoint under that floor as that session
# times it, or on a net of a cell of that path, goes back to its first
# flavour, until no endpoint is left under it. A level that names its shift
# constraints with scan enable free has that mode timed the same way, against
# its own figure from before.
set hold_count 5000
set hold_one_before [lindex [hold_one_corner $build/6_6_eco.odb $build/6_6_eco.spef \
    $reports/hold_ff_before.tsv $hold_count] 0 1]
set hold_one_floor [expr {min($hold_one_before, $vt_hold_margin) - $tolerance}]

set shift_sdc [shift_constraints $reports]
if {$shift_sdc ne ""} {
    set shift_one_before [lindex [hold_one_corner $build/6_6_eco.odb $build/6_6_eco.spef \
        $reports/shift_hold_ff_before.tsv $hold_count "" $shift_sdc] 0 1]
    set shift_one_floor [expr {min($shift_one_before, $vt_hold_margin) - $tolerance}]
}

# Cells of the paths in a file that the session of the fast corner alone
# wrote, clock paths included. A swapped register on a leaf of the clock
# moves that leaf's arrival by its clock pin's load, and the input budgets
# count from a reference register's clock arrival, which that session
# chooses again (tile, run 50: the reference register of the bc_ budgets,
# swapped to RVT, moved its leaf 0.10 ps earlier, and with it the launch of
# every bc_ path).
proc path_cells {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set cells {}
    foreach line [split $text \n] {
        if {![regexp {\s[\^v]\s+(\S+)\s+\(([^)]+)\)\s*$} $line -> point master]} {
            continue
        }
        if {$master in {in out}} {
            continue
        }
        set cell [get_cells -quiet -of_objects [get_pins -quiet $point]]
        if {$cell eq ""} {
            error "Vt recovery: unread line of $file: $line"
        }
        dict set cells $cell 1
    }
    if {![dict size $cells]} {
        error "Vt recovery: no path in $file"
    }
    return $cells
}

set hold_round 0
while 1 {
    incr hold_round
    write_db $reports/vt_trial.odb
    set tsv $reports/hold_ff_round_$hold_round.tsv
    set endpoints [hold_one_corner $reports/vt_trial.odb $build/6_6_eco.spef $tsv $hold_count $hold_one_floor]
    set hold_one_after [lindex $endpoints 0 1]
    set failures [vt_hold_failures $endpoints $hold_one_floor]
    set on_paths {}
    if {[llength $failures]} {
        set on_paths [path_cells [file rootname $tsv].paths]
    }
    if {$shift_sdc ne ""} {
        set tsv $reports/shift_hold_ff_round_$hold_round.tsv
        set endpoints [hold_one_corner $reports/vt_trial.odb $build/6_6_eco.spef $tsv $hold_count $shift_one_floor \
            $shift_sdc]
        set shift_one_after [lindex $endpoints 0 1]
        set shift_failures [vt_hold_failures $endpoints $shift_one_floor]
        if {[llength $shift_failures]} {
            lappend failures "in shift: [join $shift_failures {, }]"
            set on_paths [dict merge $on_paths [path_cells [file rootname $tsv].paths]]
        }
    }
    if {![llength $failures]} {
        break
    }
    puts "Vt recovery hold guard, round $hold_round: [join $failures {, }]"
    set back {}
    dict for {cell master} $original {
        foreach neighbour [neighbours $cell] {
            if {[dict exists $on_paths $neighbour]} {
                lappend back $cell $master
                break
            }
        }
    }
    if {![llength $back] || $hold_round > 5} {
        error "Vt recovery: [join $failures {, }] after $restored cells restored"
    }
    foreach {cell master} $back {
        replace_cell $cell $master
        dict unset original $cell
        incr restored
    }
    puts "Vt recovery hold guard, round $hold_round: [expr {[llength $back] / 2}] cells back to their first flavour"
}
file delete $reports/vt_trial.odb
if {$hold_round > 1 && [llength [set failures [guard_failures]]]} {
    error "Vt recovery: [join $failures {, }] after the cells restored for hold one corner a session"
}
puts "Vt recovery hold guard, one corner a session: passed, hold at FF [format %.2f $hold_one_after] ps\
    (floor [format %.2f $hold_one_floor] ps), $restored cells restored in all"
if {$shift_sdc ne ""} {
    puts "Vt recovery hold guard in shift, one corner a session: passed, hold at FF [format %.2f $shift_one_after] ps\
        (floor [format %.2f $shift_one_floor] ps)"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The fillers are placed again, so that each gap takes the implant of its
# neighbours' new flavour.
remove_fillers
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 1

# A swapped cell has its old cell's outline and pins, so the router's check
# must find nothing that it did not find before.
set route_after [route_violations $reports/route_drc.rpt]
if {$route_after > $route_before} {
    error "Vt recovery: $route_after router violations, against $route_before before"
}

# ----------------------------------------------------------------------------
# Database, DEF, netlist, constraints and parasitics
# ----------------------------------------------------------------------------

save_stage 7_vt 1
write_verilog $build/7_vt.v
write_sdc $build/7_vt.sdc
file copy -force $build/6_6_eco.spef $build/7_vt.spef

# ----------------------------------------------------------------------------
# Figures after
# ----------------------------------------------------------------------------

set after [vt_figures]
report_stage $reports

proc share {figures suffix} {
    global flavours
    set total 0
    foreach name $flavours {
        incr total [dict get $figures $name]
    }
    return [format "%6d %5.1f%%" [dict get $figures $suffix] [expr {100.0 * [dict get $figures $suffix] / $total}]]
}

set table [open $reports/vt.rpt w]
puts $table [format "%-26s %16s %16s" "Vt recovery of $level" before after]
foreach {label suffix} {"SLVT cells" SL "LVT cells" L "RVT cells" R} {
    puts $table [format "%-26s %16s %16s" $label [share $before $suffix] [share $after $suffix]]
}
foreach {label key} {
    "leakage TT, cells (uW)"    leakage_typical
    "leakage SS, cells (uW)"    leakage_slow
    "leakage TT, macros (uW)"   macros_typical
    "leakage SS, macros (uW)"   macros_slow
    "setup WNS SS (ps)"         setup_ss
    "setup TNS SS (ps)"         tns_ss
    "hold WNS FF (ps)"          hold_ff
    "setup, every corner"       setup
    "hold, every corner"        hold
    "pins over a limit"         limits
} {
    puts $table [format "%-26s %16.2f %16.2f" $label [dict get $before $key] [dict get $after $key]]
}
puts $table [format "%-26s %16.2f %16.2f" "hold FF, one corner (ps)" $hold_one_before $hold_one_after]
if {$shift_sdc ne ""} {
    puts $table [format "%-26s %16.2f %16.2f" "hold FF shift, one corner" $shift_one_before $shift_one_after]
}
dict for {move count} $moves {
    puts $table [format "%-26s %16s %16d" "swaps [join $move { to }]" "" $count]
}
puts $table [format "%-26s %16d %16d" "router violations" $route_before $route_after]
puts $table [format "%-26s %16s %16d" "restored by the guard" "" $restored]
close $table
puts [read [open $reports/vt.rpt]]
