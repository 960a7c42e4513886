==============================================================================
17_recovered_closure.rst    Closure of the Vt-recovered layouts
==============================================================================

1 Result
========

The Vt recovery stage is now the last stage of each level's flow, and its
database, DEF, netlist, parasitics and GDS are what sign-off, the project's
own checks, the top's build and the hand-off read. Both levels were built
from an empty build folder and signed off whole on these layouts:

- run 17, srf_tile, layout and sign-off at commit 515a8aa;
- run 18, srf_top, layout at commit 515a8aa, sign-off at commit cb9b7dd,
  whose changes to the layout's inputs are comments only.

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL srf_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Run 18 failed only on the check levels: the tile's report of run 17 says
PASS, but rtl/tile/srf_tile.sv changed after it (the beat-register
assertion of section 6, which adds no logic and leaves the synthesized
netlist equal byte for byte). Every other check of the top passed. The
release run repeats both levels on the same commit.

Lines of the top's report:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 1233 s
    PASS  slack        36 of 36 items passed, 1240 s
    PASS  lvs          7 of 7 items passed, 1516 s
    PASS  ir           2 of 2 items passed, 1759 s
    PASS  clocks       16 of 16 items passed, 1818 s
    PASS  routing      6 of 6 items passed, 2691 s
    PASS  drc          3 of 3 items passed, 4040 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The main figures are given in the next table. Timing is at SS with 5% OCV
for setup and at FF for hold, power at TT on each level's workload, leakage
of the level's own cells from the Vt stage's report.

.. table:: Sign-off figures of runs 17 and 18

   ===========================  ==============  ==============
   Figure                       srf_tile        srf_top
   ===========================  ==============  ==============
   setup slack (ps)             +5.1            +5.1
   hold slack (ps)              +8.4            +9.9
   shift setup (ns)             +7.71           +0.68
   static drop (%)              0.43            1.68
   power (mW)                   24.27           232.91
   synthesized cells            34,218          24,737
   placed cells                 37,281          47,953
   cell area (um2)              5,830.6         7,268.4
   die area (um2)               9,547.8         132,139
   SLVT / LVT / RVT (%)         1.7 / 24.3 /    0.9 / 5.5 /
                                74.1            93.7
   leakage TT before, after     50.53, 20.00    72.71, 21.28
   (uW)
   leakage SS before, after     373.63, 182.03  517.90, 199.69
   (uW)
   ===========================  ==============  ==============

Both figures of both levels equal those of the previous session's runs of
the same commits to the last digit, so the flow repeats exactly from
committed files with the thread count pinned.

2 Extraction
============

The flow's extraction before the change was the router's. Against
sign-off's, on the same DEF, it read the 20 worst setup endpoints at SS of
the run-15 tile 5.67 ps worse on average (3.97 to 7.47 ps), and those of the
run-16 top 1.57 ps worse on average, from 8.56 ps worse to 13.88 ps better
(the top's scan input of the first tile and a request gate's enable); at FF
the top read 0.32 ps worse on average (-2.48 to +1.72 ps). Per-layer values,
via resistance, the corner's scaling and coupling were compared net by net;
the difference is the shape of the network (specification, section 13.1).

The new stage 6_5_extract runs sign-off's extraction on the final DEF. On
the layouts of runs 17 and 18, ``make LEVEL=... correlation`` gives, in ps,
the flow's slack less sign-off's on sign-off's 20 worst endpoints:

.. code-block:: text

    srf_tile  corner  timed     against      mean     min     max  endpoints
              SS      router    signoff     -7.57  -11.13   -5.93         20
              SS      flow      signoff     +0.00   +0.00   +0.00         20
              SS      groute    routed     -10.53  -17.72   -4.87         20
              FF      router    signoff     +0.37   -0.14   +1.08         20
              FF      flow      signoff     +0.00   +0.00   +0.00         20
              FF      groute    routed      +1.50   +0.59   +5.76         20
    srf_top   SS      router    signoff     -8.80  -18.59   +5.38         20
              SS      flow      signoff     +0.00   +0.00   +0.00         20
              SS      groute    routed     -15.21  -47.78   +0.39         20
              FF      router    signoff     +2.84   +2.61   +4.31         20
              FF      flow      signoff     +0.00   +0.00   +0.00         20
              FF      groute    routed      +5.05   +4.17  +11.76         20

The Vt stage no longer looks for an earlier sign-off run; it reads the
flow's own extraction, which leaves no residual.

3 Top closure
=============

3.1 Clock layers and channels
-----------------------------

Two changes of the previous session, each judged at global route (commit
0ce61af):

- Clock nets route on M6 and M7 only. With M4 allowed, global routing priced
  59% of the trunks on M2 to M4, which the router then put on M6 and M7; the
  tree read 110 ps slower than routed and the reduction chains' skew 150 ps
  against 107 ps routed, and hold repair added about 4,500 buffers. With the
  clock layers M6 and M7, global route read setup at -0.7 ps (from
  -44.8 ps).
- The channel blockages stay soft. A trial with hard blockages and the rows
  cut out of the channels missed setup by 84.3 ps at global route on the
  request gates' enables, which cross the die.

3.2 Global route against the routed layout
------------------------------------------

The stage slacks of run 18 at SS, in ps: placement +75.4, tree -16.3, global
route -0.7 after repair, routed +31.2 on the router's extraction and +34.2 on
sign-off's, +5.05 after the Vt stage. Global routing reads the worst routed
paths 15.2 ps worse on average and never better by more than 1.2 ps over the
100 worst routed endpoints. It prices more wire than is routed: over all
50,451 nets 13.8% more capacitance and 12.9% more resistance than the
extraction, 24% more capacitance on nets under 5 um and 28% more on the
clock nets. The worst single endpoints (the request gates' enables, the
south reduction chain's stages 179 to 198) read up to 55 ps worse.

Two layouts tried to derive the setup margin from this correlation, each
judged on its routed database:

.. table:: Margin trials of the top

   ===  =========================================  ========  =======  =============  ===========
   Run  Change                                     Tree WNS  GR WNS   Routed WNS     Routed hold
   ===  =========================================  ========  =======  =============  ===========
   18   kit's values, 25 ps                        -16.3     -0.7     +34.2          +7.8
   19   layer values x 0.879 (C), x 0.886 (R),     -57.0     -43.0    +10.4          -4.2 at FF
        21 ps
   20   kit's values, 7 ps (5 ps Vt floor +        +10.0     -45.1    -2.5 (router)  +6.5 (router)
        1.2 ps bound)
   ===  =========================================  ========  =======  =============  ===========

In run 19 the scaled values lowered the mean error at global route on run
18's database (6.1 ps worse on average, from 35.5 ps worse to 6.6 ps
better), but the tree stage then added 583 more hold buffers, and the new
layout's global route read its worst endpoints 31.8 to 74.8 ps worse than
routed. In run 20 the tree stage met its margin, global routing lost 55 ps
on it, and repair did not recover it. In both the final slack followed what
repair at global route reached, not the margin. Both were taken back
(commit cb9b7dd); the top keeps the 25 ps margin of the earlier trials, and
deriving it stays open.

4 Shift mode
============

The top's setup slack in shift mode is +0.68 ns against the 10 ns shift
period. The worst path is the crossing from the register file on aclk to the
core's configuration copy on clk, u_regfile.g_config[6].g_lane[3]
.g_stored.u_lane.q[2] to u_cdc.g_config[2].u_config.q[52]. Its data path is
219 ps, but the constraints bound every crossing between the two clocks by
one clk period (set_max_delay 943 ps, -ignore_clock_latency) in both modes,
so its slack is counted against 943 ps, not against the shift period. No
path of the shift clock is long.

5 Own checks
============

The project's own checks were run on the same layouts (``make -k checks``),
with the results in the next table.

.. table:: Own checks on runs 17 and 18

   ==================  ======  ========================================================================
   Check               Result  Figure
   ==================  ======  ========================================================================
   scan shift          PASS    tile 6,473 flops on one chain, top 61,980 flops on four chains
   reset, four-state   PASS    13 control outputs known in all 384 samples after resets of 15.088 ns
   Vt mix              PASS    tile SLVT 1.7%, RVT 74.1%; top SLVT 0.9%, RVT 93.7%
   tile latency        PASS    32 cycles on every result, eight instances of one master
   IR sum              PASS    worst rail VDD 2.093% of 3% (tile 0.416%, top 1.677%)
   flat timing         PASS    func SS setup +2.3 ps (scan_out[2]), FF hold +8.4 ps; shift SS +678.6 ps
   floorplan, tile     PASS    21 of 21
   floorplan, top      PASS    40 of 40
   ==================  ======  ========================================================================

The first flat timing failed at -30.9 ps on the tile's own path
u_soft.gen_horner[0].high_register[0] to term_register[27] in u_tile3, which
the tile alone times at +5.6 ps on the same netlist and parasitics. The flat
session links netlists without a database, and in such a session the layout
tool adds a delay for inputs of a gate that switch together (9.09 ps on a
full adder's CI to CON arc), which sign-off's timer does not; its timing
hook now turns that off (commit 6adcb19), and the path reads +5.6 ps. The
same run read scan_out[2] at -10.8 ps, since the design's SDC placed the port
budgets at the mean clock arrival among all registers, the tiles' included,
13.1 ps earlier than among the top's own; the check now reads the top's
stand-alone constraints, which hold the signed-off arrival as numbers
(commit 5ab11ac), and scan_out[2] reads +2.3 ps.

The floorplan check of the top was seen to fail once on a bad input (the
fault ``fault-floorplan`` moves force_data[0] to the west edge) in the
previous session, and passes on the placed top.

6 Mutants
=========

The mutants check passed at both levels. Its counts, from the sign-off
reports of runs 17 and 18:

.. table:: Mutants of runs 17 and 18

   ========  =================  =====================  =========================================
   Level     All (caught of      Control (caught of     Survivors
             drawn)              drawn)
   ========  =================  =====================  =========================================
   srf_tile  29 of 30           19 of 20               srf_tile_narrow.sv:26, srf_tile.sv:149
   srf_top   30 of 30          17 of 20              srf_readout.sv:78, srf_pass.sv:144, srf_tile.sv:372
   ========  =================  =====================  =========================================

The beat gate's survivor (srf_tile.sv:149, u_beat_gate.enable stuck at 1)
makes the gated beat registers load on every edge, which no port of the tile
shows. The tile now asserts that those registers hold after a cycle without
a beat (beat_registers_held, commit 910b637). A copy of the design with the
enable tied to 1 fails every bench run on that assertion (latency, directed,
random with a reset at 1,500, edges with a reset at 400), and the design
passes. The mutants check still lists the survivor: it simulates an
elaborated netlist, which keeps none of the RTL's assertions, and the bench
may not reach inside the design (sign-off's design check), so no other
observation is open to it. The other survivors keep the reasons of run
record 15. srf_tile.sv:372 (the drain slot's reset value) is proved
equivalent by the tile's own check and survives in the top's draw, in
u_tile5, with the reason of run record 15: the slot is read only while
drain_line is set, which resets to 0. The draw of the top's check counted
five of the 30 and 13 of the 20 as caught by a hung bench.
