# ============================================================================
# pdn.tcl    Force engine top: M8 and M9 mesh, cell grid, macro stacks
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Mesh and cell grid
# ----------------------------------------------------------------------------

# M7, M8 and M9 run over the whole die, tiles and SRAMs included. M1 to M6
# serve the top's own rows and stop at the macros, which block those layers.
# The M9 straps are the supply pins, and the bumps land on them. M8 and M9
# carry a pair of 1.7 um straps every 5.4 um, twice the pairs of a 10.8 um
# pitch, since the tiles' current crosses the mesh to them; with 1.6 um
# straps every 10.8 um VDD dropped 2.45% against the top's 2%. Straps over
# 1 um wide need 1 um between them.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.416 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid top -layer M8 -width 1.7   -spacing 1.0   -pitch 5.4  -offset 1.300
add_pdn_stripe -grid top -layer M9 -width 1.7   -spacing 1.0   -pitch 5.4  -offset 1.300

# The kit's spacing rules for V6 and V8 need cuts further apart than the
# default arrays.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# The tile's supply pins are its M6 straps; the mesh's M7 straps cross them.
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The SRAM's supply pins are M4 rails across its width. M5 straps over it
# meet each rail and reach the mesh's M7 straps through M6.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid srams -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.600
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
