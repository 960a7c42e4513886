==============================================================================
74_spares_and_metal_eco.rst    Releases 1.7 and 1.7.1: spares, metal ECO
==============================================================================

Runs 74 onward (run table) put spare cells into both levels (release 1.7,
specification, section 16) and make the first metal-only change of the top
on them (release 1.7.1, section 17). Runs 74 to 78 were made on the working
tree while the flow was written; the release runs are one ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh clone of each release's
commit with an empty build folder and the lock folder beside it (section
6).

1 Plan and review
=================

The spare plan and the change's plan were written first (specification,
sections 16 and 17) and reviewed by one reviewer with the requirements, the
specification and the plans alone (design review, section 3, findings R1 to
R20). Eight findings changed the plan before the ECO's flow was settled:
three more clusters at the register file and its pins and three in each gap
between the SRAMs (R3, R17), the reach derivation corrected (R17), the
order of the ECO's edits and a connectivity check (R4), the spare check
taking an ECO's used spares (R5), the change running on release 1.7's
signed-off database with nothing after it but routing, extraction and
sign-off (R7), released nets that only gain a pin keeping their wires
(R15), and the statements of R2, R12, R18 and R19.

2 Spares in the layouts
=======================

The flow inserts the clusters in its global placement stage, after the
chains are stitched. ``make check-spares`` on the layouts of runs 74 and 77
gave:

.. code-block:: text

    srf_tile  29 clusters complete, fixed and tied (25 grid, 4 control), 58 spare flip-flops off the chains
              every one of 6479 registers within 13.2 um of a cluster centre, reach 25 um
              696 spare cells, 78.22 um2, 1.33% of 5,871.8 um2 of standard cells
    srf_top   65 clusters (north 12, south 12, channel 10, west 9, east 15, control 7), 130 spare flip-flops
              every one of 10196 registers within 24.4 um of a cluster centre, reach 25 um
              1560 spare cells, 175.32 um2, 2.75% of 6,371.9 um2 of standard cells

``make fault-spares`` takes cluster 7 out of the top's final DEF, which the
check fails (24 faults in the cluster, the north region one short, reach
42.0 um). The figures with and without the spares are given in the next
table: release 1.6.1 (runs 72 and 73) has the same RTL, constraints and
outline, and no spares. The spares add RVT cells, so the Vt mix moves
towards RVT; the tile's flip-flops add clock power.

.. table:: Spares in the figures, release 1.6.1 against the layouts of runs 74 and 77

   ===============================  ==========================  ==========================
   Figure                           srf_tile                    srf_top
   ===============================  ==========================  ==========================
   placed cells                     36,909 to 37,562            35,507 to 37,080   
   SLVT / RVT cells                 2.4/72.8% to 3.0/72.0%      1.1/92.5% to 1.2/92.5%
   leakage TT, own cells (uW)       20.89 to 22.66              19.01 to 20.19
   leakage SS, own cells (uW)       186.85 to 198.93            174.77 to 181.53
   sign-off power, bench (mW)       17.40 to 17.74              177.0 to 179.9    
   IR drop (sign-off)               0.25% to 0.27%              1.20% to 1.23%  
   ===============================  ==========================  ==========================

3 Closure of the top
====================

Run 75, the top's first whole sign-off with its spares, failed setup by
4.2 ps at SS on scan_in[2] into tile 0, which the Vt stage had read at
+5.05 ps: the Vt stage had swapped the path's buffers from SLVT to LVT and
RVT on a reading 9 ps better than sign-off's. The scan inputs' cells now
keep their back-end flavours. Run 76 passed, with setup +2.2 ps on the
integrator's force_ready paths, under the 5 ps floor: sign-off's input
budgets count from the register of mean clock arrival, which it finds with
one corner loaded, and the Vt stage, with three corners loaded, found
another (a spare flip-flop among them) 2.8 ps earlier. The top's Vt stage
now keeps 8 ps of setup, and both stages read the constraints again once
the routed parasitics are loaded (specification, section 13.5). Run 77 is
that layout.

The top's scan enable hold in shift, +2.24 ps in release 1.6.1, fell
because only the clock tree stage timed scan enable, on the placement's
estimate: from release 1.6 it rebuilt a faster scan-enable tree and stopped
short of its margin. The ECO stage now repairs scan enable's hold in shift,
one corner a session, and the Vt stage's hold guard covers shift. Run 77's
stage figure is +6.78 ps at FF; the own check's figure is in section 6.

4 The change on spares
======================

The ECO stage maps the change onto spares, routes it and checks it. The
held layers took four attempts, each judged by sign-off's frozen check (and
the last two by its electrical check) on the layout of the day:

.. table:: Attempts at the held layers

   ==  =====================================================  ==========================================
   No  Method                                                 Result
   ==  =====================================================  ==========================================
   1   global routes of the changed nets on M2 to M5, the     frozen fails: 12 changes on V5 and M6, 8 on
       router on every layer, touched nets laid anew          V6 and M7 (new nets and enable nets)
   2   as 1, with released nets that only gain a pin keeping  frozen fails: 12 changes on V5 and M6, 2 on
       their wires, the changed nets first on their guides'   V6 and M7
       layers
   3   the change's terms on nets under M6 (the write enable  frozen passes; electrical fails: 8 ports
       ahead of the lane enables' drivers, the read address   meet logic with no buffer between
       at its ports), a router session in which every other
       net is fixed special wiring, on M2 to M5 alone
   4   as 3, the read address after its input buffers (five   frozen and electrical pass
       of those nets keep their wires on M6 and M7, so the
       session keeps the level's layers), and a changed net
       taken above M5 (one) routed once more on M2 to M5
   ==  =====================================================  ==========================================

With a router limited to M5 in the full layout, the router laid anew every
net with a wire above M5 (over 9,000 violations at its first passes); that
run was stopped. Attempts 1 to 3 were on earlier layouts of the top; the
fourth is on run 77's layout. Its first whole sign-off failed one goal:
sign-off counted the two high ties that had come to drive a net (an AND4
used as an AND3 or AND2) as added cells (cells_added 2). The change's gates
now leave every unused input on the low tie, and the stage gave:

.. code-block:: text

    paths of the change: setup SS 239.13 ps, hold FF 60.68 ps (both corners), 0 pins over a limit
    cells added 0, removed 0, resized 0, moved 0
    spares used 18, nets routed 45 (10 laid anew), farthest pin 23.4 um, top layer M5
    ECO route: 2 nets routed above M5, routed again: eco_id_42, eco_id_n

The spares used are in clusters 1 and 3 (north strip at x 40 and 80 um), 59
(register file, (45, 232)) and 63 (under the register interface's pins,
(62, 241.92)):

.. code-block:: text

    held_ones    NOR3   u_spare01_b06    NOR3x1        id_75        NOR2   u_spare59_b04    NOR2x1
    shown_ones   AND3   u_spare01_a11    AO32x1        id_42        NOR2   u_spare59_b05    NOR2x1
    wf           INV    u_spare01_a03    INVx2         id_10        NOR2   u_spare03_b04    NOR2x1
    shift_ones   MUX    u_spare01_b09    AO22x1        id_part      AND4   u_spare63_a08    AND4x1
    refuse_n     NAND2  u_spare01_a05    NAND2x1       id           AND2   u_spare63_a07    AND2x2
    write_kept   AND2   u_spare59_a07    AND2x2        id_n         INV    u_spare63_a03    INVx2
    refuse       INV    u_spare01_a02    INVx2         rdata8_d     AND2   u_spare59_a09    AO21x1
    rst          INV    u_spare59_a03    INVx2         rdata9_d     AO21   u_spare01_a09    AO21x1
    refused      AND3   u_spare59_a11    AO32x1
    bresp_d      OR2    u_spare01_b08    OR4x1

The mapping's greedy passes first left one link 29.9 um long on an earlier
layout (the read data gates); the stage's search then found every link
within the reach. The stage times the change's paths with both corners in
one session. After release 1.7.1's run, ``make check-eco-change`` (in
``make checks-eco``) times them one corner a session, as sign-off does, in
both modes; on run 83's build:

.. code-block:: text

    PASS ECO change of srf_top, func setup at SS, one corner: worst 241.99 at u_spare01_a09/Y over 25 pins, floor 8 ps, 0 under, 0 untimed
    PASS ECO change of srf_top, func hold at FF, one corner: worst 60.04 at u_spare63_a07/Y over 25 pins, floor 5 ps, 0 under, 0 untimed
    PASS ECO change of srf_top, shift setup at SS, one corner: worst 7205.99 at u_spare01_a09/Y over 25 pins, floor 8 ps, 0 under, 0 untimed
    PASS ECO change of srf_top, shift hold at FF, one corner: worst 60.04 at u_spare63_a07/Y over 25 pins, floor 5 ps, 0 under, 0 untimed

Hold at FF reads 0.64 ps worse than the stage's session of both corners
(60.68 ps). The worst hold path runs from s_axi_araddr[3] through the
spares u_spare63_a07 and u_spare01_a09 into read data bit 9. ``make
fault-eco-change`` fails on release 1.7's top, where the 18 spares drive
nothing and their pins have no path, and on the ECO'd top with a hold
uncertainty of 80 ps, where 9 pins fall under the floor. The change's
region is drawn in runs/pictures/srf_top_eco_change.png (``make
eco-picture``).

The bench patch adds the runs kcfg_shift, kcfg_busy, kcfg_reset and id
(one sign-off run); on the patched RTL they pass with sign-off's lock,
design, bench, coverage and mutants checks, and on release 1.6.1's RTL each
of them fails (kcfg_shift 101 errors, kcfg_busy 19, kcfg_reset 25, id 2, and
regs on the revision). 19 hand-made mutants of the patched register file
were all caught. The ECO's sign-off is run 78 (section 6).

5 Mutant survivors of the top
=============================

The top's two long-standing survivors are proved equivalent to the design
by an induction miter of the core against each mutant (``make
check-mutant-proofs``, scripts/mutant_proof.py, tests/formal):

.. code-block:: text

    PASS mutant proof readout_settled: the mutant equals the design (666 registers shared or related, 132 clock gates, 4 macros cut, 835 assertions in 12 jobs, induction depth 1)
    PASS mutant proof pass_start: the mutant equals the design (668 registers shared or related, 132 clock gates, 4 macros cut, 708 assertions in 4 jobs, induction depth 1)

Assumptions: both copies start from one arbitrary common state with the
core reset held in the first cycle and free after it; scan_en is 0
(functional mode; the pass-start proof also holds with it free); every
other input of the core is free; the clock gate is taken as a load enable;
the SRAMs are cut at their pins, read data shared; out-of-range reads give
0 in both copies; the RTL's own assertions are not read. The proofs are of
the RTL. ``make fault-mutant-proofs`` fails on two mutants that the bench
catches and on the settled-pair proof with scan_en left free (undecided,
which counts as a failure).

6 Releases
==========

6.1 Release 1.7
---------------

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh clone of
commit 1f926da, with an empty build folder and the lock folder beside it,
took 74 minutes (peak 16.7 GB) and gave:

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports have ``release: true``, and their figures equal runs 74 and 77
(tile setup +4.97 ps, hold +10.0 ps, 17.74 mW; top setup +8.1 ps, hold
+10.2 ps, 179.9 mW, IR 1.23%). Every own check passed on the same build;
excerpts:

.. code-block:: text

    PASS scan enable srf_top hold at FF into clk: +6.78 ps at u_core.gen_row[1].u_trunk.gen_stage[0].data[18]$_DFF_P_/SE, 10271 endpoints
    PASS vt mix srf_tile: SLVT 3.0% (at most 25%), RVT 72.0% (at least 35%), leakage TT 22.66 uW, leakage SS 198.93 uW
    PASS vt mix srf_top: SLVT 1.2% (at most 25%), RVT 92.5% (at least 35%), leakage TT 20.19 uW, leakage SS 181.53 uW
    PASS ir sum: worst rail 1.470% of 3% (tile share 1%, top share 2%)
    PASS tile latency: every result 32 cycles after its beat (TILE_LATENCY 32, at most 32), in 8 instances of one master
    PASS flat timing func SS: setup 5.0 ps (TNS 0.0), hold 29.3 ps (TNS 0.0), 8 tiles
    PASS flat timing func FF: setup 226.5 ps (TNS 0.0), hold 10.0 ps (TNS 0.0), 8 tiles
    PASS engine power: 140.33 mW from 1472.2 to 4870.7 ns (top 13.72, SRAMs 24.27, tiles 102.35), within 148.20

The engine draws 140.33 mW under the top's workload against release
1.6.1's 137.16 mW: the spares add 3.17 mW, nearly all of it the tiles'
(12.56 to 13.13 mW a tile against 12.2 to 12.8 mW), whose 58 spare
flip-flops a tile clock on every cycle; the top's logic adds 0.15 mW.
Leakage of the own cells at TT rose from 20.89 to 22.66 uW in the tile and
from 19.01 to 20.19 uW at the top. ``make handoff`` passed (131 s; every
port of both levels' views within 0.010 ps of full timing, every view within
2.5 ps at SS, TT and FF), ``make -k faults`` failed every fault as it must
(21), and so did the hand-off faults of both levels.

6.2 Release 1.7.1
-----------------

The ECO's whole sign-off on the working tree of commit d67b47f is run 78,
with ``--record``:

.. code-block:: text

    SIGNOFF PASS srf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    frozen 17 of 17 items passed: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 45
    setup +8.1 ps at SS, hold +10.1 ps at FF, IR 1.23%, 179.9 mW

Its mutants check drew the same three control survivors as the released
top (the two proved equivalent in section 5, and the tile's geometry
mutant in u_tile7). CI passed on a fresh clone of d67b47f with an empty
HOME in 16 min 19 s (11 steps, the ECO's bench among them).

Release 1.7.1's run is one ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a fresh clone of commit 7e3b1c5, with an
empty build folder and the lock folder beside it. It rebuilt the tile and
release 1.7's top, then the ECO on that top, and took 88 minutes (peak
18.0 GB):

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS srf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  frozen       17 of 17 items passed, 260 s

These are runs 81 (tile), 82 (top) and 83 (ECO'd top). All three reports
have ``release: true``. Their figures equal runs 79, 80 and 78: tile setup
+4.97 ps, hold +10.0 ps, 17.74 mW; top setup +8.1 ps, hold +10.2 ps,
179.9 mW, IR 1.23%; ECO'd top setup +8.1 ps, hold +10.1 ps, 179.9 mW,
cells added, removed, resized and moved 0, nets rerouted 45, 24,804 cells
after the patched RTL's synthesis. The ECO stage's report and DEF equal
those of run 78 byte for byte. Every own check passed on the same build,
the ECO'd top's among them (``make checks-eco``); excerpts:

.. code-block:: text

    PASS engine power: 140.33 mW from 1472.2 to 4870.7 ns (top 13.72, SRAMs 24.27, tiles 102.35), within 148.20
    PASS ir sum: worst rail 1.470% of 3% (tile share 1%, top share 2%)
    PASS vt mix srf_top: SLVT 1.2% (at most 25%), RVT 92.5% (at least 35%), leakage TT 20.19 uW, leakage SS 181.53 uW
    PASS scan shift srf_top: 62028 flops on 4 chains, each pattern out after exactly its length
    PASS scan enable srf_top hold at FF into clk: +6.78 ps at u_core.gen_row[1].u_trunk.gen_stage[0].data[18]$_DFF_P_/SE, 10271 endpoints
    PASS flat timing func SS: setup 5.0 ps (TNS 0.0), hold 29.3 ps (TNS 0.0), 8 tiles, 0 drivers without parasitics (6883 on no net or no load left out), reports in build/checks/eco/flat/func_SS
    PASS flat timing func FF: setup 226.5 ps (TNS 0.0), hold 10.0 ps (TNS 0.0), 8 tiles, 0 drivers without parasitics (6883 on no net or no load left out), reports in build/checks/eco/flat/func_FF

``make handoff`` passed in 79 s and delivered the tile's views and the
ECO'd top's: the top's GDS in the hand-off is the ECO stage's (same
SHA-256), every port of the ECO'd top's stand-alone SDC within 0.010 ps of
the design's at SS, TT and FF in both modes, and every port of its Liberty
views within 2.5 ps of full timing at SS, TT and FF. ``make -k faults``
failed all 21 faults as it must, and the tile's hand-off faults failed as
they must. The run's script then ran the top's hand-off faults on release
1.7's folder, which ``make handoff`` of a release with an ECO no longer
fills: the SDC fault failed on a missing reference list, which counted as
the check failing, and the view fault stopped without a verdict. Run again
on the ECO'd top's folder, all four failed as they must, on their bad
inputs. Commit 8f322b6's ``make fault-handoff`` now runs the hand-off
faults of both levels as delivered, and the SDC fault stops first where
the design's slack lists are missing; on this build all eight failed as
they must.

Two checks were added after the run and run on its build: the change's
paths one corner a session (``make check-eco-change``, section 4; the
fault ``make fault-eco-change`` failed on both bad inputs as it must), and
the pictures of the ECO'd top and of the change's region (``make
eco-picture``).

Release 1.6.1 stays buildable from commit 5ca994d with the present lock:
on a fresh clone of it, ``signoff lock`` passed (0 of 45 locked files
missing or changed, no pending row off the locked list), and its CI
passed with an empty HOME (10 steps, 722 s). Its layouts were not built
again.

7 After release 1.7.1: the top's geometry survivor
==================================================

Sign-off's mutant draw of the top has kept one survivor that no test
caught since run 34: ``pair_x == 20'sd0`` stuck at 1 in tile 7's geometry
stage (srf_tile_geometry.sv:111). The flag that it feeds marks a pair whose
three differences are all zero, which the tile leaves out when EPS2 is 0.
The mutant leaves out every pair whose y and z differences are zero. Run on
the RTL with the same mutation in all eight tiles (a replaced file), the
tile's bench failed two of its nine runs (directed, and edges with the
gating cases), but all twelve runs of the top's bench passed: no top case
held such a pair with EPS2 = 0.

The case top_lattice (model/make_cases.py) puts 216 particles on a lattice
of two points a cell per axis in a mesh of 3, 8 particles a cell, so that
particle p of each i-cell goes to tile p (specification, section 5). Each
layer of cells moves its particles along one axis alone by a random
amount, so that rows along that axis keep the other two coordinates: 112,
110 and 36 pairs within a cell width are equal on two axes, with the odd
axis x, y and z. EPS2 is 0, and the force scale puts the nearest pair near
2^36. The bench runs it as ``+test=stall +case=lattice`` (the stall test
takes any case by name), so the bench's files are unchanged. On the RTL it
passes; with the mutation it fails on the first x-aligned pair:

.. code-block:: text

    BENCH ERROR 21072.646 ns integrator: lattice: index 1527758058 sums (00d0d41928 00139425c7 ffaa2327f8), expected (fef5f9566d 00139425c7 ffaa2327f8)

Sign-off's design check allows 12 bench runs, so the top's drain and
replay tests share one run, and the ECO's groups and mesh, as the ECO's
drain and replay already did; every test still runs, and every run passes
in four-state simulation too (``make check-four-state-top``, on the top's
and on the ECO's design). Sign-off's function checks (``--only
lock,design,bench,coverage,mutants``) then drew the same mutants and
caught 18 of 20 in control logic at the top and at the ECO'd top; the two
survivors left are those proved equivalent (section 5). Coverage stays at
99.8% of lines and 98.8% of branches.

The top's whole sign-off on commit a2f275f is run 84, with ``--record`` on
the layouts of the release (the record's figures did not change):

.. code-block:: text

    SIGNOFF PASS srf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  mutants      2 of 2 items passed, 709 s

The ECO's whole sign-off on the same commit is run 85, with ``--record``
(figures unchanged):

.. code-block:: text

    SIGNOFF PASS srf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    PASS  frozen       17 of 17 items passed, 363 s
    setup +8.1 ps at SS, hold +10.1 ps at FF, nets_rerouted 45, cells added and moved 0, 179.9 mW

Both runs drew two control survivors, the two of section 5. CI passed on
a fresh clone of a2f275f with an empty HOME in 906 s (11 steps). Runs 84
and 85 are on the working build, whose layouts equal release 1.7.1's; the
next release run signs the new bench off on a fresh clone.

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh clone of
commit 7ffb5ab, with the lattice case and the checks added after the
release, took 111 minutes (peak 18.2 GB) and gave runs 86 to 88:

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS srf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The figures equal runs 81 to 83. The top's and the ECO'd top's mutant
draws left only the two survivors proved equivalent. Every own check
passed, make check-eco-change among them, with the figures of section 4.
``make handoff`` passed. ``make -k faults`` failed all 23 faults as it
must, the two of the change-path check among them, and so did the eight
faults of ``make fault-handoff``. A first attempt at this run stopped when
the build disk filled with earlier clones; it was run again from an empty
build folder.
