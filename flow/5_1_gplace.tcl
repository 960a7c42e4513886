# ============================================================================
# 5_1_gplace.tcl    Global placement, scan stitching and spare cells
# ============================================================================

source flow/common.tcl
source flow/scan.tcl
if {[file exists flow/$level/scan.tcl]} {
    source flow/$level/scan.tcl
}
source flow/checks.tcl
source flow/spares.tcl

read_db $build/4_scan.odb
read_libraries
read_constraints

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------

stitch_scan_chains 1
global_connect

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The clusters go in after the chains are stitched, so that no spare joins
# one, and before legalization, which moves the placed cells off them.
insert_spares

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
check_constrained
check_supplies 0
check_macros $macro_orientations

report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1

save_stage 5_1_gplace 1
write_verilog $build/5_1_gplace.v
