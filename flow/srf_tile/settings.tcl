# ============================================================================
# settings.tcl    Pair-force tile: settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site            asap7sc7p5t
set utilization     0.58
set aspect_ratio    1.0
set core_margin     2.16

# Core in whole sites and rows once the outline is frozen for the top; empty
# while it follows the synthesized area. Frozen at release 1.5's outline,
# 97.686 x 97.740 um, which the top's floorplan and grid are built around.
set core_sites      1729
set core_rows       346

# The tile holds no macros.
set macro_orientations {}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set bottom_layer        M2
set clock_bottom_layer  M4
set top_layer           M6
set pin_layer           M5
set supply_pin_layer    M6

# Edge of each signal port, by the first pattern that matches
set pin_edges {
    *  north
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Plain flip-flop and its scan twin, by drive strength
set scan_twins {
    DFFHQNx1  SDFHx1
    DFFHQNx2  SDFHx2
    DFFHQNx3  SDFHx3
}
set scan_enable     scan_en
set scan_chains {
    {scan_in  scan_out  *}
}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# Setup is repaired to the margin of the specification, section 13.2: the Vt
# stage's setup floor of 5 ps, plus the most that global route read better
# than the routed layout on sign-off's extraction over the endpoints within
# 40 ps of the routed worst slack. On the tile's layouts of the present flow
# global route read every such endpoint worse than routed, so nothing is
# added.
set place_density   0.65
set setup_margin    5

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare cells (specification, section 16). One cluster is two abutting rows
# of RVT cells, each row's inputs held by the low tie at its start; the high
# tie is a constant for a fix. The kit has no 2:1 mux, so a mux is an AO22
# with an inverter.
set spare_prefix    u_spare
set spare_flavour   R
set spare_rows {
    {TIELOx1 DFFHQNx1 INVx2 INVx2 NAND2x1 NAND2x1 NAND3x1 AND2x2 AND4x1 AO21x1 AO22x1 AO32x1}
    {TIELOx1 TIEHIx1 DFFHQNx1 BUFx2 NOR2x1 NOR2x1 NOR3x1 OR2x2 OR4x1 AO22x1 OA21x2 XOR2x1}
}

# Cluster centres in um, each with its region and the clock of its
# flip-flops: a 5 x 5 grid over the core at a pitch of 18.673 um, and four
# more on the line between the two north rows of the grid, over the slots
# and the drains.
set spare_sites {}
foreach y {11.497 30.170 48.843 67.516 86.190} {
    foreach x {11.497 30.170 48.843 67.516 86.190} {
        lappend spare_sites [list grid clk $x $y]
    }
}
foreach x {20.833 39.506 58.180 76.853} {
    lappend spare_sites [list control clk $x 76.853]
}

# Largest distance from a register to the nearest cluster centre, in um
set spare_reach     25

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock wires as set_wire_rc -clock takes them. This flow's estimates price
# clock nets on the layers that they will be routed on (clock_bottom_layer
# and up) with those layers' values, and say so in every stage's log (as of
# run 18), so the setting serves only an estimate that takes it.
set clock_wire_layer    M5

# LVT buffers keep the insertion delay short, and a few hundred of them leave
# the flavour mix as it is.
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_max_skew      25
set clock_max_slew      60

# Hold inside the tile reads a few ps worse under the top's flat timing than
# alone, so hold is repaired to a margin.
set hold_margin         10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set routing_adjustment  0.25

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Plain fillers only, since decap cells put in after routing can break the
# spacing to wires. A gap takes the flavour of its neighbours' implant, so
# each flavour has its own.
set fill_cells          {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
