# ============================================================================
# routed.tcl    Shared steps of the stages on the routed database
# ============================================================================

# Read by the ECO stage and the Vt stage, which both start from a routed,
# filled and extracted layout.

# Pins over a slew, capacitance or fanout limit. A port that the
# constraints hold constant (limit_repair_ports, the top's scan enable)
# leaves its nets without slew in the timing, while sign-off holds every net
# to the limits, so such ports are freed for this count and held at 0 again
# after it.
proc limit_violators {} {
    global limit_repair_ports
    set freed {}
    if {[info exists limit_repair_ports]} {
        set freed [get_ports $limit_repair_ports]
        unset_case_analysis $freed
    }
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    if {[llength $freed]} {
        set_case_analysis 0 $freed
    }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Violations that the router's check finds in the routed layout
proc route_violations {report} {
    detailed_route -check_only -output_drc $report
    set stream [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    return $count
}

# Failures of the ECO stage's guard: what the repair made worse than it found
# it. Setup and hold may stay under their floors, but must not end under
# zero and under their figure from before; the pins over a limit and the
# router's violations must not grow. Each argument is a dict of figures
# (setup_ss, hold_ff, limits, route) in ps or counts.
proc eco_guard_failures {before after} {
    set failures {}
    if {[dict get $after setup_ss] < min([dict get $before setup_ss], 0.0)} {
        lappend failures "setup [dict get $after setup_ss] ps, against [dict get $before setup_ss] ps before"
    }
    if {[dict get $after hold_ff] < min([dict get $before hold_ff], 0.0)} {
        lappend failures "hold [dict get $after hold_ff] ps, against [dict get $before hold_ff] ps before"
    }
    if {[dict get $after limits] > [dict get $before limits]} {
        lappend failures "[dict get $after limits] pins over a limit, against [dict get $before limits] before"
    }
    if {[dict get $after route] > [dict get $before route]} {
        lappend failures "[dict get $after route] router violations, against [dict get $before route] before"
    }
    return $failures
}

# Hold at FF one corner a session, as sign-off times it. With both corners
# loaded, the input budgets' reference arrival at FF comes out later, and
# the tile's worst port hold path read 11.17 ps against 7.76 ps with the
# fast corner alone (specification, section 13.5). The flow's timing script
# times a saved database and its parasitics in a session of its own
# (ROUTED_TIMING, the layout command) and lists the worst endpoints at FF;
# the result is a list of {pin slack} pairs, worst first. Given a floor, it
# also writes the full paths to the endpoints under it, clock paths
# included, beside the list (.paths).
proc hold_one_corner {db spef tsv count {paths_floor ""}} {
    set log [file rootname $tsv].log
    set paths {}
    if {$paths_floor ne ""} {
        set paths [list CORRELATE_PATHS=[file rootname $tsv].paths CORRELATE_PATHS_FLOOR=$paths_floor]
    }
    exec env CORRELATE_CORNER=FF CORRELATE_TABLE=$tsv CORRELATE_COUNT=$count {*}$paths \
        CORRELATE_LIBS=$::env(FAST_LIBS) CORRELATE_DB=$db CORRELATE_SPEF=$spef \
        {*}$::env(ROUTED_TIMING) flow/correlate.tcl >& $log
    set stream [open $tsv]
    set lines [lrange [split [string trim [read $stream]] \n] 1 end]
    close $stream
    if {![llength $lines]} {
        error "hold one corner a session: no endpoint at FF in $tsv"
    }
    set endpoints {}
    foreach line $lines {
        lassign [split $line \t] pin slack
        if {![string is double -strict $slack]} {
            error "hold one corner a session: unread line in $tsv: $line"
        }
        lappend endpoints [list $pin $slack]
    }
    return $endpoints
}

# The endpoints of such a list under a floor
proc endpoints_below {endpoints floor} {
    set under {}
    foreach entry $endpoints {
        if {[lindex $entry 1] < $floor} {
            lappend under $entry
        }
    }
    return $under
}

# Failures of the Vt stage's hold guard, one corner a session: the
# endpoints under the floor, at most five named
proc vt_hold_failures {endpoints floor} {
    set under [endpoints_below $endpoints $floor]
    if {![llength $under]} {
        return {}
    }
    set named {}
    foreach entry [lrange $under 0 4] {
        lappend named "[lindex $entry 0] [lindex $entry 1] ps"
    }
    return [list "[llength $under] hold endpoints at FF under [format %.2f $floor] ps, one corner a session: [join $named {, }]"]
}
