# ============================================================================
# 6_1_cts.tcl    Clock tree, timing repair and legal placement
# ============================================================================

source flow/common.tcl
source flow/checks.tcl
source flow/backend.tcl

read_db $build/5_place.odb
read_libraries
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------------

# Each input port drives one buffer, so that the block's input pins load the
# top's drivers with one known cell; the clock port is left to the tree.
buffer_ports -inputs
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew
global_connect

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------

read_tree_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose
global_connect
check_supplies 1

# ----------------------------------------------------------------------------
# Timing at SS and FF
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage $build/reports/cts

save_stage 6_1_cts
