==============================================================================
09_top_back_end.rst    Top clock trees, routing and whole sign-off runs
==============================================================================

1 Result
========

The top was taken from the RTL of commit 86fb5ed and the tile's views from
its routed database through placement, the clock trees, global and detailed
routing, fill and a GDS merged with the tile's layout. The last layout (commit
71ef6ed, run 14) routes with no router violation and meets setup and hold on
the flow's extracted parasitics. Its whole sign-off run is given in section 4.

Each stage took seconds on 8 threads, as the next table shows for run 14. A
whole sign-off run took 24 to 33 minutes.

.. table:: Stage times of run 14

   ==================  ========
   Stage               Time (s)
   ==================  ========
   5_1_gplace          14
   5_place             12
   6_1_cts             24
   6_2_groute          12
   6_3_droute          10
   6_4_finish          10
   gds                 20
   sign-off, whole     1,420
   ==================  ========

The flow's own figures at each stage of run 14 are given in the next table.
Setup is the worst over both corners, hold the worst over both. Placement is
timed with ideal clocks, the tree and global route on estimated wires, the
finish on extracted parasitics. Area is the standard-cell area, taps included.

.. table:: Stage figures of run 14

   ==========  =========  ========  =========  ==========  ========
   Stage       WNS (ps)   TNS (ps)  Hold (ps)  Area (um2)  Overflow
   ==========  =========  ========  =========  ==========  ========
   5_place     +76.5      0         -6.5       5,906       -
   6_1_cts     +14.9      0         +10.0      6,409       -
   6_2_groute  -44.8      -495      -13.6      7,794       0
   6_4_finish  +3.8       0         +4.5       7,794       0
   ==========  =========  ========  =========  ==========  ========

The clk tree has 852 LVT buffers from a BUFx16f root, with a latency of 308
to 505 ps at SS, the earliest being the tiles' clock pins, which the tree
balances against the tiles' own insertion delay of 148 to 211 ps. aclk has 34
buffers and 194 to 205 ps. Global routing left 6 gcell edges over their
adjusted capacity, all with free tracks, at 12.7% usage. Detailed routing
ended with 0 violations, 613,755 um of wire and 492,630 vias.

2 Diagnosis
===========

The first placement on the current RTL and the tile's placed views read WNS
-10.2 ps with scan_en held at 0 (run 09), against -315.3 ps without the case
analysis (run 03). Its netlist held one undriven net: placement repair had
hung a reset synchronizer's loads on the scan output buffer of the first
stitching, and the restitching by location moved that buffer to the port. The
port now gets a net and buffer of its own.

The clock tree needed four changes, each judged on the tree stage.

.. table:: Changes to the top's tree

   ==================================  ==================  ==================
   Change                              Before              After
   ==================================  ==================  ==================
   SRAM clock pins off the tree, a     hold -906 ps at a   jbanks met, react
   buffer beside each pin, fed two     reaction bank       pair 0 -79 ps,
   levels above the nearest leaf       (leaf of a far      before repair
                                       register)
   tile views from the routed tile     clock pin 370 fF,   5.6 fF, insertion
                                       tile leaves 390 ps  148 to 211 ps
                                       slew                at SS
   clock gates copied to their         tree stage WNS      +13.2 ps
   register groups                     -51.7 ps (request
                                       gate 330 ps ahead)
   scan enable rebuilt as a tree       130 SE pins over    none over
   with scan enable free, then kept    320 ps (374 ps)
   ==================================  ==================  ==================

Global routing reads some 60 ps worse than placement on the top's strips, so
setup is repaired to a margin. The outcome moves by about 25 ps from one
layout to the next, as the sweep on the final grid in the next table shows.

.. table:: Setup margin against final slack, 1.7 um mesh

   ==========  ==============  =============
   Margin      Final WNS (ps)  Final hold
   ==========  ==============  =============
   15 ps       -56.8           +8.8
   20 ps       -2.2            -1.3
   22 ps       -9.1            -2.4
   25 ps       +2.5            +3.4
   30 ps       -17.0           -1.3
   ==========  ==============  =============

3 Sign-off reports
==================

The first whole run (run 11, on the layout of commit 3377547) failed only on
the items quoted below; every other check passed, or failed only because a
pending row still named it.

::

    OPEN  crossings    fail other/rst_n: rst_n, aresetn: matches no crossing
    OPEN  electrical   fail slew/func/SS: 38 pins over; worst
                       u_core.u_force_out.gen_place[2].entry[5]$_DFF_P_/SE
                       0.3275 ns (at most 0.32)
                       fail port_buffers: 2 ports meet logic with no buffer
                       or pad between: s_axi_arready, s_axi_wready
    OPEN  slack        fail setup/func/SS: -0.029251 ns, u_tile1/res_data[7]
                       to u_core.u_reduce_north.stage[143]$_DFF_P_/D
    OPEN  ir           fail drop/VDD: 2.4543 % (at most 2), 17.2 mV at u_tile2
                       error drop/VSS: power.sources: ['M9', 49.36, 256.0]
                       lies on no wire of VSS

The shift-mode reset entry matched nothing, since the synchronizers take
their scan inputs there, and was removed. Output ports got buffers. The drop
sat at the tiles, whose 24.81 mW each crosses the M8 and M9 mesh, and the mesh
went from one pair of 1.6 um straps every 10.8 um to one pair of 2 um straps
every 5.4 um (VDD 1.62%, VSS 1.39%). Those straps broke the 1 um spacing that
wires over 1 um wide need (281 router markers on M8 and M9, run 12), so they
are 1.7 um with the same centres. The VSS bumps moved onto the new straps and
the north row stops at their end.

A second run, on run 12's layout, was stopped once that layout was seen to
carry the 281 markers. The third run (run 13, commit 1a6e4ec) passed 27 checks, setup at +5.1 ps and
hold at +2.2 ps. It failed on the scan enable tree's slew (130 pins, 374 ps,
cured in run 14 as above) and on levels. It also counted the tiles with no
power of their own, 39 mW in all against 236 mW, because the tile's run folder
then held a later partial run; the tile's figure now stands in the
configuration.

4 Last run
==========

The whole run on run 14 (commit 71ef6ed, with the tile's power stated in the
configuration) ended in SIGNOFF OPEN: 28 checks passed and only levels stayed
open, on its pending row.

::

    PASS  slack        36 of 36 items passed, 576 s
    PASS  electrical   13 of 13 items passed, 576 s
    PASS  ir           2 of 2 items passed, 878 s
    PASS  routing      6 of 6 items passed, 1189 s
    PASS  drc          3 of 3 items passed, 1410 s
    OPEN  levels       fail srf_tile: no run of its own has judged this GDS
    SIGNOFF OPEN srf_top (not signed off): 28 passed; open: levels

The main figures of the three whole runs that ended are given in the next
table.

.. table:: Whole sign-off runs of the top

   =====================  ========  ========  ========
   Figure                 Run 11    Run 13    Run 14
   =====================  ========  ========  ========
   setup at SS (ps)       -29.3     +5.1      +8.6
   hold at FF (ps)        +9.7      +2.2      +6.0
   clock skew (ps)        43.8      74.3      68.9
   port skew (ps)         18.4      34.9      28.2
   power (mW)             236.4     39.3      237.8
   drop, VDD (%)          2.45      0.85      1.74
   cell area (um2)        7,534     7,530     7,494
   DRC, router markers    0, 0      0, 0      0, 0
   =====================  ========  ========  ========

Run 13's power and drop leave out the tiles, as section 3 says. VSS dropped
1.52% in run 14. The DRC deck ran on 271 of 1,352 windows, as for every top.

5 Open
======

The levels item waits for a whole sign-off run of the tile on its current
GDS. The final slack moves by some 25 ps between layouts of equal settings;
the paths that bind are the reaction banks' request-gate enables, the tiles'
results into the reduction chains, and the 20-bit ripple adders of the final
adder and the read-modify-write. Their hold buffers at FF cost setup at SS
because the tiles' own trees speed up more at FF than the top's.
