==============================================================================
05_tile_first_route.rst    First routed tile and its sign-off runs
==============================================================================

1 Result
========

The tile was taken from its legal placement through the clock tree, global
and detailed routing, fill, GDS and views at commit 1ecf0bf (run 05), and
again with input port buffers at e788578 (run 06). Both layouts route with no
router violation and meet setup and hold at every corner. The first whole
sign-off run failed on two items, which the second run cleared, and it ended
in SIGNOFF PASS.

Each stage took a few seconds on 8 threads, as the next table shows for
run 06. The whole sign-off run took about 11.5 minutes.

.. table:: Stage times of run 06

   ==================  ========
   Stage               Time (s)
   ==================  ========
   6_1_cts             13
   6_2_groute          6
   6_3_droute          5
   6_4_finish          4
   gds                 5
   views (3 corners)   6
   sign-off, whole     690
   ==================  ========

The flow's own figures at each stage of run 06 are given in the next table.
Setup is the worst over both corners (the slow one binds), hold the worst
over both (the fast one binds). Placement is timed with ideal clocks, the tree
and global route on estimated wires, the finish on extracted parasitics.

.. table:: Stage figures of run 06

   ==========  =========  ========  =========  ==========  ========
   Stage       WNS (ps)   TNS (ps)  Hold (ps)  Area (um2)  Overflow
   ==========  =========  ========  =========  ==========  ========
   5_place     +32.3      0         -10.8      5,656       -
   6_1_cts     +32.9      0         +8.4       5,816       -
   6_2_groute  +19.5      0         +10.2      5,866       0
   6_4_finish  +22.3      0         +9.0       5,866       0
   ==========  =========  ========  =========  ==========  ========

The tree has 462 LVT buffers from a BUFx16f root, with an insertion delay of
199 to 209 ps and 10.4 ps of skew at SS. Hold repair put in 899 buffers after
the tree and 701 more on global-route parasitics, most of them on the delay
lines, whose stages run from Q straight to D. Global routing left no overflow
(136 tracks over at first, 7 after the first pass, none after the second) at
21.6% usage, 25.8% on M4. Detailed routing reached 0 violations in its fifth
iteration, with 142,105 um of wire and 340,899 vias.

2 Sign-off report
=================

The first whole run (on run 05) ended in SIGNOFF FAIL. Every item but two
failed only because a pending row still named it while it passed. The two real
items are quoted below.

::

    OPEN  structure    5 of 6 items passed, 34 s
            fail unread_input: 8 unread inputs not listed under [[allow]]
            what = "unread_input": bc_data[120], bc_data[121], bc_data[122],
            bc_data[123], bc_data[124] and 3 more
    OPEN  electrical   12 of 13 items passed, 108 s
            fail port_buffers: 3 ports meet logic with no buffer or pad
            between: bc_kind[0], bc_kind[1], bc_kind[2]

The second run (on run 06) passed every check.

::

    PASS  slack        30 of 30 items passed, 106 s
    PASS  clocks       10 of 10 items passed, 527 s
    PASS  drc          3 of 3 items passed, 590 s
            note: 13521 markers lie in 10 rules that stock blocks break too,
            and are not judged
    PASS  power        3 of 3 items passed, 651 s
    PASS  ir           2 of 2 items passed, 690 s
    SIGNOFF PASS srf_tile: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

3 Diagnosis and change
======================

Bits 127:120 of bc_data carry only the top of a particle's index. The tile
does not use the index, and its configuration words end at bit 119, so the
eight inputs are unread by design. They are listed under ``[[allow]]`` in the
tile's sign-off configuration with that reason.

The three bc_kind ports fed decode logic directly, with no buffer between.
The tree stage now puts a buffer on every input port ahead of the tree (127
buffers), so the top's drivers see one known cell at each pin. The change
cost about 5.5 ps of setup.

The sign-off figures before and after are given in the next table.

.. table:: Sign-off figures before and after

   =========================  ============  ============
   Figure                     Run 05        Run 06
   =========================  ============  ============
   Verdict                    FAIL          PASS
   Setup slack, SS (ps)       +33.8         +28.2
   Hold slack, FF (ps)        +9.1          +8.8
   Clock latency, SS (ps)     177.3         177.2
   Clock skew (ps)            11.6          12.7
   Port skew (ps)             6.2           7.0
   Clock slew, TT (ps)        31.1          29.8
   Placed cells               37,214        37,281
   Cell area (um2)            5,829         5,831
   Utilization (%)            67.2          67.3
   Router violations          0             0
   DRC markers judged         0             0
   Power, random run (mW)     24.90         24.81
   Static IR drop (%)         0.42          0.43
   =========================  ============  ============

4 Not checked
=============

The project's own Vt mix script passed on both final netlists, with 14.1%
SLVT and 51.8% RVT cells on run 05 and 12.1% and 54.6% on run 06 (leakage
79.9 uW at TT, 586.2 uW at SS). The views were written from the routed
database with extracted parasitics, one corner a session, and were not yet
compared with flat timing of the top. The sign-off DRC ran on 36 of the
die's 100 windows, and two more draws of 36 (seeds 2 and 3) on run 06 passed
as well.
