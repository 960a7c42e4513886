# ============================================================================
# eco_change_timing.tcl    Paths of a metal-only ECO, one corner a session
# ============================================================================

# The ECO stage times the change's paths with the slow and the fast corner
# loaded in one session. This check times them again as sign-off does, one
# corner a session (setup at SS, hold at FF), in the functional mode and in
# scan shift: the worst path through every pin that the change drives or
# moved (the stage's list) must keep the floor that the stage holds them to,
# the level's Vt margins. Every pin must be timed in both modes.
#
#   ECO_TIMING_MODE    func or shift
#   ECO_TIMING_LEVEL   level, whose Vt settings give the floors
#   ECO_TIMING_CORNER  SS or FF
#   ECO_TIMING_DB      final database of the ECO'd level, with
#   ECO_TIMING_SPEF    its extracted parasitics
#   ECO_TIMING_SDC     constraints, read in order (a list)
#   ECO_TIMING_LIBS    the corner's libraries
#   ECO_TIMING_PINS    the change's pins, one a line, as the stage names them
#   ECO_TIMING_WORK    folder for the reports

source flow/handoff_timing.tcl

set level  $::env(ECO_TIMING_LEVEL)
set mode   $::env(ECO_TIMING_MODE)
set corner $::env(ECO_TIMING_CORNER)
set work   $::env(ECO_TIMING_WORK)
file mkdir $work
set_thread_count $::env(THREADS)

if {$mode ni {func shift}} {
    error "ECO change timing: mode $mode is neither func nor shift"
}
if {$corner ni {SS FF}} {
    error "ECO change timing: corner $corner is neither SS nor FF"
}
set side  [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

# The floors of the ECO stage's paths of the change
source flow/$level/vt.tcl
set floor [expr {$side eq "max" ? $vt_setup_margin : $vt_hold_margin}]
if {![string is double -strict $floor]} {
    error "ECO change timing: floor '$floor' of $level is not a number"
}

# The constraints in order, as one file that sources each
set sdc $work/constraints_${mode}_$corner.sdc
set stream [open $sdc w]
foreach file $::env(ECO_TIMING_SDC) {
    if {![file readable $file]} {
        error "$file cannot be read"
    }
    puts $stream "source [file normalize $file]"
}
close $stream

read_corner_libraries $::env(ECO_TIMING_LIBS) $work/libraries
read_final_timing $::env(ECO_TIMING_DB) $::env(ECO_TIMING_SPEF) $sdc

# ----------------------------------------------------------------------------
# The change's pins
# ----------------------------------------------------------------------------

# The stage writes the database's names, with brackets escaped by a
# backslash; the timer takes them escaped for its pattern match.
set stream [open $::env(ECO_TIMING_PINS)]
set names [split [string trim [read $stream]] \n]
close $stream
if {![llength $names] || [lindex $names 0] eq ""} {
    error "ECO change timing: no pin in $::env(ECO_TIMING_PINS)"
}

# ----------------------------------------------------------------------------
# Worst path through each pin
# ----------------------------------------------------------------------------

set report [open $work/change_${mode}_$corner.rpt w]
puts $report "pin\t${check}_slack_ps"
set worst 1e9
set worst_pin ""
set under {}
set untimed {}
foreach name $names {
    set pin [get_pins -quiet [string map {\\ {} [ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "ECO change timing: pin $name is not in the layout"
    }
    set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        lappend untimed $name
        puts $report "$name\tuntimed"
        continue
    }
    set slack [expr {[get_property [lindex $paths 0] slack] * 1.0}]
    puts $report [format "%s\t%.2f" $name $slack]
    if {$slack < $floor} {
        lappend under $name
    }
    if {$slack < $worst} {
        set worst $slack
        set worst_pin $name
    }
}
close $report
if {$worst_pin ne ""} {
    report_checks -path_delay $side -through [get_pins [string map {\\ {} [ \\[ ] \\]} $worst_pin]] \
        -format full_clock_expanded -fields {slew cap fanout} > $work/change_path_${mode}_$corner.rpt
}

# A pin of the change that no path reaches has no timing to judge, and fails.
set verdict [expr {[llength $under] || [llength $untimed] || $worst_pin eq "" ? "FAIL" : "PASS"}]
set line [format "%s ECO change of %s, %s %s at %s, one corner: worst %s at %s over %d pins, floor %s ps, %d under, %d untimed" \
    $verdict $level $mode $check $corner [expr {$worst_pin eq "" ? "none" : [format %+.2f $worst]}] \
    [expr {$worst_pin eq "" ? "-" : $worst_pin}] [llength $names] $floor [llength $under] [llength $untimed]]
puts $line
set stream [open $work/change_${mode}_$corner.txt w]
puts $stream $line
close $stream
if {$verdict eq "FAIL"} {
    exit 1
}
