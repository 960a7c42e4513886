==============================================================================
07_vt_recovery.rst    Vt recovery of the routed tile and top
==============================================================================

1 Result
========

The Vt recovery stage (``make vt-gds``, ``flow/7_vt.tcl``) took the routed
databases of both levels and moved cells from SLVT to LVT and from LVT to RVT
wherever the slack allowed. Both levels met the product mix before the stage
and meet it by a wider margin after it. The leakage of the tile's cells fell
by 59% at TT and by 50% at SS. The top's own cells lost 71% at TT and 62% at
SS. Setup and hold at both levels end at or above the 5 ps margin, and the
top's hold, under it before, rose to it. Routing is unchanged, because the
three flavours of each kit cell have the same outline and pins, so each level
gets a new database, DEF, netlist and GDS only.

Run 07 is the tile at commit afcea61, on the routed tile of run 06, and the
stage at 9ae3a67 gave the same DEF. Run 08 is the top at 9ae3a67, on the top's
latest routed database and the sign-off's extraction of it, on which the
sign-off had read setup +5.1 ps and hold +2.2 ps.

The stage's figures before and after are given in the next table. They come
from the routed parasitics with 5% OCV and the specification's uncertainty,
the flow's extraction at the tile and the sign-off's at the top.
Leakage is that of report_power at TT, the sign-off's power corner, and at SS,
for the level's own standard cells. The four SRAMs add 515.6 uW at every
corner (one typical view), and the tiles count at their own level.

.. table:: Vt mix, leakage and slack before and after the stage

   =========================  ==============  ==============  ==============  ==============
   Figure                     Tile before     Tile after      Top before      Top after
   =========================  ==============  ==============  ==============  ==============
   SLVT cells                 4,508 (12.1%)   711 (1.9%)      5,274 (10.4%)   471 (0.9%)
   LVT cells                  12,410 (33.3%)  9,318 (25.0%)   5,686 (11.2%)   2,693 (5.3%)
   RVT cells                  20,363 (54.6%)  27,252 (73.1%)  39,874 (78.4%)  47,670 (93.8%)
   Leakage at TT (uW)         50.5            20.9            76.8            22.5
   Leakage at SS (uW)         373.6           188.4           548.8           210.8
   Setup WNS at SS (ps)       +22.26          +5.01           +4.83           +5.02
   Setup TNS at SS (ps)       0               0               0               0
   Hold WNS at FF (ps)        +9.00           +8.66           +2.39           +5.16
   Pins over a limit          0               0               0               0
   Router violations          0               0               0               0
   =========================  ==============  ==============  ==============  ==============

The project's Vt mix script (``make check-vt-tile``, the same on the top's
netlists) takes each cell's leakage as the mean over its input states in
Liberty, and agrees on the counts. It gives 79.9 to 32.3 uW at TT and 586.2 to
288.3 uW at SS for the tile, and 120.7 to 29.4 uW and 833.2 to 275.5 uW for
the top, and passes on all four netlists.

2 Method
========

Every kit logic cell in SLVT or LVT is a candidate, except the cells that
drive a clock (564 tree buffers and gates in the tile, 1,573 at the top), so
that the trees keep their insertion delay and skew. In the tile, the logic
between the ports and their first or last registers is also kept (``bc_*``,
``rst_n``, ``scan_in``, ``res_*`` and ``scan_out``), because the top was timed
against the tile's views. All of it was RVT already.

The first pass takes SLVT cells to LVT, the second LVT cells to RVT, most
slack first, since the first step saves several times more leakage for each
picosecond. Slack is the worst over SS, FF and TT. After each swap the cell
and every cell on its nets must keep 5 ps of setup and hold slack, or their
slack from before where that was less, otherwise the swap is taken back. A
guard then holds the level's WNS, TNS, worst hold and limit checks to the
figures before, to within 0.05 ps. The fillers are placed again so that each
gap takes its neighbours' implant, and the router's check, run before and
after, must find nothing new.

The stage took 303 s on the tile and 139 s on the top on 4 threads, with other
runs on the machine. The log lines of the two runs follow.

::

    srf_tile  Vt recovery: 16354 candidates, 564 clock cells and 0 port cells kept
    srf_tile  Vt recovery: 3797 cells from SL to L, 652 kept for their margins, 0 under the setup margin
    srf_tile  Vt recovery: 6889 cells from L to R, 8813 kept for their margins, 0 under the setup margin
    srf_tile  Vt recovery guard: passed, 0 cells restored
    srf_top   Vt recovery: 9387 candidates, 1573 clock cells and 0 port cells kept
    srf_top   Vt recovery: 4803 cells from SL to L, 175 kept for their margins, 7 under the setup margin
    srf_top   Vt recovery: 7796 cells from L to R, 1409 kept for their margins, 0 under the setup margin
    srf_top   Vt recovery guard: passed, 0 cells restored

3 Trials and the neighbour check
================================

The first trial judged each swap by the paths through the swapped cell alone.
On the tile the guard then had to restore 9 cells (setup 3.7 ps against the 5
ps margin). On the top's earlier routed database, which missed setup by 41.2
ps, the guard stopped the stage, because no swapped cell lay on the paths that
had become worse.

::

    Error: 7_vt.tcl, 266 Vt recovery: setup -42.15232849121094 under -41.17539978027344,
        setup TNS -389.6665954589844 under -379.50975036621094 after 0 cells restored

The path to ``u_core.u_reduce_north.stage[383]`` showed the cause. Its cells
were unchanged, but the output slew of two full adders on it rose
(``_34270_/CON`` from 34.6 to 36.1 ps, ``_34272_/CON`` from 34.6 to 37.9 ps),
and the path went from -40.3 to -42.2 ps. The timer keeps the worst slew of
each pin, and a swapped cell drove another input of each adder. A second trial
that checked the cells on the swapped cell's input nets still failed in the
same way (TNS -391.5 ps after 111 cells restored). The stage now checks every
cell on all of the swapped cell's nets, each against its own slack from
before, which also covers the clock of the other registers on a swapped
register's clock net. On that database the top then ended 0.004 ps under its
WNS from before, so changes under 0.05 ps, below the reports' resolution,
count as none. On a later database, which met setup by 28.0 ps, the guard
restored 44 cells (setup 4.949 ps against 4.95), and the router's check after
the swaps found 281 spacing markers on the M9 supply straps, which no swap can
make. The stage now runs that check before the swaps as well and fails only on
markers that are new. The top's latest database was routed after that, and
section 4 gives the runs on it.

4 Parasitics at the top
=======================

The stage first read the flow's own extraction at both levels. On the top's
latest database it ended at setup +2.89 ps and hold +6.21 ps in its own
timing, but sign-off on that 7_vt layout read setup -5.8 ps, where the 6_final
layout had passed with +5.1 ps.

::

    FAIL  slack        35 of 36 items passed, 490 s
            fail setup/func/SS: -0.005803 ns (at least 0), u_core.u_pairs.gen_pair[1].own[1]$_DFF_P_/QN
            to u_core.u_banks.gen_pair[0].u_react.u_request_gate.u_icg/ENA; 18 of 22669 endpoints miss,
            by 0.02662 ns in all

Seven cells on that path had been swapped, so the flow had timed it at 5 ps
or more after the swaps, at least 10.8 ps better than sign-off. The path ends
at a clock gate's enable after three BUFx12f stages driving 12.6 to 15.3 fF of
wire each. The same 7_vt database timed with the sign-off's SS, FF and TT
extraction read -5.89 ps and hold +5.16 ps, which is the sign-off's figure.
The stage therefore reads the sign-off's extraction of each corner wherever
the level's last sign-off run read the same DEF, or a folder named by
VT_PARASITICS, and the top refuses to run without it. At the tile the flow's
extraction read setup 6 ps worse than sign-off on run 06, so it stands in
there.

The top was then run again on the sign-off's extraction of its 6_final layout.
Sign-off on the new 7_vt layout (``--only slack, electrical``) passed slack
with setup +5.06 ps and hold +5.15 ps, against +5.08 ps and +2.20 ps on
6_final. The electrical check failed on 130 scan-enable pins over the 320 ps
slew limit at SS (worst 373.6 ps at ``u_core.u_wbline.stage[180]/SE``), the
same pins and slews as in the sign-off run on 6_final, so the stage adds none.
The flow's own limit check finds none of them.

5 Checks on the tile's new layout
=================================

Sign-off ran on the tile's 7_vt DEF and GDS with the tile's limits, from a
copy of the tile's configuration under its own name (``--only slack,
electrical, power, placement, routing, drc, lvs, equiv``). Every check in it
passed. The DRC deck left the same 13,521 markers of stock rules as on run 06.
The figures against the whole run 06 are given in the next table.

.. table:: Sign-off figures of the tile before and after the stage

   ===========================  ============  ============
   Figure                       Run 06        Run 07
   ===========================  ============  ============
   Setup slack, SS (ps)         +28.2         +7.7
   Hold slack, FF (ps)          +8.8          +8.4
   Setup slack, shift SS (ns)   +7.71         +7.71
   Leakage, random run (uW)     51.9          20.5
   Power, random run (mW)       24.81         24.29
   DRC markers judged           0             0
   ===========================  ============  ============

The tile's views were written again from the 7_vt database and compared with
those of 6_final that the top was laid out against. The ``res_*`` arcs moved
by at most 0.07 ps and the ``bc_*`` arcs not at all. The setup of scan_en grew
by about 100 ps at SS, which the top holds at 0 in its functional mode and
times at 10 ns in shift, and the tile's minimum period rose from 920.7 to
938.1 ps.

6 Not checked
=============

No whole sign-off run has been made on either level's 7_vt files, and the
top had only slack and electrical. Flat timing of the top with the tile's 7_vt
netlist, the scan shift, latency and IR checks on the new netlists were not
run. The top must be run again whenever its 6_final changes, after a sign-off
run has extracted the new layout. The tile's
hold at FF fell by 0.3 ps, against the 4 to 6 ps that flat timing was seen to
lose inside a block, so its 8.4 ps at sign-off is the figure to watch there.

The sign-off configurations of both levels, the hand-off targets and the
project's own checks still read the 6_final files. Their ``[files]`` are to
name ``7_vt.def`` and ``7_vt.gds`` of each level, and the tile's whole run is
to be repeated on them before the top's, whose GDS holds the tile's 7_vt
layout.
