==============================================================================
64_power_recovery.rst    Release 1.6: power recovery by pair gating
==============================================================================

Runs 64 to 73 (run table) take the engine from release 1.5 to release 1.6 at
the same clock, outline, ports and limits: an analysis of release 1.5's
power, the pair gating of the tile (specification, section 3.3), both
levels rebuilt from the RTL to GDS and signed off, and the engine's power
under the top's workload measured on both releases' layouts. Runs 64 to 67
were made on the working tree while the change was written; runs 68 and 69
are one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh clone
of commit adedfb9 with an empty build folder and the lock folder beside it.

1 Analysis of release 1.5
=========================

``make engine-power`` and ``make power-groups`` ran on the build of release
1.5 (the fresh clone of commit 5e437f3 of runs 61 to 63, the ECO'd top and
the tile), with the bench, constraints and sign-off configuration of that
commit. The engine drew 229.2 mW at TT under the top's workload, from 1472.2
to 4870.7 ns:

.. code-block:: text

    FIGURE engine_top_logic_mw 12.8147
    FIGURE engine_sram_mw 24.2335
    FIGURE engine_tiles_mw 192.1786
    FIGURE tile_bench_mw 23.9913
    FIGURE tile_bench_signoff_mw 23.7745
    PASS engine power: 229.23 mW from 1472.2 to 4870.7 ns (top 12.81, SRAMs 24.23, tiles 192.18)

Each tile drew 23.88 to 24.17 mW under the workload, the same as on its own
bench, though the pair census (cases README, section 3) counts 29.4% of the
workload's valid pairs in against 59.2% of the bench's: every stage loaded
on every pair. The same steps on the tile's bench gave 23.99 mW against
sign-off's 23.77 mW (0.9%, nearly all of it in the flip-flops' internal
power); the method was not tuned to it. The tile by stage group and the top
by unit are in the specification, section 15.2. The groups from the cutoff
on held 15.6 mW of a tile's 24.0 mW (65%); the SRAMs, 24.2 mW, are the top's
largest part. With the 1.5 folders and a bound of 183.4 mW (80% of its own
figure), ``make fault-engine-power`` failed, as it must:

.. code-block:: text

    FAIL engine power: 229.23 mW from 1472.2 to 4870.7 ns, over the bound of 183.40

2 The change
============

The plan of the gating was reviewed before the RTL by one reviewer with
the requirements, the specification and the plan alone (design review,
section 2, findings G1 to G20). Two findings changed the design: the zero
for an out pair is made in the stage-25 value registers, which load every
live pair and the first out pair after one, and not by a mask ahead of the
stage-26 adders (G10); and the in flags of the softened term and the kernel
were removed (G12). The review's other cases held when worked through.
Release 1.5's register-file change and bench were folded into ``rtl/`` and
``tb/``, so main applies no ECO.

The tests that the change needs are new files: ``tb/srf_tile_gating.sv``,
assertions bound into the tile, run by ``make check-gating`` on seven tile
bench runs (7 of 7 pass, each of six covers hit; ``make fault-gating``
fails on three RTL copies with a gate back on valid or the values loaded on
every pair), and ``tests/cases/gating``, a mostly-out random case and
directed gating sequences that sign-off's bench, simulation of both
netlists and mutants now run too.

Sign-off's mutants check caught 29 of 30 drawn mutants and 18 of 20 in
control logic at the tile, and 30 of 30 and 17 of 20 at the top (runs 66
and 67, the same draws in runs 68 and 69). Two of the tile's survivors,
``pair_x == 0`` stuck at 0 in the zero test and ``eps2 != 0`` inverted in
the cutoff's ok bit, change only whether a pair with n = 0 on every axis,
which adds zero either way, loads the gated stages. The gating check now
carries its own reference of the cutoff, written from the specification's
sections 2.2 and 2.3, and asserts that the live bit equals it; both mutants
fail ``make check-gating`` (27 and 158 assertion failures), and the first is
a fourth copy in ``make fault-gating``. The third, bit 25 of the
narrowing's sticky mask, acts only at k = 0, where nothing is rounded; a
miter of the narrowing against the mutant is unsatisfiable over every
difference and shift, so no test can show it. At the top, the same zero
test stuck at 1 (caught by the tile's runs), a readout condition
(``pair_settled`` stuck at 1) and a pass start (``!pass_active`` stuck at
0) survive. The last two are the survivors of every earlier release, whose
reasons run record 15 gives (each changes no output under any input that
the schedule can give); no new test was written for them in this release.

3 Layouts
=========

Run 64 signed off the tile's first layout (SIGNOFF PASS, 17.32 mW), but the
gated RTL synthesizes to 5016.4 um2 against 5052.9, and the outline, which
followed the synthesized area at 58%, shrank to 97.362 x 97.470 um. The
top's die shrank with it to 509.76 x 254.88 um, and run 65 failed sign-off's
IR check because a bump point no longer lay on the VSS mesh:

.. code-block:: text

    error drop/VSS: power.sources: ['M9', 52.06, 254.0] lies on no wire of VSS

The outline stays as released: commit fbb1a1a fixes the tile's core at 346
rows of 1729 sites (97.686 x 97.740 um), and the top's die is again 514.08
x 257.04 um. Runs 66 and 67 signed both levels off on those layouts with
``--record``; the figures before and after are given in the next table.

.. table:: Release 1.5 and release 1.6 by level

   ==============================  ===================  ===================  ===================  ===================
   Figure                          Tile 1.5 (run 61)    Tile 1.6 (run 66)    Top 1.5 (run 63)     Top 1.6 (run 67)
   ==============================  ===================  ===================  ===================  ===================
   Setup at SS, hold at FF (ps)    +5.0, +8.7           +5.1, +9.4           +5.2, +10.6          +5.1, +9.4
   Synthesized, placed cells       34,218, 36,887       33,764, 36,909       24,620, 35,179       24,620, 35,837
   Flip-flops, clock gates         6,473, 102           6,479, 102           10,196, 751          10,196, 711
   Sign-off power (mW)             23.77                17.40                231.21               177.05
   of it clock tree (mW)           2.89                 2.55                 4.06                 4.70
   own logic of the top (mW)       -                    -                    12.81                13.58
   IR drop                         0.59%                0.25%                1.68%                1.20%
   SLVT, RVT before the Vt stage   10.9%, 53.7%         14.1%, 49.7%         4.8%, 85.5%          8.6%, 82.8%
   SLVT, RVT after                 2.2%, 73.5%          2.4%, 72.8%          0.8%, 93.2%          1.0%, 92.5%
   Leakage TT before, after (uW)   47.38, 21.42         50.81, 20.89         28.90, 16.13         45.23, 18.72
   Leakage SS before, after (uW)   353.85, 188.35       376.74, 186.85       236.95, 155.85       336.52, 173.29
   ==============================  ===================  ===================  ===================  ===================

The top's power counts each tile at the tile's own sign-off figure, 24.27
mW in release 1.5 and 17.40 mW in 1.6 (its bench, where most pairs are
in), so its 177.0 mW is not the engine's power under the workload. The
top's release 1.5 layout was release 1.4's with the ECO's 24 cells; release
1.6's top is a new layout of the same RTL, whose Vt stage started from more
SLVT cells and ended with 2.6 uW more leakage at TT. The tile's bench power
fell by 27%, as section 15.3 of the specification predicts (17.42 mW).

4 Engine power of release 1.6
=============================

``make engine-power`` on the layouts of runs 66 and 67, within the own
checks of the same build, gave 137.2 mW, 40.2% under release 1.5's 229.2
mW and within the bound of 148.2 mW (specification, section 15.3):

.. code-block:: text

    FIGURE engine_top_logic_mw 13.5811
    FIGURE engine_sram_mw 24.2638
    FIGURE engine_tiles_mw 99.3297
    PASS engine power: 137.17 mW from 1472.2 to 4870.7 ns (top 13.58, SRAMs 24.26, tiles 99.33), within 148.20

Each tile drew 12.18 to 12.75 mW under the workload (24.02 mW in release
1.5), and 17.56 mW on its own bench by the same steps against sign-off's
17.40 mW. The next table compares the tile's groups under the workload,
per tile, from ``make power-groups`` of both builds.

.. table:: Tile power by group under the top's workload, mW a tile at TT

   ==========================================  ===========  ===========
   Group                                       Release 1.5  Release 1.6
   ==========================================  ===========  ===========
   stages 0 to 4 and their decode              2.48         2.48
   stage 5, cutoff, leading one, fraction      0.16         0.10
   stages 6 to 19, softened term               6.70         1.97
   stages 10 to 19, correction                 3.13         1.25
   stages 19 to 22, kernel                     0.48         0.15
   stages 22 to 25, force products             2.82         0.95
   stage 26, accumulators                      1.58         1.49
   difference line                             2.48         1.00
   argument line                               0.15         0.06
   flags, slots, drains, configuration,        0.99         1.01
   result, reset
   clock tree (buffers, inverters, gates)      3.04         1.97
   total                                       24.02        12.42
   ==========================================  ===========  ===========

The gated groups (as counted in section 15.2 of the specification) fell
from 15.6 to 5.3 mW a tile against the 4.6 mW that the in-fraction alone
predicts, and the clock tree fell from 3.04 to 1.97 mW, which the
prediction left out; the top's own logic rose from 12.81 to 13.58 mW on its
new layout (clock tree 4.06 to 4.70 mW). The engine came out 4.0 mW under
the predicted 141.2 mW. Sign-off's own power figure counts each tile at its
bench figure, so the top's run 67 reads 177.0 mW; its IR analysis counts
that figure, the higher of the tile's two.

5 Release runs
==============

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh clone
of commit adedfb9, with an empty build folder and the lock beside it, took
80 min 28 s (peak 16.4 GB). Both sign-off runs passed with the release
bars, and every own check passed on the same build, the engine's power
among them:

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS engine power: 137.17 mW from 1472.2 to 4870.7 ns (top 13.58, SRAMs 24.26, tiles 99.33), within 148.20

Both reports record ``release: true``, and the DEFs equal those of runs 66
and 67 byte for byte (tile 3c66cf80, top 95f25b59). ``make -k faults``
failed every own check on its fault (15 of 15, 20 s), and the hand-off
faults of both levels failed as they must. The gating check of that commit
had six covers; its cutoff reference (commit 2ed1a4e) passed in CI and in
the own checks of runs 66 and 67's build. CI (``.ci/run`` on a fresh clone
of commit 2ed1a4e with an empty HOME) passed in 14 min 22 s.

``make handoff`` failed at the top. The tile's hand-off passed every check
(port slack within 0.007 ps, its views within 2.5 ps of full timing at SS,
TT and FF). At the top, the stand-alone SDC passed in both modes at every
corner, but the timing view reads one port better than full timing by more
than the check's 2.5 ps:

.. code-block:: text

    Scan, south   input   5   +89.2 (full)   +94.0 (view)   hold, view less full -0.3 to +4.8   (SS)
    Scan, south   input   5   +64.6          +66.6          -0.2 to +4.9                        (TT)
    Scan, south   input   5   +35.5          +35.7          -0.2 to +3.9                        (FF)
    FAIL liberty against full timing: srf_top at SS: 1 port slacks read more than 2.5 ps better in the view than in full

The port is scan_in[0], whose chain starts at a register-file flop on aclk
in the north strip. Placement's repair took away its port buffer and drove
108 um of wire from the south pin straight into a slew buffer; the view
lumps that wire into a pin capacitance of 16.2 fF and reads the path's
delay about 4.9 ps longer than full timing, on setup and hold alike. Every
other port is within 2.5 ps. Run 70, a trial of the top's layout with the
input ports' nets held from repair (not committed), did not bring the
buffer back, since the slew buffer was there before the clock tree stage,
and it left 232 pins over a limit where scan_en's net could no longer be
buffered; it was dropped. The hand-off views of the top were therefore not
gathered, and the integration notes' tables are still those of release
1.5.

6 Port buffers and release 1.6.1
================================

The top's flow now buffers at its pin each input port, clocks and scan
enable aside, whose one load lies over 10 um away, and holds that short net
from repair (commit a2ab1a5): scan_in[0] (118 um) and rst_n (58 um). On the
rebuilt top every view check passes at SS, TT and FF, the scan inputs
within -0.5 to +0.4 ps of full timing and the resets within 0.1 ps. Run 71
signed the new top off with ``--record`` (setup +5.0 ps, hold +9.4 ps,
177.0 mW, cell area 6,243 um2, every recorded figure within 0.3% of run
67's). Its Vt stage went from 8.5% SLVT and 83.0% RVT to 1.1% and 92.5%,
leakage TT 44.96 to 19.01 uW and SS 334.11 to 174.77 uW; it has 35,507
placed cells and 746 clock gates. The tile is unchanged.

Runs 72 and 73 are one ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
on a fresh clone of commit a2ab1a5 with an empty build folder and the lock
beside it: 87 min 13 s, peak 16.6 GB. Both levels passed with the release
bars, every own check passed on that build, and ``make handoff`` passed and
delivered both levels' views:

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS gating srf_tile: 7 of 7 runs passed with no assertion failed, 8 of 8 covers hit
    PASS engine power: 137.16 mW from 1472.2 to 4870.7 ns (top 13.57, SRAMs 24.26, tiles 99.33), within 148.20
    PASS liberty against full timing, srf_top at SS: every port's setup and hold within 2.5 ps of full timing or worse in the view

The DEFs equal runs 66 (tile, 3c66cf80) and 71 (top, 39355e82) byte for
byte. The engine draws 137.16 mW, 40.2% under release 1.5's 229.23 mW.
``make -k faults`` failed all 16 own checks on their faults (22 s), and the
hand-off faults of both levels failed as they must. The worst scan-enable
hold into clk in shift is +2.24 ps at the top (own check). The integration
notes' tables are written from this build. CI passed on a fresh clone of
commit 1cd280e in 15 min 2 s.

7 Not done, unchecked or weak
=============================

- The engine's power rests on a zero-delay simulation, so glitch power is
  left out, as in sign-off's own power check. Each tile is timed alone, with
  the constraints' drivers and loads at its pins.
- The SRAMs count as sign-off counts them, their Liberty power and the
  configured 3 mW each, in both releases.
- ``make fault-engine-power`` needs release 1.5's build and checkout, so it
  is not among ``make faults``; it was run once on that build (section 1).
- The gating assertions run in the four-state simulator only, and the bench
  holds scan_en at 0, so shift through the gated registers is covered by
  ``make check-scan`` alone.
- No other cause of power was changed (specification, section 15.3).
- Release 1.6 (commit 7532a43) failed ``make handoff`` at the top's timing
  view on scan_in[0] (section 5); release 1.6.1 buffers the port at its pin
  (section 6).
