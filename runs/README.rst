==============================================================================
README.rst    Run table of the short-range force engine
==============================================================================

1 Runs
======

Every run that decided something is listed in the next table, newest last.
Times are at the SS corner with 5% OCV and the specification's uncertainty.
WNS and TNS are setup figures, hold is the worst hold slack at FF, and area is
the standard-cell area. A dash marks a figure that the stage does not give.

.. table:: Runs

   ===  ========  =======  =========  ========  =========  =========  ========  =====  ==========  ===================================
   Run  Level     Commit   Stage      WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)  Record
   ===  ========  =======  =========  ========  =========  =========  ========  =====  ==========  ===================================
   01   srf_tile  1ce4d4a  synthesis  -1        -          -          -         -      5,234       01_tile_first_synthesis.rst
   02   srf_tile  652f225  synthesis  +2        -          -          -         -      5,085       01_tile_first_synthesis.rst
   03   srf_top   a27a03b  placement  -315.3    -297,500   -6.1       0         -      5,352       03_top_first_placement.rst
   04   srf_top   86fb5ed  placement  -14.5     -44.6      -          -         -      -           03_top_first_placement.rst
   05   srf_tile  1ecf0bf  sign-off   +33.8     0          +9.1       0         0      5,829       05_tile_first_route.rst
   06   srf_tile  e788578  sign-off   +28.2     0          +8.8       0         0      5,831       05_tile_first_route.rst
   07   srf_tile  afcea61  Vt stage   +5.0      0          +8.7       -         0      5,831       07_vt_recovery.rst
   08   srf_top   9ae3a67  Vt stage   +5.0      0          +5.2       -         -      7,530       07_vt_recovery.rst
   09   srf_top   406b2fd  placement  -10.2     -12.2      -6.4       -         -      5,906       09_top_back_end.rst
   10   srf_top   63a2ec5  finish     -14.1     -37.6      +4.5       0         0      7,777       09_top_back_end.rst
   11   srf_top   3377547  sign-off   -29.3     -185.6     +9.7       0         0      7,534       09_top_back_end.rst
   12   srf_top   8136353  finish     +28.0     0          +9.9       0         281    7,701       09_top_back_end.rst
   13   srf_top   1a6e4ec  sign-off   +5.1      0          +2.2       0         0      7,530       09_top_back_end.rst
   14   srf_top   71ef6ed  sign-off   +8.6      0          +6.0       0         0      7,494       09_top_back_end.rst
   15   srf_tile  98bb9fd  sign-off   +28.2     0          +8.8       0         0      5,831       15_final_signoff.rst
   16   srf_top   98bb9fd  sign-off   +8.6      0          +6.0       0         0      7,494       15_final_signoff.rst
   17   srf_tile  515a8aa  sign-off   +5.1      0          +8.4       0         0      5,831       17_recovered_closure.rst
   18   srf_top   515a8aa  sign-off   +5.1      0          +9.9       0         0      7,268       17_recovered_closure.rst
   19   srf_top   6471fd4  routed     +10.4     -          -4.2       -         -      -           17_recovered_closure.rst
   20   srf_top   515a8aa  finish     -2.5      -2.5       +6.5       -         -      -           17_recovered_closure.rst
   21   srf_tile  3010527  sign-off   +5.1      0          +8.4       0         0      5,831       21_release_1_0.rst
   22   srf_top   3010527  sign-off   +5.1      0          +9.9       0         0      7,268       21_release_1_0.rst
   23   srf_top   65e2170  routed     +32.5     -          +9.6       -         -      -           23_closure_by_cause.rst
   24   srf_top   65e2170  routed     +36.2     -          +10.2      -         -      -           23_closure_by_cause.rst
   25   srf_top   65e2170  routed     -6.3      -          +6.6       -         -      -           23_closure_by_cause.rst
   26   srf_top   65e2170  routed     +38.6     -          +10.9      -         -      -           23_closure_by_cause.rst
   27   srf_top   65e2170  routed     +32.8     -          +7.7       -         -      -           23_closure_by_cause.rst
   28   srf_top   65e2170  routed     +63.7     -          +9.6       -         -      -           23_closure_by_cause.rst
   29   srf_top   65e2170  routed     +20.1     -          +7.9       -         -      -           23_closure_by_cause.rst
   30   srf_top   65e2170  routed     +46.6     -          +12.9      -         -      -           23_closure_by_cause.rst
   31   srf_tile  65e2170  routed     +22.1     -          +9.6       -         -      -           23_closure_by_cause.rst
   32   srf_tile  fec2d8c  sign-off   +5.0      0          +8.7       0         0      5,787       23_closure_by_cause.rst
   33   srf_top   fec2d8c  sign-off   +4.8      0          +10.7      0         0      6,171       23_closure_by_cause.rst
   34   srf_top   f37d971  sign-off   +5.3      0          +10.6      0         0      6,173       23_closure_by_cause.rst
   35   srf_tile  77d1c3c  sign-off   +5.0      0          +8.7       0         0      5,787       35_eco_and_single_run.rst
   36   srf_top   77d1c3c  sign-off   +5.3      0          +10.6      0         0      6,173       35_eco_and_single_run.rst
   37   srf_tile  d892103  partial    +5.0      0          +14.8      -         0      5,918       35_eco_and_single_run.rst
   38   srf_top   d892103  partial    +5.3      0          +19.4      -         0      6,527       35_eco_and_single_run.rst
   39   srf_tile  3943916  sign-off   +5.0      0          +8.7       0         0      5,787       35_eco_and_single_run.rst
   40   srf_top   3943916  sign-off   +5.3      0          +10.6      0         0      6,173       35_eco_and_single_run.rst
   41   srf_tile  947b067  sign-off   +5.0      0          +8.7       0         0      5,787       35_eco_and_single_run.rst
   42   srf_top   947b067  sign-off   +5.3      0          +10.6      0         0      6,173       35_eco_and_single_run.rst
   43   srf_tile  62e21fc  routed     +19.1     -          +8.8       -         -      -           35_eco_and_single_run.rst
   44   srf_top   62e21fc  routed     +35.4     -          +10.7      -         -      -           35_eco_and_single_run.rst
   45   srf_tile  179c952  routed     +16.0     -          +10.1      -         -      -           35_eco_and_single_run.rst
   46   srf_tile  179c952  sign-off   +5.0      0          +8.7       0         0      5,787       35_eco_and_single_run.rst
   47   srf_top   179c952  sign-off   +5.3      0          +10.6      0         0      6,173       35_eco_and_single_run.rst
   48   srf_tile  41958ed  sign-off   +5.0      0          +8.7       0         0      5,787       48_vt_hold_and_views.rst
   49   srf_top   41958ed  sign-off   +5.3      0          +10.6      0         0      6,173       48_vt_hold_and_views.rst
   50   srf_tile  11f35d1  Vt         +5.0      0          +7.9       -         -      -           48_vt_hold_and_views.rst
   51   srf_tile  b85cbb8  sign-off   +5.0      0          +8.7       0         0      5,787       48_vt_hold_and_views.rst
   52   srf_top   b85cbb8  sign-off   +5.3      0          +10.6      0         0      6,173       48_vt_hold_and_views.rst
   53   srf_tile  aa775ef  sign-off   +5.0      0          +8.7       0         0      5,787       48_vt_hold_and_views.rst
   54   srf_top   aa775ef  sign-off   +5.3      0          +10.6      0         0      6,173       48_vt_hold_and_views.rst
   55   srf_tile  00c9053  sign-off   +5.0      0          +8.7       0         0      5,787       55_probe_fault_and_release_bars.rst
   56   srf_top   00c9053  sign-off   +5.3      0          +10.6      0         0      6,173       55_probe_fault_and_release_bars.rst
   57   srf_tile  7e963a5  timing     +5.0      0          +8.7       -         -      5,787       57_functional_eco.rst
   58   srf_top   7e963a5  timing     -4014.0   -          +10.6      -         -      6,173       57_functional_eco.rst
   59   srf_top   7e963a5  timing     +5.3      0          +10.6      -         -      6,173       57_functional_eco.rst
   60   top ECO   468549e  sign-off   +5.2      0          +10.6      0         0      6,175       57_functional_eco.rst
   61   srf_tile  5e437f3  sign-off   +5.0      0          +8.7       0         0      5,787       57_functional_eco.rst
   62   srf_top   5e437f3  sign-off   +5.3      0          +10.6      0         0      6,173       57_functional_eco.rst
   63   top ECO   5e437f3  sign-off   +5.2      0          +10.6      0         0      6,175       57_functional_eco.rst
   64   srf_tile  904a5f6  sign-off   +5.0      0          +9.3       0         0      5,808       64_power_recovery.rst
   65   srf_top   904a5f6  sign-off   +5.1      0          +7.7       0         0      6,214       64_power_recovery.rst
   66   srf_tile  fbb1a1a  sign-off   +5.1      0          +9.4       0         0      5,803       64_power_recovery.rst
   67   srf_top   fbb1a1a  sign-off   +5.1      0          +9.4       0         0      6,260       64_power_recovery.rst
   68   srf_tile  adedfb9  sign-off   +5.1      0          +9.4       0         0      5,803       64_power_recovery.rst
   69   srf_top   adedfb9  sign-off   +5.1      0          +9.4       0         0      6,260       64_power_recovery.rst
   70   srf_top   059c0d9  Vt stage   +5.1      0          +8.9       -         -      -           64_power_recovery.rst
   71   srf_top   a2ab1a5  sign-off   +5.0      0          +9.4       0         0      6,243       64_power_recovery.rst
   72   srf_tile  a2ab1a5  sign-off   +5.1      0          +9.4       0         0      5,803       64_power_recovery.rst
   73   srf_top   a2ab1a5  sign-off   +5.0      0          +9.4       0         0      6,243       64_power_recovery.rst
   74   srf_tile  b658268  sign-off   +5.0      0          +10.0      0         0      5,872       74_spares_and_metal_eco.rst
   75   srf_top   b658268  sign-off   -4.2      -4.2       +10.2      0         0      6,372       74_spares_and_metal_eco.rst
   76   srf_top   b658268  sign-off   +2.2      0          +10.2      0         0      6,372       74_spares_and_metal_eco.rst
   77   srf_top   b687f91  sign-off   +8.1      0          +10.2      0         0      6,372       74_spares_and_metal_eco.rst
   78   top ECO   d67b47f  sign-off   +8.1      0          +10.1      0         0      6,372       74_spares_and_metal_eco.rst
   79   srf_tile  1f926da  sign-off   +5.0      0          +10.0      0         0      5,872       74_spares_and_metal_eco.rst
   80   srf_top   1f926da  sign-off   +8.1      0          +10.2      0         0      6,372       74_spares_and_metal_eco.rst
   81   srf_tile  7e3b1c5  sign-off   +5.0      0          +10.0      0         0      5,872       74_spares_and_metal_eco.rst
   82   srf_top   7e3b1c5  sign-off   +8.1      0          +10.2      0         0      6,372       74_spares_and_metal_eco.rst
   83   top ECO   7e3b1c5  sign-off   +8.1      0          +10.1      0         0      6,372       74_spares_and_metal_eco.rst
   84   srf_top   a2f275f  sign-off   +8.1      0          +10.2      0         0      6,372       74_spares_and_metal_eco.rst
   85   top ECO   a2f275f  sign-off   +8.1      0          +10.1      0         0      6,372       74_spares_and_metal_eco.rst
   86   srf_tile  7ffb5ab  sign-off   +5.0      0          +10.0      0         0      5,872       74_spares_and_metal_eco.rst
   87   srf_top   7ffb5ab  sign-off   +8.1      0          +10.2      0         0      6,372       74_spares_and_metal_eco.rst
   88   top ECO   7ffb5ab  sign-off   +8.1      0          +10.1      0         0      6,372       74_spares_and_metal_eco.rst
   ===  ========  =======  =========  ========  =========  =========  ========  =====  ==========  ===================================

Runs 17, 18, 21 and 22 are on the Vt-recovered layouts; runs 21 and 22 are
the release run of 1.0; their WNS and hold are those
after the Vt stage. Run 19's figures are the routed layout's before the Vt
stage on sign-off's extraction; run 20 is commit 515a8aa with setup_margin 7
in the top's settings, a trial that was not committed, timed on the router's
extraction.

Runs 23 to 31 are trial layouts of commit 65e2170 with the changes that run
record 23 names (estimates by the extraction rules at global route, the
layout tool's crosstalk buffering off, other setup margins), not committed.
Their WNS and hold are those of the routed layout before the Vt stage on
sign-off's extraction, timed by the flow's own scripts.

Runs 32 to 34 are the release runs of 1.1, on the Vt-recovered layouts, with
WNS and hold after the Vt stage. Run 33 failed on the slew of the scan
enable's tree (32 pins over the limit at SS) and passed every other check;
run 34 is the top after the repair of that tree (commit f37d971), signed off
with every check passing.

Runs 35 and 36 are one ``make signoff`` on a fresh clone of the release 1.1
commit, and runs 39 and 40 one on a fresh clone of the commit that adds the
ECO stage, the release runs of 1.2, and runs 41 and 42 one on a fresh clone
of the commit that makes the ECO stage's guard a procedure; their layouts
are the same byte for byte.
Runs 37 and 38 are partial sign-off runs (the checks that a layout bears
on) of trial layouts of commit 77d1c3c with the ECO stage of commit d892103
(one label of its report aside), on which the stage acted with its floors
raised to setup 25 ps and hold 15 ps at the tile and to 80 ps and 15 ps at
the top; not committed. Their WNS and hold are those after the Vt stage.

Runs 43 and 44 are trial layouts of commit 62e21fc with the hold margins
that the rule of specification section 13.2 gives (9 ps at the tile, 12 ps
at the top), not committed; their WNS and hold are those of the routed
layout before the Vt stage on sign-off's extraction, as the ECO stage reads
them.

Run 45 is a trial of the ECO stage of commit 179c952 with the tile's hold
floor raised to 9 ps, on the routed layout of run 35, not committed; its
WNS is the routed setup at SS and its hold the hold at FF timed one corner a
session, after the stage. Runs 46 and 47 are one ``make signoff`` on a
fresh clone of commit 179c952, with the layouts of runs 35 to 42.

Runs 48 and 49 are one ``make signoff`` on a fresh clone of commit 41958ed
with an empty cache. Run 50 is a trial of the Vt stage's hold guard of
commit 11f35d1 with the tile's hold margin raised to 8 ps, on the build of
run 48, not committed and not signed off; its WNS is the Vt stage's setup
at SS and its hold the hold at FF timed one corner a session, after the
stage. Runs 51 and 52 are one ``make signoff`` on a fresh clone of commit
b85cbb8, the release runs of 1.3. Runs 53 and 54 are the same on commit
aa775ef, which adds the benches in four states to the own checks and the
checks of the hand-off at TT and FF. Runs 48, 49 and 51 to 54 have the
layouts of runs 35 to 47, byte for byte.

Runs 55 and 56 are one ``make signoff`` on a fresh clone of commit
00c9053, which adds the four-state probe's fault, the release runs of 1.4;
the sign-off command's release run (``--release``) passed on the same
build. They have the layouts of runs 35 to 54, byte for byte.

Runs 57 to 59 are partial sign-off runs (timing and crossings) on the
working tree of commit 7e963a5, with scan enable free in both levels'
shift mode: the tile passed, the top missed by 4.014 ns in shift (run 58)
and, with false paths from one clock through scan enable to the other, met
timing but failed the constrained and exceptions checks (run 59). The
top's shift constraints went back to release 1.4's, and an own check times
scan enable in shift (run record 57, section 1). Run 60 is the first whole
sign-off of the functional ECO (``top ECO``, configuration srf_top_eco),
with ``--record``. Runs 61 to 63 are one ``make signoff`` on a fresh clone
of commit 5e437f3, the release runs of 1.5. The tile's and the released
top's layouts are those of runs 35 to 56, byte for byte, and the ECO's
layout is the released top's with 24 cells added.

Runs 64 to 67 are whole sign-off runs of release 1.6's layouts on the
working tree (run record 64). Runs 64 and 65 are on a tree whose RTL,
cases and flow are those of commit 904a5f6, before the tile's outline was
frozen, with each tile counted at 17.32 mW at the top: the tile passed on an outline that had shrunk with its synthesized area,
and the top failed only its IR check, because a bump point no longer lay
on its shrunk mesh. Runs 66 and 67 are on the frozen outline with
``--record``, and both passed. Runs 68 and 69 are one ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of commit adedfb9, the release
runs of 1.6, with the layouts of runs 66 and 67.
Run 70 is a trial of the top's layout on the working tree of commit
059c0d9 with the nets of the input ports held from repair, not committed:
the port buffer of scan_in[0] did not come back and 232 pins were left over
a limit, so it was dropped (run record 64, section 5).
Run 71 signs off the top with its input ports buffered at their pins
(commit a2ab1a5) with ``--record``. Runs 72 and 73 are one ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of commit a2ab1a5, the release
runs of 1.6.1, with the layouts of runs 66 and 71.

Runs 74 to 78 are whole sign-off runs of release 1.7's layouts and of
release 1.7.1's ECO on the working tree, with the flow of the commit given
(run record 74). Run 74 is the tile with its spares, with ``--record``.
Run 75 is the top with its spares on a tree of commit b658268 whose Vt
stage still swapped the scan inputs' cells, not committed, which failed
setup by 4.2 ps at scan_in[2] into tile 0; run 76 is the top with the scan inputs' cells kept
at their back-end flavours, which passed with +2.2 ps on force_ready, under
the 5 ps floor; run 77 is the top with the Vt stage's setup margin of 8 ps,
with ``--record``. Run 78 is the ECO's first whole sign-off, with
``--record``. Runs 79 and 80 are one ``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of commit 1f926da, the release
runs of 1.7, with the layouts of runs 74 and 77. Runs 81 to 83 are one
``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
7e3b1c5, the release runs of 1.7.1: the tile and release 1.7's top as in
runs 79 and 80, and the ECO'd top of run 78 with its own configuration
(run record 74, section 6.2). Runs 84 and 85 are whole sign-off runs,
with ``--record``, of release 1.7.1's top and ECO'd top on commit a2f275f,
whose top bench adds the lattice case that catches the top's geometry
survivor (run record 74, section 7). Runs 86 to 88 are one ``make
signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit 7ffb5ab,
which signs that work off on a fresh build; no release is named for it.

2 Releases
==========

Each release is named by its commit in the next table. A release's runs
are the sign-off runs that made its figures.

.. table:: Releases

   =======  ==============  ============  =====================================================================
   Release  Commit          Runs          What changed
   =======  ==============  ============  =====================================================================
   1.0      65e2170         21, 22        First release. Both levels signed off on their Vt-recovered layouts
                                          by one ``make signoff`` on a fresh clone, with the own checks and the
                                          hand-off views.
   1.1      77d1c3c         32 to 34      Crosstalk buffering of the layout tool off, global routes priced by
                                          the extraction rules, setup margins derived from the correlation of
                                          global route with the routed layout (specification, section 13.2),
                                          scan enable tree repaired against the slew limit (section 13.6).
   1.2      6ec0b29         39, 40        ECO stage on the routed database (specification, section 13.7).
                                          It found nothing to repair, so the layouts equal those of 1.1.
   1.3      75ef2ee         51, 52        Vt stage judges hold at FF one corner a session (specification,
                                          section 13.5). Hand-off holds the SS and FF timing views to full
                                          timing (integration notes, section 8). Layouts as in 1.2.
   1.4      dca0625         55, 56        Every bench of both levels also in four-state simulation, hand-off
                                          SDC and timing views checked at SS, TT and FF, a fault for the
                                          four-state probe, and the sign-off command's release run. Layouts
                                          as in 1.2.
   1.5      2ad28d1         57 to 63      Functional ECO of the top on the frozen top layout of release 1.4,
                                          signed off by its own configuration. A write of START while BUSY
                                          is refused with SLVERR, and ID reads 0x53520104 with revision 1
                                          (interface, sections 5.2, 5.3 and 7).
   1.6      7532a43         64 to 70      Pair gating of the tile's stages from the cutoff (specification,
                                          section 3.3); both levels laid out anew at the same outline; the
                                          engine's power under the top's workload 137.2 mW against 229.2 mW.
                                          Release 1.5's change stands in the RTL. The top's hand-off fails
                                          on one port's timing view (run record 64, section 5).
   1.6.1    5ca994d         71 to 73      Release 1.6 with the top's input ports buffered at their pins, so
                                          its timing views hold every port within 2.5 ps and the hand-off
                                          passes; the engine draws 137.2 mW.
   1.7      1f926da         74 to 80      Spare cells in both levels (specification, section 16): 29 clusters
                                          in the tile, 65 at the top; scan enable's hold in shift in the
                                          flow's repair and guard; the top's Vt stage keeps 8 ps of setup.
                                          The engine draws 140.3 mW.
   1.7.1    7e3b1c5         78, 81 to 83  Metal-only ECO of release 1.7's top: a write of KCFG whose SHIFT
                                          holds 14 or 15 is refused with SLVERR, and ID reads 0x53520204
                                          (interface, sections 5.2 and 5.3). 18 spares take the change, 45
                                          nets are routed on M2 to M5, no cell is added, removed, resized or
                                          moved, and V5 to M9 are as in 1.7 (specification, section 17).
   =======  ==============  ============  =====================================================================

The runs of releases 1.0 to 1.6 were made on the commits that the run
table gives for them. For release 1.5 the runs were made on 5e437f3, and
commit 2ad28d1 adds their record and figures. For release 1.6 the runs were
made on adedfb9, and commit 7532a43 adds their record and figures after the
gating check's reference (2ed1a4e) and the tools' notes (059c0d9). For
release 1.6.1 the runs were made on a2ab1a5, and commit 5ca994d adds
their record, the top's new picture and the integration notes' tables after
the top's sign-off record (1cd280e). Up to release 1.6.1 each release
commit follows the commit of its last run and adds the runs' record and
figures, with no change to the design, the flow or the checks. From
release 1.7 the release is the commit of its runs: 1f926da for 1.7, whose
record 79a29b0 adds, and 7e3b1c5 for 1.7.1, whose record the commits after
it add, with the check of the change's paths one corner a session, the
hand-off faults of both levels as delivered and the pictures of the ECO'd
top, each run on the release's build (run record 74, section 6.2). For release 1.4 the runs were made on 00c9053,
commit 227ff21 adds their record and figures, and commit dca0625 writes
the integration notes' tables from their build. Those tables differ from
the ones committed before only in the two GDS digests, and the notes' cell
counts now name runs 55 and 56.

2.1 Release 1.0
---------------

Runs 21 and 22 (run record 21) were made on a fresh clone of commit 3010527
with an empty build folder and ``THREADS=8``. ``make signoff`` ended in
SIGNOFF PASS at srf_tile and srf_top with every own check passing (87 min),
and ``make handoff`` wrote and checked the hand-off views of both levels
(3 min).

2.2 Release 1.1
---------------

The runs were made in a fresh clone with an empty build folder and
``THREADS=8`` (run record 23, section 5). ``make signoff`` at commit fec2d8c
ended in SIGNOFF PASS at srf_tile (run 32) and in SIGNOFF FAIL at srf_top
(run 33), whose only failed check was the slew of 32 pins of the scan
enable's tree. Commit f37d971 repairs that tree at global route. In the
same clone, pulled to f37d971, the tile's stages gave the same files. The
top was laid out again and signed off whole with ``--record`` (run 34,
SIGNOFF PASS), and the sign-off command wrote its figures to
``signoff.csv`` in this folder. ``make -k checks`` and ``make handoff``
then ran on that build.

Against release 1.0 the flow turns off the layout tool's crosstalk
buffering and prices the global routes by the extraction rules. It repairs
setup to margins derived from the correlation of global route with the
routed layout (specification, section 13.2), and it repairs the scan
enable's tree against the slew limit (specification, section 13.6). The RTL
and the constraints are those of 1.0.

2.3 Release 1.2
---------------

One ``make signoff THREADS=8`` on a fresh clone of commit 3943916, with an
empty build folder, built both levels from their RTL to GDS, signed each
off whole and ran the project's own checks. It gave SIGNOFF PASS at
srf_tile (run 39) and at srf_top (run 40), every own check passed, and the
pending list was empty (run record 35, section 3). ``make handoff`` and
``make integration-tables`` then ran on that build. Release 1.1 had reached
SIGNOFF PASS at the top only after a second layout in the same clone. The
same single run at the commit of release 1.1 (77d1c3c) also passed at both
levels (runs 35 and 36).

Against release 1.1 the flow has an ECO stage on the routed database
(specification, section 13.7). It found nothing to repair, so the layouts
and every figure equal those of 1.1. The RTL and the constraints are those
of 1.0.

2.4 Release 1.3
---------------

One ``make signoff THREADS=8`` on a fresh clone of commit b85cbb8, with an
empty build folder, built both levels from their RTL to GDS, signed each
off whole and ran the project's own checks. It gave SIGNOFF PASS at
srf_tile (run 51) and at srf_top (run 52), every own check passed, and the
pending list was empty. ``make handoff`` and ``make integration-tables``
then ran on that build (run record 48, section 4). The same single run at
the commit before these changes (41958ed) also passed at both levels on
this machine (runs 48 and 49).

Against release 1.2 the Vt stage judges hold at FF one corner a session, as
sign-off does (specification, section 13.5). The hand-off check holds each
level's SS and FF timing views to full timing at every port (integration
notes, section 8). The layouts and every sign-off figure equal those of
1.2, and the RTL and the constraints are those of 1.0.

2.5 Release 1.4
---------------

One ``make signoff THREADS=8`` on a fresh clone of commit 00c9053, with an
empty build folder, built both levels from their RTL to GDS, signed each
off whole and ran the project's own checks. It gave SIGNOFF PASS at
srf_tile (run 55) and at srf_top (run 56), every own check passed, and the
pending list was empty. ``make handoff``, ``make integration-tables``,
``make faults`` and the hand-off faults then ran on that build. The sign-off
command's release run (``--release``, which admits no open item) passed at
both levels on the same build (run record 55).

Against release 1.3 the own checks run every bench of both levels in
four-state simulation, and the hand-off checks its SDC and timing views at
SS, TT and FF. Every own check, the four-state probe included, is seen to
fail on its fault. The layouts, every sign-off figure, the RTL and the
constraints are those of 1.3.

2.6 Release 1.5
---------------

Runs 61 to 63 (run record 57) were made on a fresh clone of commit
5e437f3. Release 1.5 is a functional ECO of the top on release 1.4's final
top layout, signed off by its own configuration with a [frozen] table and
goals on the ECO's size: 24 cells added, 65 nets routed again, no released
cell removed, resized or moved. A write of START while BUSY reads 1 is
refused with SLVERR, and ID reads 0x53520104. The same release frees scan
enable in the tile's shift mode and times the top's in an own check, writes
the top's reset checks into its views as the constraints bound them, and
gives one leakage figure for the Vt stage, the check and the documents.
The tile's and the released top's layouts are those of 1.4.

2.7 Release 1.6
---------------

Runs 68 and 69 (run record 64) were made on a fresh clone of commit adedfb9
by ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, so both sign-off runs
judged the release bars; the own checks ran on the same build. Release 1.6
gates the tile's pipeline stages from the cutoff on pairs that are out
(specification, section 3.3), and both levels are new layouts at release
1.5's outline. The engine draws 137.2 mW at TT under the top's workload,
against 229.2 mW for release 1.5's layouts by the same script (40.2% less;
bound 148.2 mW). Release 1.5's register-file change and bench stand in
``rtl/`` and ``tb/``, and main applies no ECO. ``make handoff`` passed at the tile
and failed at the top, whose timing view reads scan_in[0]'s hold up to 4.9
ps better than full timing; the top's hand-off views of this release were
not gathered.

Release 1.5 stays buildable from its commit: ``git checkout 2ad28d1`` and
``make signoff`` rebuild its tile and top and apply its ECO. Its lock is
the one that release signed off, whose ``tb/srf_top_tb.sv`` is release
1.4's; the present lock holds the ECO's bench, so sign-off's lock check
fails on that commit against it, and only there.

2.8 Release 1.6.1
-----------------

Runs 72 and 73 (run record 64, section 6) were made on a fresh clone of
commit a2ab1a5 with the release bars. The top's flow buffers each input
port whose one load lies far from its pin, so the top's timing views hold
every port within 2.5 ps of full timing, and ``make handoff`` passes at both
levels. The tile's layout is release 1.6's; the top is laid out again with
two more buffers.

2.9 Release 1.7
---------------

Runs 79 and 80 (run record 74, section 6.1) were made on a fresh clone of
commit 1f926da with the release bars. Both levels carry spare cells
(specification, section 16), the scan enable's hold in shift is in the
flow's repair and guard, and the top's Vt stage keeps 8 ps of setup.

2.10 Release 1.7.1
------------------

Runs 81 to 83 (run record 74, section 6.2) were made on a fresh clone of
commit 7e3b1c5 with the release bars: the tile and release 1.7's top, then
the metal-only ECO on that top, signed off by its own configuration with
the frozen layers (run 83). ``make handoff`` delivers the ECO'd top's
views beside the tile's. Release 1.6.1 stays buildable from 5ca994d with
the present lock (its CI passes on a fresh clone).

3 History of the closed and open items
======================================

The items below stood as listed here at release 1.4 (runs 55 and 56).

3.1 Status
----------

Both levels are signed off on their Vt-recovered layouts. One ``make
signoff`` on a fresh clone ended in SIGNOFF PASS for srf_tile and srf_top
in the release run of 1.4 (runs 55 and 56 at commit 00c9053), and every own
check passed on the same build. Every fault of the own checks and of the
hand-off failed as it must, and the sign-off command's release run passed
at both levels (run record 55). The same layouts passed the same single run
at the commits of releases 1.1, 1.2 and 1.3 and at four commits between
(runs 35 to 54, run records 35 and 48). The pending list is empty.

RTL freeze is declared at commit 771feb4. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. The one
change since is the tile's beat-register assertion (commit 910b637), which
adds no logic.

3.2 Closed
----------

The closed items are the following:

- The specification, the bit-exact model and both testbenches. Every run
  passes on the RTL, on the synthesized netlist and on the final netlist
  from random and all-ones starts. Coverage is 100% of lines and branches
  in the tile, and 99.8% and 99.3% in the top. The mutants check of runs 55
  and 56 catches 29 of 30 drawn mutants and 19 of 20 in control logic at
  the tile, and 30 of 30 and 18 of 20 at the top. Run 34 gave 17 of 20 at
  the top, because its draw had a third survivor (srf_tile.sv:372). Each
  survivor's reason is in run record 17.
- An ECO stage on the routed database (specification, section 13.7; run
  record 35, section 2). It repairs any setup endpoint at SS or hold
  endpoint at FF under the Vt stage's 5 ps floors and any pin over a limit,
  with the scan enable freed for that count, and routes the touched nets
  again. On the release layouts it found nothing. With its floors raised
  for a trial it closed 889 endpoints of the tile and 385 of the top in one
  round each, with no router violation. It judges hold at FF one corner a
  session, as sign-off times it.
- The Vt recovery stage ends each level's flow, on parasitics extracted as
  sign-off extracts them (stage 6_5_extract, equal to sign-off's byte for
  byte). The flow's slack on its own parasitics therefore equals its slack
  on sign-off's, one corner a session, on the worst paths of both levels at
  SS and FF (specification, section 13.1, and section 13.5 on sessions of
  both corners). After its swaps the stage times hold at FF one corner a
  session, as sign-off does, and takes back swaps on or beside the paths to
  endpoints under its floor. On the release layouts it took back none. With
  the tile's hold margin raised for a trial it took back 15 cells around a
  reference register whose clock pin had moved the input budgets
  (specification, section 13.5; run record 48, section 2).
- Global route forecasts the routed layout, and the setup margins are
  derived from that correlation (specification, section 13.2; run record
  23). The layout tool's crosstalk buffering, which put 13,410 buffers into
  the top at global route, is off. The global routes are priced by the
  extraction rules, and the correlation times global route on the stage's
  own estimate. On the layout of run 34 global route reads setup 10.1 ps
  worse than routed (+60.9 against +71.1 ps before the Vt stage), and its
  20 worst routed endpoints 6.8 ps worse on average (from 14.4 ps worse to
  7.4 ps better). The margins are 21 ps at the top and 5 ps at the tile, in
  place of 25 and 10 ps chosen from trials.
- Both levels routed with no router violation, no DRC marker beyond the
  rules that stock blocks break, and clean LVS, timed in both modes at SS,
  TT and FF with extracted parasitics.
- The project's own checks on the signed-off layouts (``make checks``).
  They cover scan shift through every chain of both levels (61,980 flops on
  four chains at the top), the four-state reset simulation, the Vt mix, the
  latency equality of the eight tiles (32 cycles, one master), the IR sum
  of both levels, flat timing of the top with all eight tiles' netlists and
  parasitics in both modes at SS and FF, and the floorplan and scan check
  of both placed levels.
- Every bench run of both levels also passes on the RTL in four-state
  simulation from power-up, with registers and SRAM words unknown, so the
  first run's records are checked in four states (``make
  check-four-state``, in ``make checks`` and in CI since commit 6bde406;
  design review, R5; run record 48, section 6). The check fails on a design
  whose first pass adds unknown SRAM words (``make fault-four-state``). Its
  probe fails under a two-state simulator, which starts every variable
  known (``make fault-four-state-probe``, commit 00c9053; run record 55).
- The hand-off views of both levels (``make handoff``): GDS, LEF, Liberty
  at SS, TT and FF, netlists with and without physical-only cells, SPEF and
  stand-alone SDC by mode and corner, described in the integration notes.
  Each level's SS, TT and FF Liberty views, each written in a session of
  its own corner, are held to full timing at every data port within 2.5 ps
  (tile within 0.8 ps, top within 2.0 ps optimistic). The check fails on a
  slow view put in the fast one's place (integration notes, section 8; run
  record 48, sections 3 and 5).

3.3 Open
--------

The open items are the following:

- The setup margin at global route rests on the few layouts that were
  measured. At the top one endpoint, the scan input of tile 0 from the port
  scan_in[2], reads up to 16.1 ps better at global route than routed,
  because its budget counts from the mean clock arrival, which global route
  puts about 21 ps early. The margin of 21 ps was derived from 15.8 ps
  (runs 28 to 30), and the first layout made with it reads 16.1 ps there,
  0.3 ps beyond (run 33, where that endpoint has +63.1 ps, and 7.4 ps in
  run 34). Global route still reads the top's other near-critical
  endpoints up to 38 ps worse than routed (run 34), since it prices more
  wire at the pins than is drawn. A layout that falls short of the margin
  is now repaired by the ECO stage to the 5 ps floor on sign-off's
  extraction. That has not yet happened on a product layout.
- The hold margin at global route (10 ps at FF) is not derived by the same
  rule, which on the present layouts would ask for 12 ps at the top and
  9 ps at the tile. A trial with those margins (runs 43 and 44) gave routed
  hold of +10.65 and +8.75 ps, against +10.58 and +9.60 ps with 10 ps, and
  no gain elsewhere (run record 35, section 5). The flow therefore keeps
  10 ps, and the ECO stage holds the routed layout to the Vt stage's 5 ps
  floor.
- Repair up to global route, and the Vt stage's choice of each swap, time
  both corners in one session. That puts the launch of paths from input
  ports later at FF and so reads their hold up to 0.9 ps better than
  sign-off (tile 9.60 against 8.74 ps; specification, section 13.5). The
  ECO stage and the Vt stage's hold guard judge hold one corner a session
  (about 1 ps worse than sign-off), so the routed and the final layout are
  held to the 5 ps floor as sign-off reads them. The Vt stage's hold guard
  has taken back swaps only in a trial (run 50).
- The ECO stage's guard, which stops the flow if a repair makes setup,
  hold, the limits or the router's check worse, is seen to fail only on
  figures fed to it by ``make fault-eco-guard``. No layout has yet made it
  trip.
- The model's check of the latency rule at SLOTS = 12 fails and stays as a
  strict expected failure, because the 27-stage pipeline that SLOTS = 4
  allows leaves no room for SLOTS = 12.
- Paths that touch the SRAMs are estimates, because the macro has a typical
  timing view only (derated by 10%). Up to release 1.4 the top's Liberty
  views were also optimistic at the reset pins, by about 130 ps at SS, and
  the check of the views left the resets out; release 1.5 closes that
  (integration notes, section 8; run record 57, section 2).
- The top's shift mode in sign-off holds scan enable constant, since
  sign-off takes its arrival against one clock into the other's registers
  as a crossing under the 943 ps bound. The own check ``make
  check-scan-enable`` times the switch between shift and capture at both
  levels (run record 57, section 1). The tile's shift mode in sign-off
  leaves scan enable free.
- Two mutant survivors of the tile and two of the top stay in runs 55 and
  56 (three of the top in run 34), each with its reason in run record 17.
  The tile's beat-gate survivor is caught by an assertion in the bench on
  the RTL. The mutants check simulates an elaborated netlist without the
  RTL's assertions, so it cannot use that assertion.

3.4 Cells against the estimate
------------------------------

The estimate was 27,000 cells a tile and 16,000 for the top's own logic,
about 232,000 in all. The tile is about 34,000 cells even at the smallest
SLOTS (4), and the top's own logic about 24,700. The whole engine has
298,460 synthesized and 330,251 placed cells in runs 55 and 56, as in runs
32 and 34; release 1.6 has 294,711 synthesized and 331,109 placed cells
(runs 68 and 69). Release 1.0, whose top carried the layout tool's crosstalk
buffers, had 346,201 placed cells. The planned sizes in the specification
(section 12) are corrected to those counts, and the design was neither
padded nor cut to meet the estimate.
