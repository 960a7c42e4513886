==============================================================================
15_final_signoff.rst    Whole sign-off of both levels on one layout pair
==============================================================================

1 Result
========

The tile and the top were signed off again, one after the other, on the
layouts of runs 06 (tile) and 14 (top) and the configuration of commit
98bb9fd, and both runs ended in SIGNOFF PASS.

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Lines of the top's report:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 416 s
    PASS  slack        36 of 36 items passed, 419 s
    PASS  lvs          7 of 7 items passed, 634 s
    PASS  clocks       16 of 16 items passed, 794 s
    PASS  ir           2 of 2 items passed, 935 s
    PASS  routing      6 of 6 items passed, 1100 s
    PASS  drc          3 of 3 items passed, 1356 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s

2 Cause of the repeat
=====================

Run 14 ended in SIGNOFF OPEN with levels as its only open item. A run of the
tile's benches and mutants alone, from a checkout whose build link still
pointed at the machine's cache, had replaced the tile's whole report in the
default sign-off folder, so no whole run judged the tile's GDS any longer.
The build link was taken out of the repository, CI now builds in a folder
of its own, and the tile's whole run was repeated before the top's.

3 Figures
=========

The main figures of the two runs are given in the next table. Timing is at
SS with 5% OCV for setup and at FF for hold, power at TT on each level's
workload.

.. table:: Final sign-off figures

   =======================  ==========  ==========
   Figure                   srf_tile    srf_top
   =======================  ==========  ==========
   setup slack (ps)         +28.2       +8.6
   hold slack (ps)          +8.8        +6.0
   shift setup (ns)         +7.7        +0.69
   static drop (%)          0.43        1.74
   power (mW)               24.8        237.8
   placed cells             37,281      50,827
   cell area (um2)          5,831       7,494
   utilization (%)          67.3        69.7
   router markers, DRC      0, 0        0, 0
   pairs per cycle          -           8.00
   =======================  ==========  ==========

The drops add to 2.17% per rail against 3%, the tile's 0.43% against its
1.0% share and the top's 1.74% against its 2.0%. The top's DRC deck ran on
a sample of its windows, as the sign-off command does for every die of this
size. Paths that touch the SRAMs rest on a typical-only view and are
estimates.

4 Surviving mutants
===================

The mutants check passed at both levels (top 30 of 30 and 18 of 20 in
control logic, tile 29 of 30 and 19 of 20). Each survivor was read against
the RTL, and no input reaches any of them, as the next table states.

.. table:: Survivors and why no test reaches them

   =========================================  ==============================================================
   Mutant                                     Reason
   =========================================  ==============================================================
   srf_tile_narrow.sv:26, bit 25 of half - 1  with SHIFT at most 15 the bit is never set; at SHIFT 0 the round bit is 0
   srf_tile.sv:149, beat gate enable at 1     every use of the beat registers checks beat_kind, which is never gated
   srf_readout.sv:78, pair_settled at 1       at the list's end every write of the last pass has retired, in order
   srf_pass.sv:144, !pass_active at 0         PASSING is never told apart from READY where pair_ready is read
   srf_tile.sv:372, drain slot reset value    the slot is read only while drain_line is set, which resets to 0
   =========================================  ==============================================================

5 Own checks on these layouts
=============================

The project's own scripts were run on the same layouts, with the results in
the next table.

.. table:: Own checks

   ==================  ======  =====================================================================
   Check               Result  Figure
   ==================  ======  =====================================================================
   scan shift          PASS    tile 6,473 flops on one chain, top 61,980 flops on four chains
   reset, four-state   PASS    13 control outputs known after resets of 15.088 ns
   Vt mix              PASS    tile 12.1% SLVT and 54.6% RVT, top 10.3% and 78.8%
   tile latency        PASS    32 cycles on every result, eight instances of one master
   IR sum              PASS    worst rail 2.156% of 3%
   flat timing         PASS    setup +8.6 ps (func, SS), hold +5.1 ps (FF), both modes
   ==================  ======  =====================================================================

The first flat-timing runs failed on 387 drivers without parasitics. Every
one of them drives no net or a net with no load (362 unused carry outputs of
full adders, the reaction SRAMs' unused read bits 127 to 120, and nine
other cell outputs), which have no wire to extract and time nothing, so the script now
leaves such drivers out and still fails on any loaded net without
parasitics.
