# ============================================================================
# change.tcl    Release 1.7.1 change: SHIFT 14 and 15 refused, ID revision 2
# ============================================================================

# A KCFG write with wstrb bit 0 set and SHIFT 14 or 15 is refused with SLVERR
# and writes no lane of KCFG; ID carries revision 2 (specification, section
# 17). KCFG's lane k clock gate opens on E AND strobe k OR NOT rst, where E
# is the configuration write of KCFG. With S the SHIFT test on the held or
# presented write data and R = strobe 0 AND S:
#
#   E at the four lane enables      E AND NOT R
#   bresp bit 1                     D OR (E AND rst AND R)
#   read data bit 8                 D AND NOT ID
#   read data bit 9                 D OR (ID AND rst)
#
# The logic is mapped onto release 1.7's spare cells, and the layout keeps
# every cell where it stands. Every released net that the change joins runs
# on M5 or below.

# Highest layer that the change may route on: every layer from V5 up stays
# as released.
set eco_top_layer M5

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# Signal, kind and the register, clock gate or port that gives it. A
# register is named by its RTL name, to which synthesis may have added a
# suffix after a $. Kinds: qn, a register's inverted output (the registers
# keep only QN); d, the net at a register's D pin before the change;
# enable, the net at a clock gate's enable pin; port, an input port's own
# net; buffered, an input port's signal after its input buffer, on a copy
# in the buffer's tree that has no wire above the change's top layer where
# there is one; shared, the one input net that the drivers of the named enables all
# read, other than the inverted fabric reset (rst_n through buffers and
# inverters); own, the input net of the first named enable's driver that no
# other of them reads.
set eco_leaves {
    rst_n    qn      {u_reset_sync.u_fabric_in_aclk.q}
    wf_n     qn      {u_regfile.w_full}
    h1_n     qn      {u_regfile.u_w_hold.q[1]}
    h2_n     qn      {u_regfile.u_w_hold.q[2]}
    h3_n     qn      {u_regfile.u_w_hold.q[3]}
    p1       d       {u_regfile.u_w_hold.q[1]}
    p2       d       {u_regfile.u_w_hold.q[2]}
    p3       d       {u_regfile.u_w_hold.q[3]}
    ena0     enable  {u_regfile.g_config[3].g_lane[0].g_stored.u_lane.u_gate.u_icg}
    ena1     enable  {u_regfile.g_config[3].g_lane[1].g_stored.u_lane.u_gate.u_icg}
    ena2     enable  {u_regfile.g_config[3].g_lane[2].g_stored.u_lane.u_gate.u_icg}
    ena3     enable  {u_regfile.g_config[3].g_lane[3].g_stored.u_lane.u_gate.u_icg}
    write    shared  {ena0 ena1 ena2 ena3}
    strobe0  own     {ena0 ena1 ena2 ena3}
    d_bresp  d       {u_regfile.s_axi_bresp[1]}
    d8       d       {u_regfile.u_read_data.q[8]}
    d9       d       {u_regfile.u_read_data.q[9]}
    a0       buffered {s_axi_araddr[0]}
    a1       buffered {s_axi_araddr[1]}
    a2       buffered {s_axi_araddr[2]}
    a3       buffered {s_axi_araddr[3]}
    a4       buffered {s_axi_araddr[4]}
    a5       buffered {s_axi_araddr[5]}
    a6       buffered {s_axi_araddr[6]}
    a7       buffered {s_axi_araddr[7]}
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# Output signal, function and input signals, in the order of the logic. The
# functions and the spare cells that serve them are the ECO stage's.
set eco_gates {
    held_ones    NOR3   {h1_n h2_n h3_n}
    shown_ones   AND3   {p1 p2 p3}
    wf           INV    {wf_n}
    shift_ones   MUX    {wf held_ones wf_n shown_ones}
    refuse_n     NAND2  {strobe0 shift_ones}
    write_kept   AND2   {write refuse_n}
    refuse       INV    {refuse_n}
    rst          INV    {rst_n}
    refused      AND3   {write rst refuse}
    bresp_d      OR2    {d_bresp refused}
    id_75        NOR2   {a7 a5}
    id_42        NOR2   {a4 a2}
    id_10        NOR2   {a1 a0}
    id_part      AND4   {a6 id_75 id_42 id_10}
    id           AND2   {id_part a3}
    id_n         INV    {id}
    rdata8_d     AND2   {d8 id_n}
    rdata9_d     AO21   {id rst d9}
}

# ----------------------------------------------------------------------------
# Changed pins
# ----------------------------------------------------------------------------

# Leaf, the new signal that takes its place, and where: drivers (the
# leaf's pins on the drivers of the named nets) or register (the D pin of
# the leaf's register).
set eco_moves {
    write    write_kept  {drivers ena0 ena1 ena2 ena3}
    d_bresp  bresp_d     {register}
    d8       rdata8_d    {register}
    d9       rdata9_d    {register}
}
