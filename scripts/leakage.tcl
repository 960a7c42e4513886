# ============================================================================
# leakage.tcl    Leakage of every cell of a netlist by corner
# ============================================================================

set top     $::env(LEAKAGE_TOP)
set netlist $::env(LEAKAGE_NETLIST)
set sdc     $::env(LEAKAGE_SDC)
set corners $::env(LEAKAGE_CORNERS)
set reports $::env(LEAKAGE_REPORTS)

proc fail {text} {
    puts "FAIL leakage $::top: $text"
    exit 1
}

set_thread_count $::env(LEAKAGE_THREADS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries, netlist and constraints
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(LEAKAGE_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}

read_verilog $netlist
link_design $top

# The clocks and the case analysis set the duty of their pins.
if {$sdc ne ""} {
    read_sdc $sdc
}

# Every input at duty 0.5, the timer's default, which the Vt stage takes too
set_power_activity -input -activity 0.1 -duty 0.5

# ----------------------------------------------------------------------------
# Cells with a Liberty view
# ----------------------------------------------------------------------------

# Fillers and taps have none and link as empty boxes.
set viewed {}
set cells {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![dict exists $viewed $master]} {
        dict set viewed $master [llength [get_lib_cells -quiet */$master]]
    }
    if {[dict get $viewed $master]} {
        lappend cells $cell
    }
}
if {![llength $cells]} {
    fail "no cell of $netlist has a Liberty view"
}

# ----------------------------------------------------------------------------
# Power by corner
# ----------------------------------------------------------------------------

foreach corner $corners {
    report_power -corner $corner -digits 6 > $reports/$corner.total.rpt
    report_power -corner $corner -instances $cells -digits 6 > $reports/$corner.cells.rpt
}
puts "LEAKAGE DONE [llength $cells] cells"
