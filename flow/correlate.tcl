# ============================================================================
# correlate.tcl    Endpoint slack of a layout under given parasitics
# ============================================================================

source flow/common.tcl

set corner    $::env(CORRELATE_CORNER)
set side      [expr {$corner eq "FF" ? "min" : "max"}]
set table     $::env(CORRELATE_TABLE)

# ----------------------------------------------------------------------------
# Layout, one corner and its parasitics
# ----------------------------------------------------------------------------

# One corner a session, as sign-off times it. A session of the shift mode
# with scan enable free (CORRELATE_LIBRARY_COPIES, a folder) reads the layout
# as the own check of scan enable does: the clock gate's mended copy, and the
# parasitics before the constraints, from which the input budgets take their
# reference register. Read after the constraints, as below, they give that
# mode's scan enable another reference and 6.65 ps less hold (the top of
# release 1.6.1).
if {[info exists ::env(CORRELATE_LIBRARY_COPIES)] && $::env(CORRELATE_LIBRARY_COPIES) ne ""} {
    source flow/handoff_timing.tcl
    read_corner_libraries $::env(CORRELATE_LIBS) $::env(CORRELATE_LIBRARY_COPIES)
    read_final_timing $::env(CORRELATE_DB) $::env(CORRELATE_SPEF) $::env(SDC)
} else {
    foreach library $::env(CORRELATE_LIBS) {
        read_liberty $library
    }
    read_db $::env(CORRELATE_DB)
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    # A globally routed database is timed on the estimate that its stage
    # wrote, so that its slack is the stage's own.
    read_spef $::env(CORRELATE_SPEF)
}
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Slack by endpoint
# ----------------------------------------------------------------------------

# The worst path to each endpoint, worst first
set output [open $table w]
puts $output "endpoint\tslack_ps"
foreach path [find_timing_paths -path_delay $side -group_path_count $::env(CORRELATE_COUNT) \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    puts $output "[get_full_name $pin]\t[format %.2f [expr {[get_property $path slack] * 1.0}]]"
}
close $output
puts "Endpoints: $table"

# ----------------------------------------------------------------------------
# Paths under a slack
# ----------------------------------------------------------------------------

# Where CORRELATE_PATHS is given, the full path to each endpoint under
# CORRELATE_PATHS_FLOOR (ps), its clock paths included, worst first and at
# most 200, as this session times it
if {[info exists ::env(CORRELATE_PATHS)] && $::env(CORRELATE_PATHS) ne ""} {
    set output [open $::env(CORRELATE_PATHS) w]
    set count 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max [expr {$::env(CORRELATE_PATHS_FLOOR) - 0.001}]] {
        set pin [get_property $path endpoint]
        with_output_to_variable text {
            report_checks -path_delay $side -to $pin -format full_clock_expanded
        }
        puts $output $text
        incr count
    }
    close $output
    puts "Paths: $::env(CORRELATE_PATHS), $count endpoints under $::env(CORRELATE_PATHS_FLOOR) ps"
}
