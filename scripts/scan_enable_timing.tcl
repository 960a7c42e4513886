# ============================================================================
# scan_enable_timing.tcl    Scan enable into every register in shift
# ============================================================================

# One corner a session: setup at SS, hold at FF. The level's shift
# constraints are read with any constraints after them that free scan
# enable (SCAN_ENABLE_SDC, a list), and the worst path from scan enable into
# each clock's registers must have no negative slack.

source flow/handoff_timing.tcl

set level  $::env(SCAN_ENABLE_LEVEL)
set corner $::env(SCAN_ENABLE_CORNER)
set work   $::env(SCAN_ENABLE_WORK)
file mkdir $work
set_thread_count $::env(THREADS)

# The constraints in order, as one file that sources each
set sdc $work/shift_scan_enable.sdc
set stream [open $sdc w]
foreach file $::env(SCAN_ENABLE_SDC) {
    if {![file readable $file]} {
        error "$file cannot be read"
    }
    puts $stream "source [file normalize $file]"
}
close $stream

read_corner_libraries $::env(SCAN_ENABLE_LIBS) $work
read_final_timing $::env(SCAN_ENABLE_DB) $::env(SCAN_ENABLE_SPEF) $sdc

# ----------------------------------------------------------------------------
# Worst path into each clock
# ----------------------------------------------------------------------------

set side [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set report [open $work/scan_enable_$corner.rpt w]
set failed 0
set clocks 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -from [get_ports scan_en] -to $clock -path_delay $side \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        continue
    }
    incr clocks
    set worst [lindex $paths 0]
    set slack [expr {[get_property $worst slack] * 1.0}]
    set endpoint [get_full_name [get_property $worst endpoint]]
    set count [llength [find_timing_paths -from [get_ports scan_en] -to $clock -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1]]
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    if {$slack < 0} {
        incr failed
    }
    set line [format "%s scan enable %s %s at %s into %s: %+.2f ps at %s, %d endpoints" \
        $verdict $level $check $corner $name $slack $endpoint $count]
    puts $line
    puts $report $line
}
close $report
report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 2 -fields {slew cap fanout} \
    > $work/scan_enable_paths_$corner.rpt

# A scan enable held constant, or one that reaches no register, is no pass.
if {$clocks == 0} {
    puts "FAIL scan enable $level $check at $corner: no path from scan_en to any register"
    exit 1
}
if {$failed} {
    exit 1
}
