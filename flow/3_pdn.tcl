# ============================================================================
# 3_pdn.tcl    Power grid
# ============================================================================

source flow/common.tcl

read_db $build/2_floorplan.odb
read_libraries

source flow/$level/pdn.tcl
pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 3_pdn
