# ============================================================================
# 6_2_groute.tcl    Global route and repair on its parasitics
# ============================================================================

source flow/common.tcl
source flow/checks.tcl
source flow/backend.tcl

read_db $build/6_1_cts.odb
read_libraries
read_tree_constraints

# The global routes are priced by the kit's extraction rules, which sign-off
# extracts with, not by the layer values: on the layer values the tree's
# estimate put the skew of the top's worst paths up to 30 ps off the routed
# layout's (specification, section 13.2).
global_route_estimate_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

set reports $build/reports/groute
file mkdir $reports

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
with_output_to_variable text {
    report_worst_slack -max -digits 1
}
puts "Setup at global route before repair: [string trim $text]"
global_route -start_incremental
# A port that the constraints hold constant (the scan enable) leaves its
# nets without slew in the timing, so repair would not hold them to the slew
# limit that sign-off holds every net to. A level that names such ports in
# limit_repair_ports frees them for the repair of limits alone, and holds
# them at 0 again, as the functional constraints do.
if {[info exists limit_repair_ports]} {
    unset_case_analysis [get_ports $limit_repair_ports]
}
repair_design
if {[info exists limit_repair_ports]} {
    set_case_analysis 0 [get_ports $limit_repair_ports]
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose
check_supplies 1

# ----------------------------------------------------------------------------
# Timing at SS and FF
# ----------------------------------------------------------------------------

# The stage's own estimate is written per corner (estimate_slow.spef,
# estimate_fast.spef) for the correlation with the routed layout: an
# estimate made anew from the saved guides reads the top up to 14 ps
# differently.
estimate_parasitics -global_routing -spef_file $reports/estimate.spef
report_stage $reports

save_stage 6_2_groute
