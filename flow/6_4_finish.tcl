# ============================================================================
# 6_4_finish.tcl    Fill, final database, netlist, parasitics and timing
# ============================================================================

source flow/common.tcl
source flow/checks.tcl
source flow/backend.tcl

read_db $build/6_3_droute.odb
read_libraries
read_tree_constraints

set reports $build/reports/final
file mkdir $reports

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every gap of every row gets a filler, so that wells and rails run through;
# the taps stay where they are.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies 1

# ----------------------------------------------------------------------------
# Checks of the routed layout
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $reports/route_drc.rpt
check_antennas -report_file $reports/antenna.rpt

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------

# Saved before extraction, which drops the router's patches
save_stage 6_final 1
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc

# ----------------------------------------------------------------------------
# Timing at SS and FF
# ----------------------------------------------------------------------------

# The router's own extraction spreads each wire's capacitance along it, and
# reads long straight wires up to 14 ps faster than sign-off, which puts a
# wire's whole capacitance at its far end. This report is a first look only;
# the next stage extracts the layout as sign-off does.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_4_finish.spef
read_spef $build/6_4_finish.spef
report_stage $reports
