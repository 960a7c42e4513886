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
# (setup_ss, hold_ff, limits, route, and shift_hold_ff where the level times
# its shift mode) in ps or counts.
proc eco_guard_failures {before after} {
    set failures {}
    if {[dict get $after setup_ss] < min([dict get $before setup_ss], 0.0)} {
        lappend failures "setup [dict get $after setup_ss] ps, against [dict get $before setup_ss] ps before"
    }
    if {[dict get $after hold_ff] < min([dict get $before hold_ff], 0.0)} {
        lappend failures "hold [dict get $after hold_ff] ps, against [dict get $before hold_ff] ps before"
    }
    if {[dict exists $before shift_hold_ff] && [dict exists $after shift_hold_ff]
        && [dict get $after shift_hold_ff] < min([dict get $before shift_hold_ff], 0.0)} {
        lappend failures "hold in shift [dict get $after shift_hold_ff] ps, against [dict get $before shift_hold_ff] ps before"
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
# Given constraints of another mode (shift_constraints), the session times
# that mode in place of the functional one.
proc hold_one_corner {db spef tsv count {paths_floor ""} {sdc ""}} {
    set log [file rootname $tsv].log
    set paths {}
    if {$paths_floor ne ""} {
        set paths [list CORRELATE_PATHS=[file rootname $tsv].paths CORRELATE_PATHS_FLOOR=$paths_floor]
    }
    set mode {}
    if {$sdc ne ""} {
        set mode [list SDC=$sdc CORRELATE_LIBRARY_COPIES=[file dirname $tsv]/shift_libraries]
    }
    exec env CORRELATE_CORNER=FF CORRELATE_TABLE=$tsv CORRELATE_COUNT=$count {*}$paths {*}$mode \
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
    # The session lists each path group's endpoints in turn.
    return [lsort -real -index 1 $endpoints]
}

# ----------------------------------------------------------------------------
# Shift mode with scan enable free
# ----------------------------------------------------------------------------

# The functional constraints hold scan enable at 0, so the stages' timing
# does not see its tree switch between shift and capture. A level that names
# its shift constraints with scan enable free (shift_hold_sdc, read in that
# order) has hold at FF in that mode timed one corner a session beside the
# functional mode, against the same floor. The result is one file that
# reads them in order, or empty where the level names none.
proc shift_constraints {reports} {
    global shift_hold_sdc
    if {![info exists shift_hold_sdc] || ![llength $shift_hold_sdc]} {
        return ""
    }
    set sdc $reports/shift_hold.sdc
    set stream [open $sdc w]
    foreach file $shift_hold_sdc {
        if {![file readable $file]} {
            error "shift constraints: $file cannot be read"
        }
        puts $stream "source [file normalize $file]"
    }
    close $stream
    return $sdc
}

# Cells of the scan enable's tree whose master matches a pattern, walked
# from its port through them, and the nets that they drive. The clock tree
# stage keeps the buffers that it walks so, and their nets, from repair
# (set_dont_touch).
proc scan_enable_cells {port pattern} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm $port] getNet]]
    set cells {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp $pattern [[$inst getMaster] getName]]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend cells $inst
                lappend nets [$output getNet]
            }
        }
    }
    return [list $nets $cells]
}

# Scan enable freed for a repair of its hold in shift, where the functional
# constraints hold it at 0, and the kept objects of its tree let go; the
# result lists them for scan_enable_held. Hold from scan enable freed so is
# its hold in shift but for the input budget's reference register, which a
# session that reads the constraints before the parasitics chooses
# otherwise: the ECO session read the worst end of the release 1.6.1 top
# 3.39 ps worse than the own check, so its repair goes that much further.
proc scan_enable_freed {port} {
    unset_case_analysis [get_ports $port]
    lassign [scan_enable_cells $port {^(BUF|INV)}] nets cells
    set kept {}
    foreach object [concat $nets $cells] {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend kept $object
        }
    }
    return $kept
}

# Scan enable held at 0 again, and its tree kept as the clock tree stage
# keeps it, with the buffers that the repair put on the kept part
proc scan_enable_held {port kept} {
    set_case_analysis 0 [get_ports $port]
    lassign [scan_enable_cells $port {^BUF}] nets cells
    set held [lsort -unique [concat $kept $nets $cells]]
    foreach object $held {
        $object setDoNotTouch 1
    }
    return [llength $held]
}

# Starts of the hold paths other than one input port's, to set them aside:
# the clock pins of registers and blocks, and the other data inputs that
# start hold paths. An input whose hold paths are all false (the resets)
# stays out, since taking the aside back would cut it out of its own
# exception too.
proc hold_starts_except {port} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set sources [get_full_name $source] 1
        }
    }
    set starts [all_registers -clock_pins]
    foreach input [all_inputs] {
        set name [get_full_name $input]
        if {$name eq $port || [dict exists $sources $name]} {
            continue
        }
        if {[llength [find_timing_paths -from $input -path_delay min]]} {
            lappend starts $input
        }
    }
    return $starts
}

# The session's constraints as write_sdc gives them, to show that a step
# left them as it found them
proc constraints_text {file} {
    write_sdc $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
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
