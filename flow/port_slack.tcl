# ============================================================================
# port_slack.tcl    Worst setup and hold slack at every port
# ============================================================================

source flow/handoff_timing.tcl

set_thread_count $::env(THREADS)
read_corner_libraries $::env(PORT_LIBS) $::env(PORT_WORK)

# A netlist with Liberty views stands in for a layout where one is named.
if {[info exists ::env(PORT_NETLIST)] && $::env(PORT_NETLIST) ne ""} {
    read_verilog $::env(PORT_NETLIST)
    link_design $::env(PORT_TOP)
    set ::clock_tree_built 1
    read_sdc $::env(PORT_SDC)
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
    set_operating_conditions -analysis_type on_chip_variation
} else {
    read_final_timing $::env(PORT_DB) $::env(PORT_SPEF) $::env(PORT_SDC)
}

# ----------------------------------------------------------------------------
# Slack by port
# ----------------------------------------------------------------------------

# An input's slack is the worst of the paths from it, an output's that of
# the paths to it; times in ps.
set stream [open $::env(PORT_SLACK) w]
puts $stream [join {port direction setup hold} \t]
set timed 0
foreach port [data_ports] {
    set row [list [get_full_name $port] [get_property $port direction]]
    foreach side {slack_max slack_min} {
        set slack [get_property $port $side]
        if {[string is double -strict $slack] && abs($slack) < 1e20} {
            lappend row [format %.3f $slack]
            incr timed
        } else {
            lappend row none
        }
    }
    puts $stream [join $row \t]
}
close $stream
if {!$timed} {
    error "no port has a slack"
}
puts "Port slack: $::env(PORT_SLACK), $timed slacks"
