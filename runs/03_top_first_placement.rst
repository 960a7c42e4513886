==============================================================================
03_top_first_placement.rst    First top placement and its long paths
==============================================================================

1 Result
========

The first placement of the top (die 514.08 x 257.04 um, tiles 4 x 2 with
5.4 um channels, j banks west and reaction banks east) missed 943 ps by
315.3 ps with TNS of -297.5 ns. With scan_en held at 0 the figures were
-146.1 ps and -4.3 ns. Global routing showed no overflow at 8.3% usage.

2 Diagnosis
===========

The worst paths and their causes were read from the placed timing report.

.. table:: Worst paths of run 03

   ========  =====================================================  ============================================
   Slack     Path                                                   Cause
   ========  =====================================================  ============================================
   -315 ps   scan_en to every flip-flop, in functional mode         scan_en was not held at 0 in the func SDC
   -146 ps   write-back line to the reaction banks' write data      line read west and east, one cycle crosses 450 um
   -112 ps   south reduction chain into the final adder             100 um of wire and a 40-bit add in one cycle
   -60 ps    force_ready to the output queue's free count           count sits west, the port enters east
   ========  =====================================================  ============================================

Blocking the channels between the tiles moved WNS from -329 ps to -146 ps,
because the placer had put write-back taps in the central channel, 390 um from
their loads. Three fences for the east units were each worse (-463 to
-751 ps) and were taken out.

3 Change
========

The RTL gave the east end of the write-back line its own registered copy, the
final adder two stages, and the force port a skid register, so force_ready
reaches only two registers. The result delay grew by one cycle, derived from
the package. Holding scan_en at 0 in the functional SDC is still open.

4 After
=======

A placement of the changed RTL (run 04, placed before the last two changes of
the same commit) gave WNS -14.5 ps and TNS -44.6 ps with scan_en held at 0.
The remaining paths are the reaction write data (+4.1 ps) and the index-queue
read, both changed after that placement and not yet placed again.
