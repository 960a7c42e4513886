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
