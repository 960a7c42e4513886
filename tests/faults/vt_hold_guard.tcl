# ============================================================================
# vt_hold_guard.tcl    The Vt stage's hold guard, one corner a session
# ============================================================================

# tclsh tests/faults/vt_hold_guard.tcl CASE
#
# Feeds the Vt stage's hold guard (vt_hold_failures in flow/routed.tcl) the
# endpoints at FF of a timing session of the fast corner alone, worst
# first, and its floor, and prints its verdict as the stage would act on
# it: PASS, or FAIL with the endpoints under the floor, and exit status 1.
#   kept    the worst endpoint at 5.02 ps over a floor of 4.95 ps: the
#           guard must pass it
#   under   two endpoints at 4.90 and 3.10 ps under that floor, as a swap
#           that a session of both corners read 0.9 ps better could leave
#           them: the guard must fail it

source [file join [file dirname [info script]] .. .. flow routed.tcl]

set floor 4.95
set cases {
    kept {
        {u_core/r_reg[3]/D 5.02} {u_core/r_reg[4]/D 6.40} {res_data[7] 9.81}
    }
    under {
        {u_core/r_reg[3]/D 3.10} {res_data[7] 4.90} {u_core/r_reg[4]/D 6.40}
    }
}

if {$argc != 1 || ![dict exists $cases [lindex $argv 0]]} {
    puts stderr "usage: tclsh vt_hold_guard.tcl [join [dict keys $cases] |]"
    exit 2
}
set failures [vt_hold_failures [dict get $cases [lindex $argv 0]] $floor]
if {[llength $failures]} {
    puts "FAIL Vt hold guard ([lindex $argv 0]): [join $failures {; }]"
    exit 1
}
puts "PASS Vt hold guard ([lindex $argv 0]): no endpoint under $floor ps"
