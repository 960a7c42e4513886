# ============================================================================
# wire_rc_estimate.tcl    Global-route estimate of a layout on the kit's
#                         wire values, written as SPEF
# ============================================================================

source flow/common.tcl

read_libraries
read_db $::env(WIRE_RC_DB)

# The kit's values alone, not the level's scaled ones, so that the ratios
# are always taken against the kit.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing -spef_file $::env(WIRE_RC_SPEF)
puts "Estimate: $::env(WIRE_RC_SPEF)"
