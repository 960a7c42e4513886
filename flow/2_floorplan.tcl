# ============================================================================
# 2_floorplan.tcl    Die, rows, tracks, pins and taps
# ============================================================================

source flow/common.tcl

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_libraries
read_verilog $build/1_synth.v
link_design $level
read_constraints

# ----------------------------------------------------------------------------
# Die and rows
# ----------------------------------------------------------------------------

source flow/$level/floorplan.tcl

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source flow/$level/pins.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

report_design_area
save_stage 2_floorplan
