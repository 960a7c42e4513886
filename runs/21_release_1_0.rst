==============================================================================
21_release_1_0.rst    Release run 1.0 of srf_tile and srf_top
==============================================================================

1 Run
=====

The release run was made from a fresh clone of commit 3010527 with an empty
build folder and the thread count pinned (``THREADS=8``), by

.. code-block:: text

    make signoff THREADS=8     # both levels to GDS, sign-off of each, make -k checks
    make handoff THREADS=8     # hand-off views of both levels

It started at 14:33:38 UTC and ended at 16:03:38 UTC: 87 min 26 s for
``make signoff`` and 2 min 33 s for ``make handoff``. The tile's sign-off is
run 21 and the top's run 22 of the run table.

2 Sign-off
==========

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines of the top's report:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 829 s
    PASS  slack        36 of 36 items passed, 834 s
    PASS  lvs          7 of 7 items passed, 1307 s
    PASS  clocks       16 of 16 items passed, 1340 s
    PASS  ir           2 of 2 items passed, 1856 s
    PASS  routing      6 of 6 items passed, 2209 s
    PASS  drc          3 of 3 items passed, 3017 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

3 Own checks
============

``make -k checks`` ran on the same build, with the results below (lines of
its output).

.. code-block:: text

    PASS scan shift srf_tile: 6473 flops on 1 chain, each pattern out after exactly its length
    PASS scan shift srf_top: 61980 flops on 4 chains, each pattern out after exactly its length
    PASS reset known srf_top: 13 control outputs known in all 384 samples after resets of 15.088 ns
    PASS vt mix srf_tile: SLVT 1.7% (at most 25%), RVT 74.1% (at least 35%), leakage TT 30.7 uW, leakage SS 277.7 uW
    PASS vt mix srf_top: SLVT 0.9% (at most 25%), RVT 93.7% (at least 35%), leakage TT 27.3 uW, leakage SS 257.1 uW
    PASS ir sum: worst rail 2.093% of 3% (tile share 1%, top share 2%)
    PASS tile latency: every result 32 cycles after its beat (TILE_LATENCY 32, at most 32), in 8 instances of one master
    PASS flat timing func SS: setup 2.3 ps (TNS 0.0), hold 27.5 ps (TNS 0.0), 8 tiles, 0 drivers without parasitics (383 on no net or no load left out), reports in build/checks/flat/func_SS
    PASS flat timing func FF: setup 209.8 ps (TNS 0.0), hold 8.4 ps (TNS 0.0), 8 tiles, 0 drivers without parasitics (383 on no net or no load left out), reports in build/checks/flat/func_FF
    PASS flat timing shift SS: setup 678.6 ps (TNS 0.0), hold 27.5 ps (TNS 0.0), 8 tiles, 0 drivers without parasitics (383 on no net or no load left out), reports in build/checks/flat/shift_SS
    PASS flat timing shift FF: setup 820.2 ps (TNS 0.0), hold 8.4 ps (TNS 0.0), 8 tiles, 0 drivers without parasitics (383 on no net or no load left out), reports in build/checks/flat/shift_FF
    floorplan: 21 passed, 0 failed
    floorplan: 40 passed, 0 failed

4 Hand-off
==========

``make handoff`` wrote the files of both levels to build/handoff and checked
the stand-alone constraints against the design's at every port of each level
at SS in both modes:

.. code-block:: text

    PASS srf_tile func SS: 265 ports, 514 slacks, largest difference 0.006 ps
    PASS srf_tile shift SS: 265 ports, 512 slacks, largest difference 0.006 ps
    PASS srf_top func SS: 438 ports, 868 slacks, largest difference 0.009 ps
    PASS srf_top shift SS: 438 ports, 868 slacks, largest difference 0.009 ps

5 Figures against the closure runs
==================================

Every main figure of runs 21 and 22 equals that of runs 17 and 18 to the
last digit reported: tile setup +5.065 ps, hold +8.444 ps, power 24.268 mW,
drop 0.43%; top setup +5.087 ps, hold +9.864 ps, shift setup +0.679 ns,
power 232.91 mW, drop 1.68%; 34,218 and 24,737 synthesized cells; the Vt
mixes and leakage of section 1 of run record 17. The final DEFs of both
levels equal those of runs 17 and 18 byte for byte (the first 16 hex digits
of their SHA-256 are in doc/integration_tables.rst); the GDS files differ in
bytes, which was not examined further, and sign-off's LVS and DRC passed on
each. The only difference from runs 17 and 18 is the top's verdict: the
check levels passed here, since both levels were signed off on the same
commit.

The mutants check drew the same mutants as in runs 17 and 18, with the same
verdicts (at the top the bench that caught a mutant first differs in some
rows): at the tile
29 of 30 caught and 19 of 20 in control logic (survivors
srf_tile_narrow.sv:26 and srf_tile.sv:149), at the top 30 of 30 and 17 of
20 (survivors srf_readout.sv:78, srf_pass.sv:144 and srf_tile.sv:372),
each with its reason in run record 17. These are the counts the README
gives.

Both levels are released as 1.0 on this run: SIGNOFF PASS at both levels
and every own check passed. The continuous-integration script (.ci/run)
passed on a fresh clone of commit 5ab11ac with an empty HOME in 15 min 51 s.
