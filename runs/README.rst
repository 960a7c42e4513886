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

   ===  ========  =======  =========  ========  =========  =========  ========  =====  ==========  ===============================
   Run  Level     Commit   Stage      WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)  Record
   ===  ========  =======  =========  ========  =========  =========  ========  =====  ==========  ===============================
   01   srf_tile  1ce4d4a  synthesis  -1        -          -          -         -      5,234       01_tile_first_synthesis.rst
   02   srf_tile  652f225  synthesis  +2        -          -          -         -      5,085       01_tile_first_synthesis.rst
   03   srf_top   a27a03b  placement  -315.3    -297,500   -6.1       0         -      5,352       03_top_first_placement.rst
   04   srf_top   86fb5ed  placement  -14.5     -44.6      -          -         -      -           03_top_first_placement.rst
   05   srf_tile  1ecf0bf  sign-off   +33.8     0          +9.1       0         0      5,829       05_tile_first_route.rst
   06   srf_tile  e788578  sign-off   +28.2     0          +8.8       0         0      5,831       05_tile_first_route.rst
   07   srf_tile  afcea61  Vt stage   +5.0      0          +8.7       -         0      5,831       07_vt_recovery.rst
   08   srf_top   9ae3a67  Vt stage   +5.0      0          +5.2       -         -      7,530       07_vt_recovery.rst
   ===  ========  =======  =========  ========  =========  =========  ========  =====  ==========  ===============================
