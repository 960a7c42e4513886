# ============================================================================
# 6_3_droute.tcl    Detailed route on M2 to M6 and antenna check
# ============================================================================

source flow/common.tcl
source flow/checks.tcl
source flow/backend.tcl

read_db $build/6_2_groute.odb
read_libraries
read_tree_constraints

set reports $build/reports/droute
file mkdir $reports

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules, so the check is expected
# to find nothing and no diodes are put in.
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas} {
    error "antennas: $antennas violations after detailed route"
}

save_stage 6_3_droute
