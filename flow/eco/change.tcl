# ============================================================================
# change.tcl    Release 1.5 change: START while BUSY refused, ID revision
# ============================================================================

# The change adds logic in front of the D pins of three registers of the
# register file and changes no other cell (interface, sections 5.2, 5.3 and
# 7). With R = a write of CTRL with START in byte lane 0 that acts while BUSY
# reads 1 and the fabric end is out of reset:
#
#   bresp[1]   next = old next | R            the write answers SLVERR
#   irq_enable next = R ? irq_enable : old    IRQ_EN keeps its value
#   rdata[8]   next = old next | ID read      revision 1 in ID bits 15:8
#
# The logic is built from the registers' outputs and the ports' input
# buffers, which keep their names, so that no cell of the released netlist
# is moved, resized or removed. The registers hold their value inverted at
# QN, so most leaves come in inverted.

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------

# Name of the signal, kind (qn: a register's inverted output, d: the net at
# a register's D pin before the change, port: the net after an input port's
# buffer) and the register or port
set eco_leaves {
    fabric_reset_n  qn   {u_reset_sync.u_fabric_in_aclk.q$_DFF_P_}
    aw_full_n       qn   {u_regfile.aw_full$_SDFFE_PP0P_}
    w_full_n        qn   {u_regfile.w_full$_SDFFE_PP0P_}
    bvalid_n        qn   {u_regfile.s_axi_bvalid$_SDFFE_PP0P_}
    held_address_n0 qn   {u_regfile.u_aw_address.q[0]$_DFF_P_}
    held_address_n1 qn   {u_regfile.u_aw_address.q[1]$_DFF_P_}
    held_address_n2 qn   {u_regfile.u_aw_address.q[2]$_DFF_P_}
    held_address_n3 qn   {u_regfile.u_aw_address.q[3]$_DFF_P_}
    held_address_n4 qn   {u_regfile.u_aw_address.q[4]$_DFF_P_}
    held_address_n5 qn   {u_regfile.u_aw_address.q[5]$_DFF_P_}
    held_address_n6 qn   {u_regfile.u_aw_address.q[6]$_DFF_P_}
    held_address_n7 qn   {u_regfile.u_aw_address.q[7]$_DFF_P_}
    held_strobe_n   qn   {u_regfile.u_w_hold.q[32]$_DFF_P_}
    held_data_n     qn   {u_regfile.u_w_hold.q[0]$_DFF_P_}
    busy_seen_n     qn   {u_cdc.u_busy_sync.q$_DFF_P_}
    start_request_n qn   {u_cdc.start_request$_SDFFE_PP0P_}
    start_ack_n     qn   {u_cdc.u_start_acknowledge_sync.q$_DFF_P_}
    irq_enable_n    qn   {u_regfile.irq_enable$_SDFFE_PP0P_}
    bresp_next      d    {u_regfile.s_axi_bresp[1]$_SDFFE_PP0P_}
    irq_enable_next d    {u_regfile.irq_enable$_SDFFE_PP0P_}
    rdata_next      d    {u_regfile.u_read_data.q[8]$_SDFF_PP0_}
    awvalid         port {s_axi_awvalid}
    wvalid          port {s_axi_wvalid}
    awaddr0         port {s_axi_awaddr[0]}
    awaddr1         port {s_axi_awaddr[1]}
    awaddr2         port {s_axi_awaddr[2]}
    awaddr3         port {s_axi_awaddr[3]}
    awaddr4         port {s_axi_awaddr[4]}
    awaddr5         port {s_axi_awaddr[5]}
    awaddr6         port {s_axi_awaddr[6]}
    awaddr7         port {s_axi_awaddr[7]}
    wstrb0          port {s_axi_wstrb[0]}
    wdata0          port {s_axi_wdata[0]}
    araddr0         port {s_axi_araddr[0]}
    araddr1         port {s_axi_araddr[1]}
    araddr2         port {s_axi_araddr[2]}
    araddr3         port {s_axi_araddr[3]}
    araddr4         port {s_axi_araddr[4]}
    araddr5         port {s_axi_araddr[5]}
    araddr6         port {s_axi_araddr[6]}
    araddr7         port {s_axi_araddr[7]}
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# Instance, cell and pin connections; an output names a new net, which is
# the instance's name without its u_ prefix. All cells are RVT.
set eco_cells {
    u_eco_awaddr_low    OR4x1_ASAP7_75t_R   {A awaddr0 B awaddr1 C awaddr2 D awaddr3 Y eco_awaddr_low}
    u_eco_awaddr_high   OR4x1_ASAP7_75t_R   {A awaddr4 B awaddr5 C awaddr6 D awaddr7 Y eco_awaddr_high}
    u_eco_awaddr_zero   NOR2x1_ASAP7_75t_R  {A eco_awaddr_low B eco_awaddr_high Y eco_awaddr_zero}
    u_eco_held_low      AND4x1_ASAP7_75t_R  {A held_address_n0 B held_address_n1 C held_address_n2 D held_address_n3 Y eco_held_low}
    u_eco_held_high     AND4x1_ASAP7_75t_R  {A held_address_n4 B held_address_n5 C held_address_n6 D held_address_n7 Y eco_held_high}
    u_eco_aw_full       INVx1_ASAP7_75t_R   {A aw_full_n Y eco_aw_full}
    u_eco_ctrl_address  AO32x1_ASAP7_75t_R  {A1 eco_aw_full A2 eco_held_low A3 eco_held_high B1 aw_full_n B2 eco_awaddr_zero Y eco_ctrl_address}
    u_eco_held_start    NOR2x1_ASAP7_75t_R  {A held_strobe_n B held_data_n Y eco_held_start}
    u_eco_w_full        INVx1_ASAP7_75t_R   {A w_full_n Y eco_w_full}
    u_eco_start_bit     AO32x1_ASAP7_75t_R  {A1 w_full_n A2 wstrb0 A3 wdata0 B1 eco_w_full B2 eco_held_start Y eco_start_bit}
    u_eco_fabric_run    INVx1_ASAP7_75t_R   {A fabric_reset_n Y eco_fabric_run}
    u_eco_aw_present    AO31x2_ASAP7_75t_R  {A1 awvalid A2 eco_fabric_run A3 bvalid_n B eco_aw_full Y eco_aw_present}
    u_eco_w_present     AO31x2_ASAP7_75t_R  {A1 wvalid A2 eco_fabric_run A3 bvalid_n B eco_w_full Y eco_w_present}
    u_eco_idle          AND3x1_ASAP7_75t_R  {A busy_seen_n B start_request_n C start_ack_n Y eco_idle}
    u_eco_busy_run      NOR2x1_ASAP7_75t_R  {A fabric_reset_n B eco_idle Y eco_busy_run}
    u_eco_refused       AND5x1_ASAP7_75t_R  {A eco_aw_present B eco_w_present C eco_ctrl_address D eco_start_bit E eco_busy_run Y eco_refused}
    u_eco_bresp         OR2x2_ASAP7_75t_R   {A bresp_next B eco_refused Y eco_bresp}
    u_eco_refused_n     INVx1_ASAP7_75t_R   {A eco_refused Y eco_refused_n}
    u_eco_irq_enable    INVx1_ASAP7_75t_R   {A irq_enable_n Y eco_irq_enable}
    u_eco_irq_enable_d  AO22x1_ASAP7_75t_R  {A1 eco_refused A2 eco_irq_enable B1 eco_refused_n B2 irq_enable_next Y eco_irq_enable_d}
    u_eco_id_high       NOR3x1_ASAP7_75t_R  {A araddr7 B araddr5 C araddr4 Y eco_id_high}
    u_eco_id_low        NOR3x1_ASAP7_75t_R  {A araddr2 B araddr1 C araddr0 Y eco_id_low}
    u_eco_id            AND5x1_ASAP7_75t_R  {A araddr6 B araddr3 C eco_id_high D eco_id_low E eco_fabric_run Y eco_id}
    u_eco_rdata         OR2x2_ASAP7_75t_R   {A rdata_next B eco_id Y eco_rdata}
}

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

# Register and the new net at its D pin
set eco_registers {
    {u_regfile.s_axi_bresp[1]$_SDFFE_PP0P_}  eco_bresp
    {u_regfile.irq_enable$_SDFFE_PP0P_}      eco_irq_enable_d
    {u_regfile.u_read_data.q[8]$_SDFF_PP0_}  eco_rdata
}
