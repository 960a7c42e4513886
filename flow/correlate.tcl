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

# One corner a session, as sign-off times it
foreach library $::env(CORRELATE_LIBS) {
    read_liberty $library
}
read_db $::env(CORRELATE_DB)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# A globally routed database is timed on the estimate that its stage wrote,
# so that its slack is the stage's own.
read_spef $::env(CORRELATE_SPEF)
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
