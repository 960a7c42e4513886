==============================================================================
integration.rst    Integration notes for the force engine
==============================================================================

1 Engine
========

The short-range force engine is a hard block of 514.080 x 257.040 um on ASAP7,
and the chip carries 32 of them. Each engine takes particles from particle
memory on its west edge, sends force records to the integrator on its east
edge, and is programmed over AXI4-Lite on its north edge. Scan enters and
leaves on its south edge. Inside, eight copies of the hardened pair-force tile
(97.686 x 97.740 um) stand in two rows of four, with four 256x128 SRAMs
beside them. Both outlines follow the flow's current run and may move until
the tile's outline is frozen (specification, section 9).

The engine's behaviour at its ports is given in the interface specification,
and its design in the specification. These notes give what the chip needs
to place, connect, time and test it.

2 Views
=======

The views of each level are listed in the next table. Chip integration needs
the top's views. The tile's views are delivered as well, because the top's
are built from them.

.. table:: Views delivered

   ========  =====================================  =====================================
   View      srf_top                                srf_tile
   ========  =====================================  =====================================
   GDS       whole engine, tiles merged             tile
   LEF       abstract, pins and blockages M1 to M7  abstract, pins and blockages M1 to M6
   Liberty   SS 0.63 V 100 C and FF                 SS 0.63 V 100 C and FF
   Netlist   routed, scan stitched, tiles as cells  routed, scan stitched
   SPEF      each extraction corner                 each extraction corner
   SDC       functional and scan shift modes        functional and scan shift modes
   ========  =====================================  =====================================

The SRAM's views come from the kit and are not delivered. They are typical
only, so every figure that rests on them is an estimate. The SDC files are
those of ``constraints/``, which the views were timed with.

The tile's LEF and its Liberty views are built from its routed
database, so its timing views carry its clock insertion delay. The top's
routed views, and a make target that gathers the views of both levels, follow
the first routed layout of the top.

3 Pins
======

The pins of the top are placed by edge as in the next table. Positions are
given from the die's lower left corner. The middle of the west and east edges
is at y = 128.52 um.

.. table:: Pins by edge

   =====  ======================================  =====  ==================================================
   Edge   Ports                                   Layer  Position
   =====  ======================================  =====  ==================================================
   west   ``clk``, ``rst_n``                      M4     at the middle of the edge
   west   ``creq_*`` (66)                         M4     2 to 26 um north of the middle
   west   ``part_*`` (131)                        M4     2 to 40 um south of the middle
   east   ``force_*`` (131)                       M4     within 20 um of the middle
   north  ``aclk``, ``aresetn``, ``irq``,         M5     60 um from x = 44.5 um, above the register file
          ``s_axi_*`` (101 in all)
   south  ``scan_in``, ``scan_en``,               M5     6 um from x = 44.5 um, the west end of the array
          ``scan_out[0]``
   south  ``scan_out[1]`` to ``scan_out[3]``      M5     3 um to the east end of the array, x = 451.9 um
   =====  ======================================  =====  ==================================================

The west and east pins lie between the two SRAMs of each side, which occupy
the corners of those edges. Signal routing inside the engine stops at M7, so
chip-level routes may cross it on M8 and M9 only, between the power straps.

4 Clocks
========

``clk`` enters on the west edge and ``aclk`` on the north edge. They are
asynchronous to each other, and the engine derives no clock from either. In
functional mode clk runs at 943 ps and aclk at 1,886 ps. In scan shift both
run at 10 ns. Each takes a setup uncertainty of 28 ps and a hold uncertainty of
8 ps.

Port budgets count from the mean arrival of the engine's own clock at its port
registers. The chip's clock for particle memory and the integrator must
therefore be balanced against the engine's insertion delay, which its routed
Liberty views give. The chip side of each interface must fit within the
outside delays of the specification, section 10.1: 470 ps for particle
memory, 380 ps for the integrator, 850 ps for the register interface, and
2 ns for every port in scan shift.

5 Resets
========

``rst_n`` and ``aresetn`` are asynchronous, active low, and synchronized inside
the engine. Each must be held low for at least 16 clk cycles and 8 aclk
cycles, whichever is longer (15.1 ns in functional mode, 160 ns in scan
shift), with both clocks running. They may be asserted and released in any
order.

rst_n resets the core and aborts a run but keeps the configuration registers.
aresetn resets the register file, while a run in progress continues. The
effect of each reset is given in the specification, section 7.2.

Particle memory and the integrator must take the same rst_n as the engine. The
specification, section 7.6, and the interface specification, section 8.2,
give what each must do while it is low. In short, particle memory abandons
every request of this engine and any partly sent answer, and the integrator
discards a record of which only the first beat was taken, both within the
minimum reset length.

6 Power
=======

The engine has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins
are the M9 straps of its mesh, 1.6 um wide at a 10.8 um pitch in both M8 and
M9 over the whole die, tiles and SRAMs included. The IR analysis of the engine
takes its sources as points on those straps at a 50 um pitch for each rail, so
the chip's bumps or grid must feed them at least that densely.

Static IR drop inside the engine is held to 3% on each rail, 1.0% in a tile
and 2.0% in the top. The chip's own drop above the M9 straps is outside that
budget. Each SRAM counts as 3 mW. The engine's power at the sustained
workload is given by its sign-off run.

7 Scan
======

Every flip-flop is on a scan chain, the synchronizers' included, and the
chains are given in the next table. Lengths are the register counts of the
synthesis at SLOTS = 4 (specification, section 12.3).

.. table:: Scan chains

   =====  ==========================  ======  ==========
   Chain  Registers                   Clock   Length
   =====  ==========================  ======  ==========
   0      the top's aclk registers    aclk    502
   1      the top's clk registers     clk     9,694
   2      tiles 0 to 3 in series      clk     25,892
   3      tiles 4 to 7 in series      clk     25,892
   =====  ==========================  ======  ==========

No chain mixes clk and aclk registers, and no chain ends on the first stage
of a synchronizer. scan_en enables shift on every chain and also opens every
clock gate. In shift mode both clocks run at 100 MHz, so
a load of the longest chain takes 259 us. The SRAMs are not on any chain, and
the engine has no memory self-test.

The lengths are those of the signed-off layouts (tile run 06, top run 14),
traced and shifted through by the project's scan shift script.

8 The engine in the chip
========================

The figures of one engine and of the 32 on the chip are compared in the next
table. Cell counts are from the synthesis of the signed-off layouts (tile
run 06, top run 14), before scan, buffering and clock trees, and the
throughput is at 1.06 GHz.

.. table:: One engine and the chip

   ===================================  ==============  ================
   Figure                               One engine      32 engines
   ===================================  ==============  ================
   Area                                 0.132 mm^2      4.23 mm^2
   Cells, synthesis at SLOTS = 4        298,460         about 9.6 million
   SRAMs, 256x128                       4               128
   SRAM power, counted                  12 mW           384 mW
   Pairs per second, full passes        8.5 x 10^9      2.7 x 10^11
   Interrupt lines                      1               32
   Scan chains                          4               128
   ===================================  ==============  ================

Each engine decodes 8 bits of AXI4-Lite address, so the fabric gives each
engine its own 256-byte window and its own ``aclk`` and ``aresetn``.

The engine keeps one cell request outstanding, so particle memory's latency
sets how well list fetches hide behind passes. A cell of 64 particles with a
resident list of about 240 entries takes about 30 requests and 330 answer
beats, and runs two passes of about 960 cycles each. Full throughput then
needs each request answered within about 50 clk cycles of being taken. A
cell of 32 particles runs only one such pass against about 300 answer beats,
and needs answers within about 20 clk cycles. These are estimates, and the
top testbench's workload run, whose i-cells hold 32 particles, measures the
throughput against its own memory model.
