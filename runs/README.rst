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
