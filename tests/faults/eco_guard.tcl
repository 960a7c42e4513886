# ============================================================================
# eco_guard.tcl    The ECO stage's guard on figures before and after a repair
# ============================================================================

# tclsh tests/faults/eco_guard.tcl CASE
#
# Feeds the guard of the ECO stage (eco_guard_failures in flow/routed.tcl)
# the figures of a repair and prints its verdict as the stage would act on
# it: PASS, or FAIL with each figure that got worse, and exit status 1.
#   kept    setup and hold under their floors but not worse, nothing else
#           changed: the guard must pass it
#   worse   setup pushed under zero, two more pins over a limit and one
#           more router violation: the guard must fail it
#   shift   hold in shift with scan enable free pushed under zero, all
#           else kept: the guard must fail it

source [file join [file dirname [info script]] .. .. flow routed.tcl]

set cases {
    kept {
        before {setup_ss 3.20 hold_ff 4.10 limits 0 route 0}
        after  {setup_ss 4.80 hold_ff 4.10 limits 0 route 0}
    }
    worse {
        before {setup_ss 3.20 hold_ff 4.10 limits 0 route 0}
        after  {setup_ss -1.50 hold_ff 4.60 limits 2 route 1}
    }
    shift {
        before {setup_ss 3.20 hold_ff 4.10 shift_hold_ff 1.66 limits 0 route 0}
        after  {setup_ss 3.20 hold_ff 4.10 shift_hold_ff -0.40 limits 0 route 0}
    }
}

if {$argc != 1 || ![dict exists $cases [lindex $argv 0]]} {
    puts stderr "usage: tclsh eco_guard.tcl [join [dict keys $cases] |]"
    exit 2
}
set case [dict get $cases [lindex $argv 0]]
set failures [eco_guard_failures [dict get $case before] [dict get $case after]]
if {[llength $failures]} {
    puts "FAIL ECO guard ([lindex $argv 0]): [join $failures {; }]"
    exit 1
}
puts "PASS ECO guard ([lindex $argv 0]): no figure worse than before"
