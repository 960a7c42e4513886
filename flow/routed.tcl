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
