# ============================================================================
# 6_2_groute.tcl    Global route and repair on its parasitics
# ============================================================================

source flow/common.tcl
source flow/checks.tcl
source flow/backend.tcl

read_db $build/6_1_cts.odb
read_libraries
read_tree_constraints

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
global_route -start_incremental
repair_design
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

estimate_parasitics -global_routing
report_stage $reports

save_stage 6_2_groute
