==============================================================================
01_tile_first_synthesis.rst    First tile synthesis and the choice of SLOTS
==============================================================================

1 Result
========

The first synthesis of the tile at SLOTS = 8 and a 20-stage pair pipeline gave
35,643 cells and 7,085 registers at the SS corner with every Vt flavour, against
the estimate of 27,000 cells. The multiply-add steps of the softened term
(28 by 20 bits, one step a stage) met 943 ps only at high effort and by 1 ps,
with 23.4% SLVT cells.

Cell counts at other values of SLOTS came from the same synthesis settings, as
the next table shows.

.. table:: Tile cells against SLOTS, 20-stage pipeline

   =====  ======
   SLOTS  Cells
   =====  ======
   4      32,300
   6      34,700
   8      35,643
   11     37,800
   =====  ======

2 Diagnosis
===========

The pair pipeline, not the slots, holds most of the tile. The softened term
(8.4k cells), the correction polynomial (6.2k) and the force products (5.0k)
together are 19.6k cells, and a slot costs about 430 registers. SLOTS = 4 is
the nearest to the estimate within the latency rule.

3 Change
========

SLOTS became 4. The latency rule then allows a pipeline of 27 stages, so every
Horner step of the softened term and of the correction polynomial was split
into two stages (partial products, then the sum with the coefficient), with
the arithmetic unchanged. TILE_LATENCY is 32, the limit.

.. table:: Before and after

   ====================  ===========  ===========
   Figure                Run 01       Run 02
   ====================  ===========  ===========
   SLOTS, depth          8, 20        4, 27
   Cells                 35,643       33,808
   Registers             7,085        6,473
   Area (um2)            5,234        5,019
   SLVT / RVT cells      18.1 / 54.4  15.3 / 56.7
   Shortest clock met    705 ps       665 ps
   ====================  ===========  ===========

The planned tile size in the specification was corrected to about 34,000
cells. Throughput stays at eight pairs per cycle. The model's check of the
latency rule at SLOTS = 12 now fails (27 + 12 + 1 = 40 cycles), and it stays
listed as a miss, because the pipeline depth now follows the chosen SLOTS.
