==============================================================================
48_vt_hold_and_views.rst    Vt hold guard and timing views: release 1.3
==============================================================================

Runs 48 to 54 (run table, runs/README.rst). Runs 48 and 49 are one ``make
signoff`` on a fresh clone of commit 41958ed on a machine with an empty
cache. Run 50 is a trial of the Vt stage's new hold guard with the tile's
hold margin raised. Runs 51 and 52 are one ``make signoff``, then ``make
handoff`` and ``make integration-tables``, on a fresh clone of commit
b85cbb8, the release runs of 1.3. Runs 53 and 54 are the same on commit
aa775ef, after the checks of sections 5 to 7 (section 8). All runs used
``THREADS=8``; sign-off used its defaults.

1 One make signoff at commit 41958ed
====================================

The build folder of the earlier runs was gone, so a fresh clone of commit
41958ed (runs 46 and 47 plus record and README commits), with an empty
build folder and the lock folder beside it, ran ``make signoff THREADS=8``
once, in 45 min 28 s of wall time (peak resident memory 15.5 GB):

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s

The final DEF of both levels equals that of runs 35 to 47 byte for byte
(MD5 38e6b7a3... and 591b0c46...), the record check found every figure
equal to runs/signoff.csv, and every own check passed with the figures of
run record 35, section 3 (flat timing: setup +5.0 ps at SS, hold +9.9 ps
at FF; IR sum 2.230%). The mutants check gave the counts and survivors of
runs 39 and 40. CI (``.ci/run`` in another fresh clone, with an empty
home folder) passed in 11 min 19 s beside it.

2 Vt stage: hold judged one corner a session
============================================

2.1 The change
--------------

Repair and the Vt stage time both corners in one session, which reads
hold at FF on paths from the input ports up to 0.9 ps better than sign-off
(specification, section 13.5). The ECO stage already judged hold one corner
a session; the Vt stage's guard did not, so a swap could take a port path
under the 5 ps floor unseen by the flow. Commit 11f35d1 adds a second guard
to the Vt stage: after the swaps it saves the database and times hold at FF
in a session of the fast corner alone (the flow's timing script, shared
with the ECO stage), against the hold margin or the figure from before
where that was already under it, less 0.05 ps. Swapped cells on or beside
the paths to the endpoints under that floor, with their clock paths, as
that session writes them, go back to their first flavour until none is
left under it. ``make fault-vt-hold-guard`` feeds the guard two endpoints
under its floor, which it fails:

.. code-block:: text

    PASS Vt hold guard (kept): no endpoint under 4.95 ps
    FAIL Vt hold guard (under): 2 hold endpoints at FF under 4.95 ps, one corner a session: u_core/r_reg[3]/D 3.10 ps, res_data[7] 4.90 ps
    fault vt-hold-guard: the check fails, as it must

On the product layouts the guard passes with nothing restored, and the
final DEF of both levels is unchanged (release runs 51 and 52):

.. code-block:: text

    srf_tile: Vt recovery hold guard, one corner a session: passed, hold at FF 7.76 ps (floor 4.95 ps), 0 cells restored in all
    srf_top:  Vt recovery hold guard, one corner a session: passed, hold at FF 9.48 ps (floor 4.95 ps), 0 cells restored in all

The report's new row, "hold FF, one corner", reads 7.86 ps before the swaps
and 7.76 ps after at the tile, and 9.48 ps before and after at the top;
sign-off reads 8.74 and 10.60 ps.

2.2 Trial with the tile's hold margin at 8 ps (run 50)
------------------------------------------------------

To see the guard act on a layout, the tile's hold margin was raised from 5
to 8 ps in a copy of the build of run 48 (flow/srf_tile/vt.tcl, not
committed), with the ECO stage's hold floor held at 5 ps (``ECO_HOLD_FLOOR=5``)
so that only the Vt stage saw the change. The floor was then 7.81 ps, the
figure from before (7.86 ps) less 0.05 ps.

The first version of the guard took the path to each endpoint under the
floor from the Vt stage's own session of both corners. It found
beat_data[18] at 7.76 ps, restored one cell, then, with the clock paths
added, three, and stopped the flow both times with the endpoint still at
7.76 ps. The path of the fast corner's own session showed why:

.. code-block:: text

    before the swaps (6_6_eco.odb)
       8.813   11.430   12.933   89.110 ^ clkbuf_leaf_6__06564_/Y (BUFx6f_ASAP7_75t_L)
               11.524    0.540   89.650 ^ u_geometry.square_x[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         0.000   89.650 v input external delay
                                 7.859   slack (MET)
    after the swaps
       8.594   11.212   12.848   89.025 ^ clkbuf_leaf_6__06564_/Y (BUFx6f_ASAP7_75t_L)
               11.302    0.523   89.548 ^ u_geometry.square_x[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         0.000   89.548 v input external delay
                                 7.757   slack (MET)

The input budgets count from the clock arrival of a reference register that
the constraints choose at the mean arrival. That register,
u_geometry.square_x[0], went from LVT to RVT; its lighter clock pin moved
its leaf 0.10 ps earlier, and with it the launch of every ``bc_*`` path, while
the capture clock stayed where it was. The session of both corners chooses
its reference at a different mean arrival, and its path to the endpoint
did not pass that leaf. The guard now reads the paths, clock paths
included, from the fast corner's own session (flow/correlate.tcl writes
them), and in one round (the floor printed unrounded; commit 11f35d1 prints
it to two decimals, and is otherwise the script of this trial):

.. code-block:: text

    Vt recovery hold guard, round 1: 1 hold endpoints at FF under 7.8100000000000005 ps, one corner a session: beat_data[18]$_DFF_P_/D 7.76 ps
    Vt recovery hold guard, round 1: 15 cells back to their first flavour
    Vt recovery hold guard, one corner a session: passed, hold at FF 7.86 ps (floor 7.81 ps), 15 cells restored in all

The 15 cells cost 0.06 uW of leakage at TT (21.48 against 21.42 uW) and
0.42 uW at SS; SLVT and RVT stay at 2.2% and 73.5%, and setup at SS at
+5.01 ps. The trial layout was not signed off.

3 Timing views against full timing
==================================

Only the top's SS view had been compared with full timing, as a table.
Commit 35de2a0 makes ``make handoff`` time each level's SS and FF views,
each wrapped in a netlist of one instance, against that level's full
layout, with the level's stand-alone constraints of the corner on both
sides, and fail where a data port reads more than 2.5 ps better in the view
(half of the 5 ps floor that the ECO and Vt stages keep) or is timed on one
side only. FF judges hold, where a fast view that carried the slow corner's
delays would read hold at the level above better than it is. Each view is
written in a session of its own corner (flow/abstract.tcl), from
constraints without the port drivers, as before. The resets' rows are
given but not held to the tolerance (integration notes, section 8).

On the layouts of runs 51 and 52 (and of runs 48 and 49, the same), the
tile's views are within 0.8 ps of full timing at every port at both
corners, and the top's within 2.9 ps pessimistic and 2.0 ps optimistic
(register interface, north, at FF), the resets aside; the tables are in
the integration notes, section 8. ``make LEVEL=... fault-view-corner``
times the SS view at FF in place of the FF view (build of runs 51 and 52):

.. code-block:: text

    FAIL liberty against full timing: srf_tile at FF: 123 port slacks read more than 2.5 ps better in the view than in full, or timed on one side only (rows not bound: Resets)
    fault view-corner: the check fails, as it must
    FAIL liberty against full timing: srf_top at FF: 380 port slacks read more than 2.5 ps better in the view than in full, or timed on one side only (rows not bound: Resets)
    fault view-corner: the check fails, as it must

With the slow view in the fast corner's place, the tile's outputs read hold
112 to 143 ps better than full timing, and the top's 141 to 358 ps better:
the misses that such a view would hide at the level above. (Its inputs read
hold worse, since the slow view's setup and hold times are larger.)

4 One make signoff at release 1.3 (runs 51 and 52)
==================================================

A fresh clone of commit b85cbb8, which adds the Vt stage's hold guard
(commit 11f35d1), the check of the timing views (commit 35de2a0) and the
tools' notes on both (commit b85cbb8) to 41958ed, with an empty build folder
and the lock folder beside it, ran ``make signoff THREADS=8`` once, in
46 min 46 s of wall time (peak resident memory 15.8 GB), then ``make
handoff THREADS=8`` (59 s) and ``make integration-tables``:

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

The ECO stage found nothing at either level, the Vt stage's hold guard
restored nothing (section 2.1), and the final DEF of both levels equals
that of runs 35 to 49 byte for byte, so every figure of sign-off and of the
Vt stage equals those of release 1.2: setup +5.04 ps and hold +8.74 ps at
the tile, +5.25 ps and +10.60 ps at the top; shift setup +7.71 ns and
+0.70 ns; static drop 0.59% and 1.68%; power 23.77 mW and 231.21 mW;
36,887 and 35,155 placed cells; no DRC violation. The record check found
every figure equal to runs/signoff.csv. The mutants check caught 29 of 30
drawn mutants and 19 of 20 in control logic at the tile (survivors
srf_tile_narrow.sv:26 and srf_tile.sv:149), and 30 of 30 and 18 of 20 at
the top (survivors srf_readout.sv:78 and srf_pass.sv:144), as in runs 39
and 40.

``make -k checks`` on the same build, within ``make signoff``:

.. code-block:: text

    floorplan and scan, tile: 21 passed, 0 failed
    floorplan and scan, top: 40 passed, 0 failed
    PASS scan shift srf_tile: 6473 flops on 1 chain, each pattern out after exactly its length
    PASS scan shift srf_top: 61980 flops on 4 chains, each pattern out after exactly its length
    PASS reset known srf_top: 13 control outputs known in all 384 samples after resets of 15.088 ns
    PASS vt mix srf_tile: SLVT 2.2% (at most 25%), RVT 73.5% (at least 35%), leakage TT 32.2 uW, leakage SS 284.8 uW
    PASS vt mix srf_top: SLVT 0.8% (at most 25%), RVT 93.2% (at least 35%), leakage TT 20.5 uW, leakage SS 194.7 uW
    PASS ir sum: worst rail 2.230% of 3% (tile share 1%, top share 2%)
    PASS tile latency: every result 32 cycles after its beat (TILE_LATENCY 32, at most 32), in 8 instances of one master
    PASS flat timing func SS: setup 5.0 ps (TNS 0.0), hold 19.8 ps (TNS 0.0), 8 tiles, ...
    PASS flat timing func FF: setup 214.5 ps (TNS 0.0), hold 9.9 ps (TNS 0.0), 8 tiles, ...
    PASS flat timing shift SS: setup 700.9 ps (TNS 0.0), hold 19.8 ps (TNS 0.0), 8 tiles, ...
    PASS flat timing shift FF: setup 833.6 ps (TNS 0.0), hold 9.9 ps (TNS 0.0), 8 tiles, ...

``make handoff``:

.. code-block:: text

    PASS srf_tile func SS: 265 ports, 514 slacks, largest difference 0.005 ps
    PASS srf_tile shift SS: 265 ports, 512 slacks, largest difference 0.005 ps
    PASS liberty against full timing, srf_tile at SS: every port's setup and hold within 2.5 ps of full timing or worse in the view (rows not bound: Resets)
    PASS liberty against full timing, srf_tile at FF: every port's setup and hold within 2.5 ps of full timing or worse in the view (rows not bound: Resets)
    PASS srf_top func SS: 438 ports, 868 slacks, largest difference 0.007 ps
    PASS srf_top shift SS: 438 ports, 868 slacks, largest difference 0.007 ps
    PASS liberty against full timing, srf_top at SS: every port's setup and hold within 2.5 ps of full timing or worse in the view (rows not bound: Resets)
    PASS liberty against full timing, srf_top at FF: every port's setup and hold within 2.5 ps of full timing or worse in the view (rows not bound: Resets)

``make -k faults``, then ``make LEVEL=... fault-handoff-sdc
fault-view-corner`` at each level, on the same build: every check failed on
its bad input, as it must (thirteen: scan, reset, vt, ir, latency,
flat-timing, floorplan, eco-guard and vt-hold-guard, and handoff-sdc and
view-corner at each level). CI (``.ci/run`` in another fresh clone of
b85cbb8, with an empty home folder) passed in 11 min 42 s.

The integration tables (doc/integration_tables.rst) were written from this
build. Against those of release 1.2 they differ in the GDS digests (the
stream carries its date), in one hold figure of the top's SS view table
(register interface, north, inputs: +37.7 against +37.8 ps of full timing;
full timing now runs with the stand-alone constraints, section 3, and reads
37.747 ps there against 37.752 ps with the design's), and in the three view
tables added by section 3.

5 The TT views (after the release)
==================================

The TT views were still written but not compared. Commit eee08bd adds them
to the check of section 3; ``make handoff THREADS=8`` on a copy of the build
of runs 51 and 52 ran only the two new stages and passed at both levels:

.. code-block:: text

    PASS liberty against full timing, srf_tile at TT: every port's setup and hold within 2.5 ps of full timing or worse in the view (rows not bound: Resets)
    PASS liberty against full timing, srf_top at TT: every port's setup and hold within 2.5 ps of full timing or worse in the view (rows not bound: Resets)

The tile's TT view reads every port within 0.7 ps of full timing, and the
top's at most 1.9 ps better and 2.8 ps worse, the resets aside (96 ps
better there). ``make integration-tables`` then wrote the integration
tables again from that build, with the TT tables added; the other tables
are unchanged. The layouts and the sign-off of release 1.3 are untouched.

6 The benches in four-state simulation (after the release)
==========================================================

Sign-off runs the benches of both levels in two-state simulation, where
every register, memory word and bench variable starts at some value. The
design review's finding R5 (after power-up the first run's records are
unknown in four-state simulation) was therefore covered only by the
first-pass flag of the read-modify-write and by the four-state reset
simulation, which drives no run. Commit 6bde406 adds ``make
check-four-state`` (scripts/bench_four_state.py): every bench run of each
level's design description runs on the RTL in the four-state simulator from
power-up, with registers and SRAM words unknown, after a probe that shows
the simulator starting an unset variable and a memory word unknown. A run
passes only with its BENCH PASS line, no BENCH ERROR or BENCH FAIL line and
exit status 0; the benches compare every sum with ``!==``, so an unknown
record fails them. It runs in ``make checks`` and in CI. On the RTL of
release 1.3:

.. code-block:: text

    PASS four-state bench srf_tile: 6 of 6 runs passed from power-up in four states, registers and memories unknown at the start
    PASS four-state bench srf_top: 12 of 12 runs passed from power-up in four states, registers and memories unknown at the start

``make fault-four-state`` holds the first-pass flag off in a copy of
rtl/top/srf_rmw.sv (``keep <= 1'b1``), so that the first pass adds the
SRAM's unknown words:

.. code-block:: text

    FAIL four-state bench srf_top: 1 of 1 runs failed from power-up in four states; +test=workload: BENCH ERROR 5104.852 ns integrator: workload: index 2334690764 sums (xxxxxxxxxx xxxxxxxxxx xxxxxxxxxx), expected (000f03c7b0 005ae45e07 004545e5c9)
    fault four-state: the check fails, as it must

The probe that guards the check against a simulator that starts variables
known was not seen to fail: no such simulator was run under it.

The same copy, given to sign-off's bench check in two states, failed all 12
top runs with wrong sums of known value (index 3048936030: 006332aa58
against 0063c0bcd0 in x), which does not show that the records would be
unknown. ``make -k faults`` at commit 6bde406 on the build of runs 51 and
52: all ten faults failed their checks, as they must. CI at commit 6bde406,
which runs the new check, passed in 11 min 1 s (``.ci/run`` in a fresh
clone with an empty home folder).

7 The stand-alone SDC at TT and FF (after the release)
======================================================

The stand-alone SDC of each mode and corner holds the mean clock arrivals
of its corner, but only the SS files were checked against the design's
constraints, while the FF files are those that an integrator times hold
with. Commit 09a9b18 checks each mode at TT and FF as at SS; ``make handoff
THREADS=8`` on the build of runs 51 and 52 ran only the new stages:

.. code-block:: text

    PASS srf_tile func TT: 265 ports, 514 slacks, largest difference 0.004 ps
    PASS srf_tile func FF: 265 ports, 514 slacks, largest difference 0.005 ps
    PASS srf_tile shift TT: 265 ports, 512 slacks, largest difference 0.004 ps
    PASS srf_tile shift FF: 265 ports, 512 slacks, largest difference 0.005 ps
    PASS srf_top func TT: 438 ports, 868 slacks, largest difference 0.008 ps
    PASS srf_top func FF: 438 ports, 868 slacks, largest difference 0.007 ps
    PASS srf_top shift TT: 438 ports, 868 slacks, largest difference 0.008 ps
    PASS srf_top shift FF: 438 ports, 868 slacks, largest difference 0.007 ps

``make LEVEL=... fault-handoff-sdc`` now also raises the first -min input
budget of the functional FF file by 10 ps:

.. code-block:: text

    FAIL srf_tile func FF altered: 131 port slacks differ by more than 1.0 ps, the first shown above
    fault handoff-sdc-ff: the check fails, as it must
    FAIL srf_top func FF altered: 131 port slacks differ by more than 1.0 ps, the first shown above
    fault handoff-sdc-ff: the check fails, as it must

The integration tables were written again from that build; only the table
of the SDC check changed.

8 One make signoff after the new checks (runs 53 and 54)
========================================================

A fresh clone of commit aa775ef, which adds the checks of sections 5 to 7
to release 1.3, with an empty build folder and the lock folder beside it,
ran ``make signoff THREADS=8`` once, in 55 min 50 s of wall time (peak
resident memory 15.2 GB), then ``make handoff THREADS=8`` (2 min 4 s),
``make integration-tables``, ``make -k faults`` and ``make LEVEL=...
fault-handoff-sdc fault-view-corner`` at each level:

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       15 of 15 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    PASS four-state bench srf_tile: 6 of 6 runs passed from power-up in four states, registers and memories unknown at the start
    PASS four-state bench srf_top: 12 of 12 runs passed from power-up in four states, registers and memories unknown at the start

The final DEF of both levels equals that of runs 35 to 52 byte for byte,
the record check found every figure equal to runs/signoff.csv, every other
own check passed with the lines of section 4, and ``make handoff`` passed
its 18 checks (at each level, the stand-alone SDC of both modes and the
timing views, each at SS, TT and FF) with the figures of sections 3, 5
and 7.
All sixteen faults failed their checks, as they must: the ten of ``make
-k faults`` and handoff-sdc, handoff-sdc-ff and view-corner at each level.
The integration tables written from this build differ from the committed
ones only in the two GDS digests, so the committed tables, from the build
of runs 51 and 52, stand.

CI at commit e1ca88a (``.ci/run`` in a fresh clone with an empty home
folder) passed in 11 min 31 s.
