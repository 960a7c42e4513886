# ============================================================================
# 6_6_eco.tcl    ECO on the routed database: the last misses of timing and limits
# ============================================================================

# The routed, filled layout is timed on the parasitics that sign-off
# extracts (stage 6_5_extract). Every setup endpoint at SS must keep the Vt
# stage's setup margin, every hold endpoint at FF, timed one corner a
# session as sign-off times it, its hold margin, and no
# pin may break a slew, capacitance or fanout limit, so that the Vt stage
# has these floors to keep. A level that names its shift constraints with
# scan enable free has hold at FF in that mode held to the same floor. Where
# all of that holds, as on a layout that closed at global route, the stage
# passes the routed files on unchanged.
# Otherwise it repairs the misses on the routed database in rounds that
# size cells and add buffers, place the new cells with every other cell
# held, route the touched nets again, fill, and extract as sign-off does,
# and it reports the figures before and after.

source flow/common.tcl
source flow/checks.tcl
source flow/backend.tcl
source flow/routed.tcl
source flow/$level/vt.tcl

set reports $build/reports/eco
file mkdir $reports

# Floors of the Vt stage. A trial may raise them (ECO_SETUP_FLOOR,
# ECO_HOLD_FLOOR, in ps) to make the stage act on a layout that has no miss;
# the make target passes them into the stage's digest.
set setup_floor $vt_setup_margin
set hold_floor  $vt_hold_margin
if {[info exists ::env(ECO_SETUP_FLOOR)] && $::env(ECO_SETUP_FLOOR) ne ""} {
    set setup_floor $::env(ECO_SETUP_FLOOR)
}
if {[info exists ::env(ECO_HOLD_FLOOR)] && $::env(ECO_HOLD_FLOOR) ne ""} {
    set hold_floor $::env(ECO_HOLD_FLOOR)
}
set eco_rounds 3

# ----------------------------------------------------------------------------
# Routed database and its extracted parasitics
# ----------------------------------------------------------------------------

read_db $build/6_final.odb
read_libraries
read_tree_constraints

proc read_parasitics {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    report_parasitic_annotation
}
read_parasitics $build/6_final.spef

# A level whose port budgets count from the clock arrival of the routed
# tree reads its constraints again with the parasitics loaded, as sign-off
# orders them, so that the budgets' reference register is sign-off's.
if {[info exists budgets_after_parasitics] && $budgets_after_parasitics} {
    read_tree_constraints
}

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------

# Endpoints under a slack, one path each
proc endpoints_under {side corner floor} {
    set paths [find_timing_paths -path_delay $side -corner $corner -slack_max [expr {$floor - 0.001}] \
        -group_path_count 1000000 -endpoint_path_count 1]
    return [llength $paths]
}

# Hold at FF one corner a session, as sign-off times it (hold_one_corner),
# in the functional mode and, where the level names it, in shift
set hold_count 5000
set shift_sdc  [shift_constraints $reports]

# Worst hold slack at FF and the endpoints under the floor, one corner a
# session. A count of the whole list means at least that many.
proc hold_figures {endpoints} {
    global hold_floor
    return [list [lindex $endpoints 0 1] [endpoints_below $endpoints $hold_floor]]
}

proc eco_figures {db spef tag} {
    global setup_floor reports hold_count shift_sdc
    lassign [hold_figures [hold_one_corner $db $spef $reports/hold_ff_$tag.tsv $hold_count]] hold under
    if {$shift_sdc ne ""} {
        lassign [hold_figures [hold_one_corner $db $spef $reports/shift_hold_ff_$tag.tsv $hold_count "" $shift_sdc]] \
            shift_hold shift_under
        dict set figures shift_hold_ff $shift_hold
        dict set figures shift_under   [llength $shift_under]
        dict set figures shift_pins    $shift_under
    }
    dict set figures setup_ss     [worst_slack -max -corner slow]
    dict set figures tns_ss       [total_negative_slack -max -corner slow]
    dict set figures hold_ff      $hold
    dict set figures setup_under  [endpoints_under max slow $setup_floor]
    dict set figures hold_under   [llength $under]
    dict set figures hold_pins    $under
    dict set figures limits       [llength [limit_violators]]
    dict set figures cells        [llength [[ord::get_db_block] getInsts]]
    return $figures
}

# How much better the session of both corners reads the endpoints under
# the hold floor than their own session does, at most; hold repair, which
# sees the former, aims that much further.
proc hold_offset {under} {
    set offset 0.0
    foreach entry [lrange $under 0 199] {
        lassign $entry name slack
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set paths [find_timing_paths -path_delay min -corner fast -to $pin]
        if {[llength $paths]} {
            set both [expr {[get_property [lindex $paths 0] slack] * 1.0}]
            set offset [expr {max($offset, $both - $slack)}]
        }
    }
    return $offset
}

proc misses {figures} {
    set count [expr {[dict get $figures setup_under] + [dict get $figures hold_under] + [dict get $figures limits]}]
    if {[dict exists $figures shift_under]} {
        incr count [dict get $figures shift_under]
    }
    return $count
}

proc figures_line {label figures} {
    set line [format "%-8s setup SS %8.2f ps (%d under %s), hold FF one corner %8.2f ps (%d under %s)" \
        $label [dict get $figures setup_ss] [dict get $figures setup_under] $::setup_floor \
        [dict get $figures hold_ff] [dict get $figures hold_under] $::hold_floor]
    if {[dict exists $figures shift_hold_ff]} {
        append line [format ", in shift %8.2f ps (%d under %s)" \
            [dict get $figures shift_hold_ff] [dict get $figures shift_under] $::hold_floor]
    }
    return [format "%s, %d pins over a limit, %d instances with fillers" $line \
        [dict get $figures limits] [dict get $figures cells]]
}

set before [eco_figures $build/6_final.odb $build/6_final.spef before]
set route_before [route_violations $reports/route_drc_before.rpt]
puts [figures_line before $before]

set table [open $reports/eco.rpt w]
puts $table "ECO of $level on the routed database (floors: setup $setup_floor ps at SS, hold $hold_floor ps at FF)"
puts $table [figures_line before $before]

# ----------------------------------------------------------------------------
# Rounds of repair
# ----------------------------------------------------------------------------

# Instance, master and location of every cell, and the pins of every net
proc layout_state {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    return $cells
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc net_state {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set nets [$net getName] [net_pins $net]
    }
    return $nets
}

# A net is routed again when its pins changed, or one of its cells changed
# its master or its place.
proc touched_nets {cells_before nets_before} {
    set block [ord::get_db_block]
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name]} {
            dict set moved $name 1
            continue
        }
        lassign [dict get $cells_before $name] master location
        if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
            dict set moved $name 1
        }
    }
    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set pins [net_pins $net]
        set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $moved [[$iterm getInst] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            lappend touched $net
        }
    }
    return $touched
}

# ----------------------------------------------------------------------------
# Nothing to repair, or rounds of repair
# ----------------------------------------------------------------------------

if {[misses $before] == 0} {
    foreach suffix {odb def v sdc spef} {
        file copy -force $build/6_final.$suffix $build/6_6_eco.$suffix
    }
    puts $table "No endpoint under the floors and no pin over a limit: the routed files pass unchanged."
    close $table
    puts [read [open $reports/eco.rpt]]
} else {
    set round 0
    set last $before
    while {[misses $last] > 0 && $round < $eco_rounds} {
        incr round
        set cells_before [layout_state]
        set nets_before  [net_state]

        remove_fillers
        global_route -start_incremental

        # Limits first, with the ports that the constraints hold constant freed
        if {[dict get $last limits]} {
            if {[info exists limit_repair_ports]} {
                unset_case_analysis [get_ports $limit_repair_ports]
            }
            repair_design
            if {[info exists limit_repair_ports]} {
                set_case_analysis 0 [get_ports $limit_repair_ports]
            }
        }
        # Setup by sizing and buffering, then hold, each to its floor. The
        # margin goes past the floor by the round's count, since the new wires
        # are priced only once they are routed and extracted.
        if {[dict get $last setup_under]} {
            repair_timing -setup -setup_margin [expr {$setup_floor + $round}] -skip_pin_swap -skip_gate_cloning
        }
        if {[dict get $last hold_under]} {
            set offset [hold_offset [dict get $last hold_pins]]
            puts "ECO round $round: hold repair aims [format %.2f $offset] ps further for the session of both corners"
            repair_timing -hold -hold_margin [expr {$hold_floor + $round + $offset}]
        }

        # Hold in shift: scan enable freed, its tree let go, and the hold of
        # every other start set aside, since the functional mode times and
        # repairs those paths. The repair pads every end near its margin: on
        # the top of release 1.6.1 it put 802 hold buffers on those paths for
        # one scan enable end 3.34 ps under the floor, against 41 with them
        # set aside. The constraints must end as they were.
        if {[dict exists $last shift_under] && [dict get $last shift_under]} {
            set held_text [constraints_text $reports/constraints_round_$round.sdc]
            set let_go [scan_enable_freed $scan_enable]
            set offset [hold_offset [dict get $last shift_pins]]
            puts "ECO round $round: hold repair in shift aims [format %.2f $offset] ps further for the session of both corners"
            set others [hold_starts_except $scan_enable]
            set_false_path -hold -from $others
            repair_timing -hold -hold_margin [expr {$hold_floor + $round + $offset}]
            unset_path_exceptions -hold -from $others
            puts "ECO round $round: [scan_enable_held $scan_enable $let_go] nets and cells of the scan enable tree kept"
            if {[constraints_text $reports/constraints_round_${round}_after.sdc] ne $held_text} {
                error "ECO round $round: the repair in shift left the constraints changed\
                    (constraints_round_$round.sdc, constraints_round_${round}_after.sdc)"
            }
        }

        # Only the new and resized cells move: every other placed cell is held
        # where it stands while the rows are legalised.
        set held {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
                continue
            }
            if {[[$inst getMaster] getName] eq [lindex [dict get $cells_before $name] 0]} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }

        # The touched nets lose their wires and are routed again
        set touched [touched_nets $cells_before $nets_before]
        foreach net $touched {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "ECO round $round: [llength $touched] nets routed again"
        global_route -end_incremental
        set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
        detailed_route -output_drc $reports/route_drc_$round.rpt \
            -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

        # Fill, checks, files and the parasitics that sign-off extracts
        filler_placement $fill_cells
        global_connect
        check_placement -verbose
        check_supplies 1
        set antennas [check_antennas -report_file $reports/antenna.rpt]
        if {$antennas} {
            error "ECO round $round: $antennas antenna violations"
        }
        save_stage 6_6_eco 1
        set ::env(EXTRACT_DEF)  $build/6_6_eco.def
        set ::env(EXTRACT_SPEF) $build/6_6_eco.spef
        exec openroad -no_splash -threads $::env(THREADS) -exit flow/extract.tcl >@ stdout 2>@ stderr
        read_parasitics $build/6_6_eco.spef

        set last [eco_figures $build/6_6_eco.odb $build/6_6_eco.spef round_$round]
        puts [figures_line "round $round" $last]
        puts $table "[figures_line "round $round" $last], [llength $touched] nets routed again"
    }

    # Guard and files. The ECO may leave misses under the floors, but it
    # must not make setup, hold, limits or the router's check worse than it
    # found them.
    set route_after [route_violations $reports/route_drc.rpt]
    dict set before route $route_before
    dict set last route $route_after
    set failures [eco_guard_failures $before $last]
    puts $table [format "router violations: %d before, %d after" $route_before $route_after]
    puts $table "misses left under the floors: [misses $last]"
    close $table
    puts [read [open $reports/eco.rpt]]
    if {[llength $failures]} {
        error "ECO: [join $failures {, }]"
    }

    write_verilog $build/6_6_eco.v
    write_sdc $build/6_6_eco.sdc
    report_stage $reports
}
