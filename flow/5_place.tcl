# ============================================================================
# 5_place.tcl    Placement repair, legal placement and timing report
# ============================================================================

source flow/common.tcl
source flow/checks.tcl

read_db $build/5_1_gplace.odb
read_libraries
read_constraints

set reports $build/reports/place
file mkdir $reports

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose
global_connect
check_supplies 1

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -digits 1 \
    -fields {slew cap fanout} > $reports/setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/hold_paths.rpt
report_worst_slack -max -digits 1 > $reports/summary.rpt
report_tns -max -digits 1        >> $reports/summary.rpt
report_worst_slack -min -digits 1 >> $reports/summary.rpt
report_design_area               >> $reports/summary.rpt
report_cell_usage -verbose > $reports/cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
puts [read [open $reports/summary.rpt]]

save_stage 5_place 1
write_verilog $build/5_place.v
