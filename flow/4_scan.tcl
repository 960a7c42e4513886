# ============================================================================
# 4_scan.tcl    Scan flops in place of plain ones, chains by name
# ============================================================================

source flow/common.tcl
source flow/scan.tcl
if {[file exists flow/$level/scan.tcl]} {
    source flow/$level/scan.tcl
}

read_db $build/3_pdn.odb
read_libraries

swap_scan_flops

# Chains in name order for now; placement stitches them again by location.
stitch_scan_chains 0

# New cells join the supplies
global_connect

save_stage 4_scan
