==============================================================================
35_eco_and_single_run.rst    One make signoff on a fresh clone; ECO stage
==============================================================================

Runs 35 to 47 (run table, runs/README.rst). Runs 35 and 36 are one ``make
signoff`` on a fresh clone of the release 1.1 commit. Runs 37 and 38 are
sign-off checks of trial layouts on which the new ECO stage acted with
raised floors. Runs 39 and 40 are one ``make signoff`` on a fresh clone of
the commit that adds the ECO stage, the release run of 1.2, and runs 41
and 42 the same on the commit that makes the stage's guard a procedure of
its own (section 4). Runs 43 and 44 are trial layouts with other hold
margins (section 5). Run 45 is a trial of the ECO stage judging hold one
corner a session, and runs 46 and 47 one ``make signoff`` on a fresh clone
of the commit that makes it so (section 6). All runs used
``THREADS=8``; sign-off used its defaults, and ``-j 4`` for the partial runs.

1 One make signoff at release 1.1
=================================

Release 1.1 had been signed off in two steps in one clone (run record 23,
section 5). A fresh clone of commit 77d1c3c, with an empty build folder and
the lock folder beside it, ran ``make signoff THREADS=8`` once, from 22:55
to 23:44 UTC: both levels from their RTL to GDS, the tile first, each
signed off whole, then ``make -k checks``.

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         2 of 2 items passed
    PASS  record       15 of 15 items passed

The record check compared each level's figures with runs/signoff.csv of
runs 32 and 34 and found them equal; the Vt stage's reports equal those of
runs 32 and 34 to the last digit. Every own check passed with the figures of
run record 23, section 5.2 (scan shift through 6,473 and 61,980 flops, the
reset simulation, the Vt mix, IR sum 2.230%, latency 32 cycles, flat timing
setup +5.0 ps at SS and hold +9.9 ps at FF, floorplan and scan 21 and 40
items). The mutants check of run 36 caught 30 of 30 drawn mutants and 18
of 20 in control logic at the top; the survivors are srf_readout.sv:78 and
srf_pass.sv:144, two of the three of run 34 (srf_tile.sv:372 was not drawn
as a survivor this time). The tile's count is that of run 32: 29 of 30 and
19 of 20, survivors srf_tile_narrow.sv:26 and srf_tile.sv:149.

2 ECO stage
===========

2.1 What it does
----------------

Stage 6_6_eco (specification, section 13.7) stands between the extraction
of the routed layout and the Vt stage. It times the layout on sign-off's
parasitics and repairs, on the routed database, the setup endpoints at SS
under 5 ps, the hold endpoints at FF under 5 ps and the pins over a limit,
with the scan enable freed for the limit count. On the layouts of runs 35
and 36 it finds nothing:

.. code-block:: text

    ECO of srf_tile on the routed database (floors: setup 5 ps at SS, hold 5 ps at FF)
    before   setup SS    16.02 ps (0 under 5), hold FF     9.60 ps (0 under 5), 0 pins over a limit
    No endpoint under the floors and no pin over a limit: the routed files pass unchanged.

    ECO of srf_top on the routed database (floors: setup 5 ps at SS, hold 5 ps at FF)
    before   setup SS    71.05 ps (0 under 5), hold FF    10.58 ps (0 under 5), 0 pins over a limit
    No endpoint under the floors and no pin over a limit: the routed files pass unchanged.

With the stage in the flow, the final DEF and netlist of both levels equal
those of commit 77d1c3c byte for byte (checked on a copy of the build of
runs 35 and 36 before runs 39 and 40; the SPEF differs in its date line
only).

2.2 Trials with raised floors
-----------------------------

To see the stage act, it ran on the same routed layouts with the floors
raised (``ECO_SETUP_FLOOR``, ``ECO_HOLD_FLOOR``), not committed:

.. code-block:: text

    ECO of srf_tile on the routed database (floors: setup 25 ps at SS, hold 15 ps at FF)
    before   setup SS    16.02 ps (12 under 25), hold FF     9.60 ps (877 under 15), 0 pins over a limit
    round 1  setup SS    26.42 ps (0 under 25), hold FF    15.86 ps (0 under 15), 0 pins over a limit, 3938 nets routed again
    router violations: 0 before, 0 after

    ECO of srf_top on the routed database (floors: setup 80 ps at SS, hold 15 ps at FF)
    before   setup SS    71.05 ps (11 under 80), hold FF    10.58 ps (374 under 15), 0 pins over a limit
    round 1  setup SS    82.34 ps (0 under 80), hold FF    19.45 ps (0 under 15), 0 pins over a limit, 9624 nets routed again
    router violations: 0 before, 0 after

The tile's round resized 50 cells for setup (44 of them to a faster
flavour) and 115 for hold, and added 1,755 hold buffers, in 17 s; the top's
resized 13 and 506 and added 4,652, in 53 s. The Vt stage then took the
tile to setup +5.01 ps and hold +15.02 ps, and the top to +5.10 ps and
+19.45 ps, with no guard restoring a cell.

Run 37 is sign-off of the tile's trial layout after its Vt stage, with the
checks that the layout bears on:

.. code-block:: text

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  lvs          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL srf_tile (not signed off): 11 passed

Setup was +5.0 ps at SS and hold +14.8 ps at FF, with 38,642 placed cells,
5,918.4 um2 of cell area and no DRC violation.

Run 38 is the same for the top's trial layout, with the routing check
added, run beside runs 39 and 40:

.. code-block:: text

    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PARTIAL srf_top (not signed off): 12 passed

Setup was +5.3 ps at SS and hold +19.4 ps at FF, with 39,807 placed cells
(35,155 in run 36) and 6,527.3 um2 of cell area (6,172.6), and no DRC
violation. The hold floor of 15 ps cost the top 4,652 buffers; the trials
show the stage at work, not a setting for the product.

The stage's guard, which stops the flow if setup, hold, the limits or the
router's check end worse than the stage found them, has not been seen to
trip on a layout: no layout on which the repair worsens a figure was found
or made. After the release run, the guard was made a procedure of its own
(commit after 6ec0b29), and ``make fault-eco-guard`` feeds it figures: it
passes a repair that kept setup and hold under their floors without making
them worse, and fails one that pushed setup under zero and added limit and
router violations:

.. code-block:: text

    PASS ECO guard (kept): no figure worse than before
    FAIL ECO guard (worse): setup -1.50 ps, against 3.20 ps before; 2 pins over a limit, against 0 before; 1 router violations, against 0 before
    fault eco-guard: the check fails, as it must

With the procedure, the tile's trial with raised floors gave the same
report to the last digit.

3 One make signoff with the ECO stage: release 1.2
==================================================

A fresh clone of commit 3943916, which adds the ECO stage (commit d892103)
and its line in the tools' notes to 77d1c3c, with an empty build folder and
the lock folder beside it, ran ``make signoff THREADS=8`` once, from 23:46
to 00:35 UTC. During its tile part and its top's sign-off, run 38 ran
beside it in another folder.

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO stage found nothing to repair at either level (section 2.1, the
same lines), and the final DEF and netlist of both levels equal those of
runs 35 and 36 byte for byte, so every figure of sign-off and of the Vt
stage equals those of runs 32 to 36: setup +5.04 ps and hold +8.74 ps at
the tile, +5.25 ps and +10.60 ps at the top; shift setup +7.71 ns and
+0.70 ns; static drop 0.59% and 1.68%; power 23.77 mW and 231.21 mW;
36,887 and 35,155 placed cells; no DRC violation. The record check passed
at both levels against runs/signoff.csv, and the lock check passed.

The mutants check caught 29 of 30 drawn mutants and 19 of 20 in control
logic at the tile (survivors srf_tile_narrow.sv:26 and srf_tile.sv:149), and
30 of 30 and 18 of 20 at the top (survivors srf_readout.sv:78 and
srf_pass.sv:144), as in runs 35 and 36. Each survivor keeps its reason of
run record 17.

``make -k checks`` on the same build:

.. code-block:: text

    floorplan and scan, tile: 21 passed, 0 failed
    floorplan and scan, top: 40 passed, 0 failed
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

``make handoff`` then wrote the hand-off views of both levels from this
build, and its port-slack comparison of the stand-alone SDC passed (largest
difference 0.005 ps at the tile and 0.007 ps at the top, in both modes).
``make integration-tables`` wrote doc/integration_tables.rst from it: only
the GDS digests changed, since the GDS files carry their write date.

This single run meets what the closure issue asks of its end: one ``make
signoff`` on a fresh clone with an empty build folder ends in SIGNOFF PASS
at both levels on the Vt-recovered layouts, with every own check passing,
and signoff/pending is empty.

4 One make signoff after the release
====================================

Commit 947b067 moves the ECO stage's guard into a procedure and adds its
fault demonstration (section 2.2), so the ECO and Vt stages run again. A
fresh clone of it, with an empty build folder and the lock folder beside
it, ran ``make signoff THREADS=8`` once, from 00:46 to 01:37 UTC:

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed with the figures of section 3, the mutants check
gave the counts and survivors of runs 39 and 40, and the final DEF of both
levels equals that of runs 35 to 40 byte for byte. On the build of runs 39
and 40, pulled to this commit, ``make -k faults`` and ``make LEVEL=...
fault-handoff-sdc`` saw every own check, the ECO stage's guard and the
hand-off SDC's check fail on its bad input, as each must.

5 Hold margin by the rule of the setup margin
=============================================

The hold margin at global route is 10 ps at both levels. The rule that
gives the setup margins (specification, section 13.2: the Vt stage's floor
of 5 ps plus the most that global route reads better than routed near the
routed worst slack) gives 12 ps at the top and 9 ps at the tile for hold.
Both levels were laid out with those margins from commit 62e21fc in a
folder of their own, the tile first and the top against its new views
(runs 43 and 44, 01:41 to 01:51 UTC), not committed. The ECO stage found
nothing under its floors at either level. Figures of the routed layout
before the Vt stage, on sign-off's extraction, and after the Vt stage:

.. table:: Hold margin 10 ps (runs 39, 40) against the rule's (runs 43, 44)

   ===============================  ==============  ==============  ==============  ==============
   Figure                           srf_tile 10 ps  srf_tile 9 ps   srf_top 10 ps   srf_top 12 ps
   ===============================  ==============  ==============  ==============  ==============
   routed setup at SS (ps)          +16.02          +19.14          +71.05          +35.36
   routed hold at FF (ps)           +9.60           +8.75           +10.58          +10.65
   setup after the Vt stage (ps)    +5.01           +5.02           +5.01           +5.03
   hold after the Vt stage (ps)     +9.60           +8.80           +10.58          +10.65
   SLVT / RVT after (%)             2.2 / 73.5      2.1 / 73.4      0.8 / 93.2      1.3 / 92.7
   leakage TT after (uW)            21.42           21.29           16.13           20.58
   ===============================  ==============  ==============  ==============  ==============

At the top the 2 ps more at global route bought 0.07 ps of routed hold:
global route read hold at FF better than routed by 1.35 ps at the worst
endpoint there, and repair met its margin. The top's routed setup and its
leakage after the Vt stage differ by far more than the margin can explain,
since both levels were laid out anew; one layout each is no ground to
prefer either setting. The flow keeps 10 ps, with which the layouts of runs
32 to 42 reached routed hold of +9.60 ps at the tile and +10.58 ps at the
top, and the ECO stage holds the 5 ps floor on sign-off's extraction
whatever the margin leaves. The figures after the Vt stage are the stage's
own; sign-off read the tile's hold at FF of runs 39 to 42 as +8.74 ps.

That difference was traced on the layout of runs 39 to 42. Sign-off's
worst hold path of the tile at FF is bc_data[18] into beat_data[18], whose
input budget counts from a register's clock arrival. Timed by the flow's
scripts on the same database and parasitics, the input delay is 92.97 ps
with the slow and fast corners loaded in one session, as the repair, ECO
and Vt stages load them, and 89.55 ps with the fast corner alone; the
slack is 11.17 and 7.76 ps, and sign-off's 8.74 ps. ``make LEVEL=...
correlation`` (one corner a session) gives the routed worst hold at FF as
+7.86 ps at the tile and +9.48 ps at the top (u_regfile.u_aw_address.q[1]),
against +9.60 and +10.58 ps in the ECO and Vt stages and +8.74 and
+10.60 ps in sign-off. Those stages thus read the worst port hold path up
to 0.9 ps better than sign-off; the 5 ps floor covers that (specification,
section 13.5).

6 Hold judged one corner a session in the ECO stage
===================================================

After section 5, commit 179c952 makes the ECO stage count the hold
endpoints under its floor from the flow's timing script run one corner a
session on the saved database and parasitics, as sign-off times them; hold
repair, which still sees both corners, aims further by the most that the
session of both corners reads those endpoints better. On the layouts of
runs 39 to 42 the stage still finds nothing:

.. code-block:: text

    ECO of srf_tile on the routed database (floors: setup 5 ps at SS, hold 5 ps at FF)
    before   setup SS    16.02 ps (0 under 5), hold FF one corner     7.86 ps (0 under 5), 0 pins over a limit
    ECO of srf_top on the routed database (floors: setup 5 ps at SS, hold 5 ps at FF)
    before   setup SS    71.05 ps (0 under 5), hold FF one corner     9.48 ps (0 under 5), 0 pins over a limit

Run 45 raised the tile's hold floor to 9 ps for a trial, on a copy of the
build of runs 35 and 36, not committed:

.. code-block:: text

    ECO of srf_tile on the routed database (floors: setup 5 ps at SS, hold 9 ps at FF)
    before   setup SS    16.02 ps (0 under 5), hold FF one corner     7.86 ps (16 under 9), 0 pins over a limit
    round 1  setup SS    16.02 ps (0 under 5), hold FF one corner    10.12 ps (0 under 9), 0 pins over a limit, 1144 nets routed again
    router violations: 0 before, 0 after
    ECO round 1: hold repair aims 1.74 ps further for the session of both corners

The round resized 37 cells and added 535 hold buffers (the repair, in the
session of both corners, found 77 endpoints under 11.74 ps, the floor, 1 ps
for the round and the 1.74 ps), in 21 s. The
trial layout was not signed off.

A fresh clone of commit 179c952, with an empty build folder and the lock
folder beside it, ran ``make signoff THREADS=8`` once, from 01:57 to 02:40
UTC (runs 46 and 47):

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO stage found nothing at either level (the lines above), every own
check passed with the figures of section 3, the lock and record checks
passed, the mutants check gave the counts of runs 39 and 40, and the final
DEF and netlist of both levels equal those of runs 35 to 42 byte for byte.
