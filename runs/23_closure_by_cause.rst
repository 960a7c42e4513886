==============================================================================
23_closure_by_cause.rst    Top closure by cause: global route against routed
==============================================================================

1 Result
========

Global route now forecasts the routed top. The flow of commit 1ecea00 turns
off the layout tool's crosstalk buffering, prices the global routes by the
kit's extraction rules, times global route on the stage's own estimate in
the correlation, and repairs setup to margins derived from the correlation
of global route with the routed layout (specification, section 13.2): 21 ps
at the top and 5 ps at the tile, in place of 25 ps and 10 ps chosen from
trial layouts. On the top's layout of this flow (run 33) global route reads
setup at +44.0 ps after its repair and the routed layout +47.6 ps on
sign-off's extraction, before the Vt stage; repair at global route reached
its margin in every layout of this flow.

2 Diagnosis
===========

2.1 Crosstalk buffering
-----------------------

The layout tool buffers nets into or over hardened blocks against crosstalk
unless told otherwise. In the global-route stage of the release layout
(commit 3010527, the top of runs 18 and 22):

.. code-block:: text

    [INFO RSZ-9972] Found 12385 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 13410 buffers in 12280 nets.
    ...
            0 |   0 | 0 | 0 | 0 | 0 | +0.0% | -462.957 | -360604.6 | 1584 | u_core.u_force_out.gen_place\[0\].entry\[1\]$_DFF_P_/D
    [INFO RSZ-0059] Removed 1392 buffers.
    [INFO RSZ-0032] Inserted 2223 hold buffers.

Setup repair started from -463 ps at 1,584 endpoints that these buffers had
made, removed 1,392 of them, and ended at -0.7 ps; the placement stage had
added 1,156 buffers into 716 such nets. No limit of the specification asks
for these cures, and sign-off has no crosstalk check. The slack after repair
at global route was therefore what that repair reached from -463 ps, not what
the margin asked: the five trial margins of run record 09 (15 to 30 ps) gave
final slacks from -56.8 to +2.5 ps in no order. The design setting of the
layout hook (tools/) turns the cures off. In the present flow's global-route
stage of the top repair_design inserts 9 buffers into 6 nets, and setup
repair starts from +13.6 ps. The tile has no such nets: its routed DEF with
the setting alone equals that of 3010527 byte for byte.

2.2 The estimate of the global routes
-------------------------------------

On the release layout, the 100 worst routed endpoints at SS were timed on
global route's estimate, made anew from the saved guides on the layer values
and on the extraction rules, and routed, and each path's difference was
split into launch clock, capture clock, data and the rest (scratch scripts,
not kept):

.. table:: Release layout, global route less routed over the 100 worst endpoints (ps)

   ========================  ==================  ==================
   Part                      Layer values        Extraction rules
   ========================  ==================  ==================
   slack, mean (sd)          -18.5 (13.8)        -20.9 (12.2)
   data path, mean (sd)      -20.5 (15.6)        -19.6 (12.2)
   skew, mean (sd)           +1.2 (10.3)         -1.7 (3.9)
   skew, range               -30.0 to +16.5      -9.1 to +9.1
   ========================  ==================  ==================

On the layer values the tree read about 5% slower than routed at both the
launch and the capture register, and the skew of single paths up to 30 ps
off. Over all 50,451 nets the estimate priced 13.7% more capacitance than the
extraction, 28% more on the 1,468 clock nets and 29% more on nets shorter
than 2 um, while the length of the global routes summed by layer (621.8 mm)
equals the routed length (613.6 mm) within 1.3%, and the kit's layer values
times the routed length give the extracted capacitance within 1%. Each net's
global route is 1 to 4 um longer than its routed wire, most of it at the
pins; on the release layout's worst path (tile 1's result into stage 187 of
the north reduction chain) the estimate put the repeater nets of the chain,
which zigzag between M2 and M4 in the congested row of gcells above the
tiles' pins, at 5.6 to 7.7 fF where the router drew them straight on M4 at
3.6 to 5.0 fF, 67 ps of data path in all.

Priced by the extraction rules the skew error falls to 3.9 ps; the data
paths keep the extra wire at the pins. In the global-route stage of run 23
the estimate on the rules priced 5.9% more capacitance than the extraction
over all nets and 10% more on the clock nets.

A third difference was in the correlation itself: it timed global route
anew from the saved guides, which read the worst endpoint of run 23 at
+13.9 ps where the stage's own estimate read +27.7 ps, and that of run 22
at -5.0 ps against -0.7 ps. The stage now writes its estimate as SPEF, and
the correlation reads it.

3 Trials
========

The trials are layouts of commit 65e2170 with the changes named, laid out in
build folders of their own with THREADS=8 and not committed. The first of
them (the release flow unchanged) repeated the release top's routed DEF byte
for byte. Global route is the stage's own estimate; routed is sign-off's
extraction of the routed layout before the Vt stage; "near" is the
difference over the endpoints within 40 ps of the routed worst slack.

.. table:: Trials (ps, setup at SS, hold at FF on the routed layout)

   ===  ========  ====================================  ======  ======  ======  ======  =====================
   Run  Level     Change against 65e2170                Margin  GR      Routed  Hold    Near: mean, min, max
   ===  ========  ====================================  ======  ======  ======  ======  =====================
   23   srf_top   rules at GR                           25      +27.7   +32.5   +9.6    -13.2, -37.0, +0.5
   24   srf_top   rules at GR, 6 ps at GR only          25, 6   +17.3   +36.2   +10.2   -16.6, -50.3, +5.7
   25   srf_top   rules at GR, 6 ps everywhere          6       -27.6   -6.3    +6.6    -12.5, -28.7, -0.4
   26   srf_top   rules and no cures at GR              25      +28.0   +38.6   +10.9   -14.0, -26.5, -0.7
   27   srf_top   layer values, no cures at GR          25      -13.1   +32.8   +7.7    -16.3, -45.9, +10.6
   28   srf_top   rules at GR, no cures from placement  25      +40.1   +63.7   +9.6    -22.6, -55.1, -7.9
   29   srf_top   as 28                                 12      +28.2   +20.1   +7.9    +9.4, +6.1, +15.8
   30   srf_top   as 28                                 21      +42.0   +46.6   +12.9   -7.8, -25.3, +6.4
   31   srf_tile  rules at GR, no cures from placement  10      +18.7   +22.1   +9.6    -6.6, -14.9, -0.8
   ===  ========  ====================================  ======  ======  ======  ======  =====================

A trial with long signal nets (half-perimeter 20 um and more, 9,284 nets)
held to M4 to M7 at global route, against the zigzags of section 2.2, made
the router's first passes end with hundreds of shorts on M4 and M6 and was
stopped after three minutes of detailed routing.

Run 25 shows the failure of run 20 again: with a 6 ps margin before global
route and the cures on, repair_design's buffers took setup to -398 ps,
setup repair ended at -6.5 ps and hold repair at -27.6 ps, and the routed
layout missed by 6.3 ps. Run 27 shows that the layer values alone still
leave repair short (-13.1 ps against a 25 ps margin). Run 30 is the margin
that section 4 derives, on the tile views of 3010527; run 33 is the same
flow on the present tile's views.

4 Margins
=========

The setup margin of each stage's repair is the Vt stage's setup floor
(5 ps) plus the most that global route read better than routed near the
routed worst slack, over the layouts of the present flow made before the
margin was set: runs 28, 29 and 30, where that most is -7.9, +15.8 and
+6.4 ps. That gives 20.8 ps, rounded up to 21 ps at the top. The +15.8 ps
of run 29 is u_tile0/scan_in, from the port scan_in[2]: its budget counts
from the mean clock arrival, which global route put 21.4 ps early while
the tile's insertion delay is fixed in its view, and the net from
rebuffer857 to rebuffer5593 took 9 ps more routed than estimated. At the
tile global route read every such endpoint worse than routed (run 31 and the
present tile, -0.8 and -0.6 ps at most), so its margin is the floor, 5 ps.

The layout made with 21 ps (run 33) reads the same endpoint 16.1 ps better
than routed, 0.3 ps beyond the 15.8 ps that the margin rests on; its routed
slack there is +63.1 ps and the routed worst slack +47.6 ps.
In run 34, which adds the scan enable's repair (section 5), the most is
+7.6 ps (a request gate's enable; +7.4 ps at that endpoint), and global
route reads the routed worst slack 10.1 ps worse (+60.9 against +71.1 ps).

5 Sign-off and release 1.1
==========================

5.1 Runs
--------

A fresh clone of commit fec2d8c with an empty build folder ran ``make
signoff THREADS=8`` (19:17 to 20:43 UTC). The clone had no lock folder beside
it for the tile's run, so its lock check was not applicable; the lock check
alone on the same clone then passed (2 of 2), as it did in the top's runs.

.. code-block:: text

    SIGNOFF PASS srf_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    FAIL  electrical   11 of 13 items passed, 881 s
            fail slew/func/SS: 32 pins over; worst load_slew13947/A 0.3789 ns (at most 0.32), rebuffer577/A 0.3642 ns (at most 0.32)
            fail slew/shift/SS: 32 pins over; worst load_slew13947/A 0.3789 ns (at most 0.32), rebuffer577/A 0.3642 ns (at most 0.32)
    SIGNOFF FAIL srf_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

Run 33 failed on the slew of the scan enable's tree alone (specification,
section 13.6): the constraints hold scan_en constant, so its nets carry no
slew in the flow's timing, and with the crosstalk buffering off nothing
repaired them. Commit f37d971 frees the top's scan_en from case analysis for
repair_design at global route. The same clone was pulled to f37d971: the
tile's global-route stage ran again and wrote the same database, and no
later tile stage ran; the top was laid out again and signed off whole with
``--record``, which writes the run's figures to runs/signoff.csv in place of
comparing them (21:18 to 22:12 UTC). ``make -k checks`` and ``make handoff``
then ran on that build (to 22:17 UTC).

.. code-block:: text

    SIGNOFF PASS srf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  electrical   13 of 13 items passed, 956 s
    PASS  slack        36 of 36 items passed, 962 s
    PASS  drc          3 of 3 items passed

The top's layout of run 34 equals, byte for byte in its routed DEF, a trial
of the same change laid out before it.

5.2 Own checks
--------------

.. code-block:: text

    PASS scan shift srf_tile: 6473 flops on 1 chain, each pattern out after exactly its length
    PASS scan shift srf_top: 61980 flops on 4 chains, each pattern out after exactly its length
    PASS reset known srf_top: 13 control outputs known in all 384 samples after resets of 15.088 ns
    PASS vt mix srf_tile: SLVT 2.2% (at most 25%), RVT 73.5% (at least 35%)
    PASS vt mix srf_top: SLVT 0.8% (at most 25%), RVT 93.2% (at least 35%)
    PASS ir sum: worst rail 2.230% of 3% (tile share 1%, top share 2%)
    PASS tile latency: every result 32 cycles after its beat (TILE_LATENCY 32, at most 32), in 8 instances of one master
    PASS flat timing func SS: setup 5.0 ps (TNS 0.0), hold 19.8 ps (TNS 0.0), 8 tiles
    PASS flat timing func FF: setup 214.5 ps (TNS 0.0), hold 9.9 ps (TNS 0.0), 8 tiles
    PASS flat timing shift SS: setup 700.9 ps (TNS 0.0), hold 19.8 ps (TNS 0.0), 8 tiles
    PASS flat timing shift FF: setup 833.6 ps (TNS 0.0), hold 9.9 ps (TNS 0.0), 8 tiles
    floorplan and scan, tile: 21 passed, 0 failed
    floorplan and scan, top: 40 passed, 0 failed

The hand-off's port-slack comparison passed at both levels (largest
difference 0.005 ps at the tile and 0.007 ps at the top).

5.3 Figures against release 1.0
-------------------------------

.. table:: Sign-off figures of release 1.0 and 1.1

   ===========================  ==============  ==============  ==============  ==============
   Figure                       srf_tile 1.0    srf_tile 1.1    srf_top 1.0     srf_top 1.1
                                (run 21)        (run 32)        (run 22)        (run 34)
   ===========================  ==============  ==============  ==============  ==============
   setup slack (ps)             +5.1            +5.0            +5.1            +5.3
   hold slack (ps)              +8.4            +8.7            +9.9            +10.6
   shift setup (ns)             +7.71           +7.71           +0.68           +0.70
   static drop (%)              0.43            0.59            1.68            1.68
   power (mW)                   24.27           23.77           232.91          231.21
   placed cells                 37,281          36,887          47,953          35,155
   cell area (um2)              5,830.6         5,787.0         7,268.4         6,172.6
   wire length (mm)             142.1           140.9           613.1           607.5
   leakage TT before, after     50.53, 20.00    47.38, 21.42    72.71, 21.28    28.90, 16.13
   (uW)
   leakage SS before, after     373.63, 182.03  353.85, 188.35  517.90, 199.69  236.95, 155.85
   (uW)
   ===========================  ==============  ==============  ==============  ==============

The top lost 12,798 placed cells and 1,096 um2 of cell area with the
crosstalk buffers, and its leakage after the Vt stage fell by a quarter.
The tile's smaller margin left it less slack to trade, and its leakage
after the Vt stage is 7% higher at TT. The mutants check gave the counts
and survivors of release 1.0 at both levels (tile 29 of 30 and 19 of 20,
top 30 of 30 and 17 of 20).
