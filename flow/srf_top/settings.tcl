# ============================================================================
# settings.tcl    Force engine top: settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site            asap7sc7p5t
set aspect_ratio    0.5
set core_margin     2.16

# Tile array of two rows and four columns, west to east. The column pitch is
# rounded up to the grid of the tile's pins, which leaves 5.724 um between
# columns, under the specification's 12 um.
set tile_master     srf_tile
set tile_columns    4
set column_channel  5.40
set row_channel     5.40

# Strips north and south of the array carry each row's trunk and reduction
# chain, and the north strip also the register file and crossings.
set strip_height    25.0

# West and east regions beside the array, each with two SRAMs. The east
# region takes the rest of the 2:1 die, which leaves it the wider one for the
# force output.
set sram_master     fakeram_256x128
set west_width      42.0

# Synthesized cells over the core left free by the tiles and SRAMs. The die
# follows from the tile array and the 2:1 ratio, so this is a result and not
# a target.
set utilization     0.09

# Tiles face north (R0) or south (MX), west SRAMs face east (MY), east SRAMs
# face west (R0).
set macro_orientations {R0 MX MY}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Clock nets route on M6 and M7, where the router puts the trunks anyway.
# With M4 allowed, global routing priced 59% of the trunks on the thin
# layers, read the tree 110 ps slower and 90 ps more skewed than routed, and
# hold repair padded the strips with 4,500 buffers against that skew.
set bottom_layer        M2
set clock_bottom_layer  M6
set top_layer           M7
set supply_pin_layer    M9

# Pins across the north and south edges on M5, across the west and east
# edges on M4
set pin_layer           M5
set side_pin_layer      M4

# Edge of each signal port, by the first pattern that matches
set pin_edges {
    clk        west
    rst_n      west
    creq_*     west
    part_*     west
    force_*    east
    s_axi_*    north
    irq        north
    aclk       north
    aresetn    north
    scan_*     south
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

# The top's own chains, each with the clock of its registers. Chains 2 and 3
# run through the tiles and are joined in the RTL.
set scan_chains {
    {scan_in[0]  scan_out[0]  aclk}
    {scan_in[1]  scan_out[1]  clk}
}

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# Setup is repaired at placement, after the tree and at global route to the
# margin of the specification, section 13.2: the Vt stage's setup floor of
# 5 ps, plus the most that global route read better than the routed layout
# on sign-off's extraction, over the endpoints within 40 ps of the routed
# worst slack of the layouts of the present flow (15.8 ps, at the scan input
# of tile 0), rounded up. On average global route read those endpoints from
# 23 ps worse to 9 ps better than routed, layout by layout.
set place_density   0.60
set setup_margin    21

# The scan enable's tree crosses the die, and with the layout tool's
# crosstalk buffering off nothing held it to the slew limit: 32 pins of it
# were over 320 ps at SS in sign-off (run 33, first run). Repair at global
# route frees it for the repair of limits (6_2_groute.tcl). The tile's tree
# is short and met the limit (run 32), and the tile leaves it under case
# analysis.
set limit_repair_ports {scan_en}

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
# flip-flops. Strips: every 40 um along the middle of each strip. Row
# channel: every 40 um along it. West and east regions: every 34 um beside
# the SRAMs, in one column west and two east, and three between each pair of
# SRAMs. Control: four at the register file and the crossings and one under
# the register interface's pins (on aclk), the scheduler and the readout.
set spare_sites {}
foreach x {40 80 120 160 200 240 280 320 360 400 440 480} {
    lappend spare_sites [list north clk $x 241.92]
    lappend spare_sites [list south clk $x 15.12]
}
foreach x {64 104 144 184 224 264 304 344 384 424} {
    lappend spare_sites [list channel clk $x 128.52]
}
foreach y {46 80 114 148 182 216} {
    lappend spare_sites [list west clk 31.7 $y]
    lappend spare_sites [list east clk 466 $y]
    lappend spare_sites [list east clk 488 $y]
}
foreach y {100 128.5 157} {
    lappend spare_sites [list west clk 10.5 $y]
    lappend spare_sites [list east clk 503.5 $y]
}
lappend spare_sites {control aclk 45 232} {control aclk 38 200} {control aclk 28 228} {control aclk 46 214} \
    {control aclk 62 241.92} \
    {control clk 20 165} {control clk 38 136}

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

# LVT buffers keep the insertion delay short. The skew bound keeps the port
# registers within 30 ps of the mean arrival that the port budgets count from.
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_max_skew      25
set clock_max_slew      60

# Each SRAM's clock buffer hangs this many levels above the register tree's
# leaf beside it.
set sram_clock_levels   2

# Hold is repaired at FF to a margin, since flat timing with the tiles'
# netlists reads a few ps worse than their views.
set hold_margin         10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set routing_adjustment  0.25
set route_time_limit    3600

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Plain fillers only, since decap cells put in after routing can break the
# spacing to wires. The rows hold all three flavours, and a gap takes a
# filler of its neighbours' implant.
set fill_cells          {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
