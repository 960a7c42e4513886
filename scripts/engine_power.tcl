# ============================================================================
# engine_power.tcl    Tile power at TT from simulated activity
# ============================================================================

set label   $::env(POWER_LABEL)
set reports $::env(POWER_REPORTS)

proc fail {text} {
    puts "FAIL engine power $::label: $text"
    exit 1
}

set_thread_count $::env(POWER_THREADS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries, netlist, parasitics and constraints
# ----------------------------------------------------------------------------

foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)

# The functional clock, at the period that the workload runs
set clock [get_clocks -quiet $::env(POWER_CLOCK)]
if {[llength $clock] != 1} {
    fail "no clock $::env(POWER_CLOCK) in $::env(POWER_SDC)"
}
set period [get_property $clock period]
if {abs($period - $::env(POWER_PERIOD)) > 0.5} {
    fail "clock $::env(POWER_CLOCK) at $period, not $::env(POWER_PERIOD)"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $reports/annotation.rpt

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power -digits 6 > $reports/total.rpt
report_power -digits 6 -format json > $reports/total.json
report_power -instances [get_cells *] -digits 9 -format json > $reports/instances.json
puts "ENGINE POWER DONE"
