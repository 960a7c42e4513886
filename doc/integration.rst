==============================================================================
integration.rst    Integration notes for the force engine
==============================================================================

1 Engine
========

The short-range force engine is a hard block on ASAP7, and the chip carries
32 of them. Each engine takes particles from particle memory on its west
edge, sends force records to the integrator on its east edge, and is
programmed over AXI4-Lite on its north edge. Scan enters and leaves on its
south edge. Inside, eight copies of the hardened pair-force tile stand in two
rows of four, with four 256x128 SRAMs in the corners beside them.

The engine's behaviour at its ports is given in the interface specification,
and its design in the specification. These notes give what the chip needs to
place, connect, time and test it. The figure tables are written by
``scripts/integration_tables.py`` from the final build, its hand-off files
and the sign-off reports, and the layouts that they were read from are named
in the next table.

.. include:: integration_tables.rst
   :start-after: .. begin sources
   :end-before: .. end sources

1.1 Outline and orientation
---------------------------

Both levels have their origin at the lower left corner of the die. The
tile has every pin on its north edge. The tiles of the north row are placed
N, and those of the south row FS (mirrored about the x axis), so that each
row's pins face the strip outside it that carries its trunk and reduction
chain. The j banks on the west edge are mirrored about the y axis (FN) and
the reaction banks on the east edge are not (N), so that every SRAM's pins
face the logic that uses it.

.. include:: integration_tables.rst
   :start-after: .. begin outline
   :end-before: .. end outline

2 Hand-off files
================

``make handoff`` writes the files of each level into
``build/handoff/LEVEL/`` from the last stage of its layout: the tile's Vt
recovery, for both levels (section 13). Chip integration needs the top's
files. The tile's files are
delivered as well, since the top's GDS and netlist hold the tile as a block.

.. include:: integration_tables.rst
   :start-after: .. begin files
   :end-before: .. end files

The files are as follows.

- The top's GDS has the tile's GDS merged in. The kit gives the SRAM no
  layout, so its cell is empty in the top's GDS and must be filled with the
  memory's own layout at the chip.
- The LEF abstract of each level holds its signal pins, its supply pins and
  obstructions over the whole die on every layer that the level uses
  (section 4).
- The Liberty views are written at SS, TT and FF, each in a session of its
  own, from the routed database with its extracted parasitics and the
  functional constraints without the port drivers. They carry the clock
  insertion delay of the level. The top's views are written with the SRAM's
  typical view and the tile's views of the same corner.
- The netlist ``LEVEL.v`` has no physical-only cells (fillers and taps) and
  serves simulation and equivalence. ``LEVEL.physical.v``
  holds them too and matches the GDS for LVS.
- The kit has one set of extraction rules, so one extraction serves every
  corner. The SPEF files of SS, TT and FF are that one file under three
  names, as sign-off reads them.
- The SDC files are stand-alone, one for each mode and corner (section 7).

Every figure that rests on the SRAM's typical-only view is an estimate: the
timing of paths into and out of the SRAMs at SS and FF (their cell delays are
derated by 10% instead of 5%), the top's Liberty views in those paths, and the
SRAMs' share of the power and IR drop, where each SRAM counts as 3 mW.

3 Pins
======

The pins are taken from the hand-off abstracts. Positions are in um from the
die's lower left corner, along the edge on which the pins lie.

.. include:: integration_tables.rst
   :start-after: .. begin pins
   :end-before: .. end pins

The west and east pins of the top lie between the two SRAMs of each side.
Signal routing inside the engine stops at M7, so chip-level routes may cross
it only on M8 and M9, between the power straps.

4 Power
=======

The engine has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins
are the M9 straps of its mesh over the whole die, tiles and SRAMs included.
The tile's supply pins are its M6 straps, to which the top's grid
connects.

.. include:: integration_tables.rst
   :start-after: .. begin supply
   :end-before: .. end supply

The abstracts block every layer that a level uses over its whole die, so
the top's supply pins lie inside its M9 blockage, and the chip connects to
them from above only.

The IR analysis of the top takes its sources as points on the M9 straps,
placed by a bump plan of 50 um pitch for each rail, with the VSS rows
offset by 25 um from the VDD rows (the ``[power]`` table of the top's
sign-off configuration). The chip's bumps or grid must feed the straps at
least that densely. The chip's own drop above the M9 straps is outside the
engine's budget.

.. include:: integration_tables.rst
   :start-after: .. begin bumps
   :end-before: .. end bumps

5 Clocks
========

``clk`` enters on the west edge and ``aclk`` on the north edge. They are
asynchronous to each other, and the engine derives no clock from either. In
functional mode clk runs at 943 ps and aclk at 1,886 ps. In scan shift both
run at 10 ns. Each takes a setup uncertainty of 28 ps and a hold uncertainty
of 8 ps.

The insertion delay and skew of each clock are measured on the final
layouts by the script that writes the stand-alone constraints, since sign-off
measures them within each level only. A tile's figures count from its own
clock pin. In the top, a tile's clock pin is one of clk's sinks, and the
tile's own insertion delay comes on top of the top's.

.. include:: integration_tables.rst
   :start-after: .. begin clocks
   :end-before: .. end clocks

The chip's clock for particle memory and the integrator must be balanced
against the engine's insertion delay at its port registers. The mode makes
no difference to the insertion delay, because scan enable only opens the
clock gates, whose delay is the same either way.

6 Resets
========

``rst_n`` and ``aresetn`` are asynchronous, active low, and synchronized by
two flip-flops in each clock domain that they reach. Each must be held low
for at least 16 clk cycles and 8 aclk cycles, whichever is longer, with both
clocks running. That is 15.1 ns in functional mode and 160 ns in scan shift.
They may be asserted and released in any order.

rst_n alone resets the core and aborts a run, and keeps the configuration
registers. The register interface stays open, and a write of START waits
until the reset ends, or is refused with SLVERR while BUSY still reads 1
from a run that the reset cut (interface, section 5.3). aresetn alone
resets the register file and closes the register interface, while a run
in progress continues and the particle and force ports keep working. The effect of each reset is given in the
specification, section 7.2, and the ports during reset in the interface
specification, section 8.1.

Particle memory and the integrator must take the same rst_n as the engine,
and each has a part in a core reset. While rst_n is low, particle memory
abandons every request of this engine that it has taken, with any partly
sent answer, and presents no particle beat. The integrator discards a record
of which it has taken only the first beat. Both must have done so within the
minimum reset length, so that no beat from before the reset is taken as the
answer to a request after it. aresetn concerns neither.

7 Port budgets and constraints
==============================

Each port budget is the outside delay counted from the mean clock arrival at
the level's registers, and the chip side of each interface must fit within
it. The budgets as the constraints state them are given in the next table.
They agree with the specification, section 10: particle memory 470 ps,
integrator 380 ps and register interface 850 ps in functional mode, the scan
ports 470 ps in and 380 ps out, and 2 ns for every port in scan shift.

.. include:: integration_tables.rst
   :start-after: .. begin budgets
   :end-before: .. end budgets

The design's constraints find the mean clock arrival through procedures of
the sign-off installation, which an integrator does not have. The hand-off
SDC of each mode and corner holds the same constraints with those arrivals
written as numbers, measured on the final database with its parasitics.
Each port delay then counts from the clock's edge at the port.

- An input delay grows by the clock's arrival at the register nearest the
  mean, the late arrival for -max and the early one for -min.
- An output delay shrinks by the early arrival for -max and by the late one
  for -min, less the credit for the clock path that the port's launching
  register shares with that reference register. The credit differs between
  registers, so outputs of unequal credit get lines of their own.
- Clocks, derates, case analysis, crossings, resets, drivers and loads are
  those of the design's constraints.

The stand-alone SDC of each mode is checked by timing the final database at
SS, TT and FF, once with the design's constraints and once with the
stand-alone ones of the corner. The worst setup and hold slack of every port
must agree within 1 ps, and the check fails on a stand-alone SDC with one
budget changed by 10 ps, the -max budget at SS and the -min budget at FF
(``make fault-handoff-sdc``).

.. include:: integration_tables.rst
   :start-after: .. begin sdc
   :end-before: .. end sdc

The stand-alone SDC holds for the layout that it was measured on. After any
change of the layout it must be written again.

8 Timing views
==============

Each level's SS, TT and FF views were compared with full timing of that
level's netlist and parasitics; the top's full timing holds the tiles and
SRAMs as their Liberty views, as sign-off reads the top. Both sides were
timed in functional mode with the level's stand-alone constraints of the
corner, the view inside a netlist that holds only one instance of it. SS
judges setup and FF judges hold, and TT is the corner of the power figures:
a fast view that carried the slow
corner's delays, as one written with both corners loaded in one session
would, reads hold at the level above better than it is. Each view is
therefore written in a session of its own corner, and the check fails
where any data port reads more than 2.5 ps better in the view than in full
timing (half of the 5 ps floor that the ECO and Vt stages keep), or is
timed on one side only. ``make LEVEL=... fault-view-corner`` times the
level's SS view at FF in place of its FF view, which the check must fail.
The differences of the port slacks by interface are given in the next
tables.

.. include:: integration_tables.rst
   :start-after: .. begin views
   :end-before: .. end views

Both resets are bounded with ``set_max_delay -ignore_clock_latency``
(section 6), which counts the delay from the pin to the first register of
each synchronizer and its setup time, and no clock latency. The timing
model that the layout tool writes subtracts the capturing clock's insertion
delay from each setup check, and read alone it would give the top's resets
about 130 ps more slack than full timing at SS, 96 ps at TT and 77 ps at
FF. The top's view is therefore that model with every setup check of
``rst_n`` and ``aresetn`` measured again as the bound counts it, in a
timing session set up as the model's and at each transition of its table
(flow/view_resets.tcl). The resets are held to the tolerance with every
other port, and the view reads them 0.1 to 2.4 ps worse than full timing at
each corner. ``make LEVEL=... fault-view-resets`` lowers the reset checks
of a copy of the SS view by 10 ps, which the check must fail.

Liberty cannot state that a check leaves the clock latency out, so the
view's reset checks hold only where the resets are timed as the stand-alone
SDC times them::

    set resets [get_ports {rst_n aresetn}]
    set_max_delay 943 -ignore_clock_latency -from $resets
    set_false_path -hold -from $resets

In the chip the same two exceptions go on the reset paths that end at the
engine's ``rst_n`` and ``aresetn`` pins, and the bound then also covers the
path up to those pins. Timed against the clocks with their latency, the
view's reset checks read worse than the engine is, by its insertion delay
(section 5).

9 Scan
======

Every flip-flop is on a scan chain, the synchronizers' included. The top
has four chains. Chain 0 holds the top's aclk registers and chain 1 its clk
registers. Chain 2 runs through tiles 0 to 3 in that order, and chain 3
through tiles 4 to 7, each tile's one chain in series. No chain mixes clk and
aclk registers, and no chain ends on the first stage of a synchronizer.

.. include:: integration_tables.rst
   :start-after: .. begin scan
   :end-before: .. end scan

scan_en is held low in functional mode and high for the whole of scan shift.
When high, it selects the scan input of every flip-flop and opens every
clock gate. Both clocks run at 100 MHz in shift, so a load of the longest
chain takes its length times 10 ns. The SRAMs are not on any chain, and the
engine has no memory self-test.

10 Power, IR drop and threshold voltages
========================================

The power and the static IR drop are those of each level's sign-off run,
at TT over its sustained workload. Static IR drop inside the engine is held
to 3% on each rail, shared as 1% in a tile and 2% in the top.

.. include:: integration_tables.rst
   :start-after: .. begin power
   :end-before: .. end power

The Vt mix and the leakage of each level's own cells are taken from its Vt
recovery report, and the Vt mix check (``make check-vt-tile`` and
``make check-vt-top``) prints the same figures from the same netlists. The
targets are at most 25% SLVT and at least 35% RVT by cells at each level.

.. include:: integration_tables.rst
   :start-after: .. begin vt
   :end-before: .. end vt

The own cells of a level are all its cells with a Liberty view except the
SRAMs and the tiles. Fillers and taps have no view and leak nothing. The
leakage is that of the timer at TT and SS with every input at a duty of
0.5, and it is the level's leakage figure.

The power table gives sign-off's leakage, which differs in two ways.
Sign-off weights the leakage states of the same cells by the activity of the
level's workload simulation, so it gives the tile 21.04 uW at TT (run 55)
against 21.42 uW. At the top its 0.53 mW (run 56) also holds the four SRAMs
at 515.6 uW, an estimate from the one view that serves every corner, and
nothing for the tiles, whose views carry no leakage. The own cells of one
engine leak 187.5 uW at TT, 16.13 uW in the top and 21.42 uW in each of the
eight tiles.

Up to release 1.4 the Vt mix check took each cell's leakage as the mean of
its Liberty states, and gave the tile 32.2 uW at TT and the top 20.5 uW (run
48). The timer weights a state by the duties of the pins in its condition as
if they were independent, so a state that names the cell's own output weighs
less (the weights of an inverter's two states add to 0.5), and its figures
are lower.

11 The engine in the chip
=========================

The figures of one engine and of the 32 on the chip are compared in the next
table. Cell counts are from the synthesis of the signed-off layouts (runs
55 and 56, the release run of 1.4, with the netlists of runs 32 to 54),
before scan, buffering and clock trees, and
the throughput is at 1.06 GHz.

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
sets how well list fetches hide behind passes. A request counts as answered
when the answer's header is presented. A cell of 64 particles with a resident
list of about 240 entries takes about 30 requests and 330 answer beats, and
runs two passes of about 960 cycles each. Full throughput then needs each
request answered within about 25 clk cycles of being taken. A cell of 32
particles runs only one such pass against about 300 answer beats, and needs
answers within about 15 clk cycles. The next cell's group request waits for
the shadow slots, so its requests (14 probes, the group and about 14 list
requests) hide only behind the last pass of the cell before, not the whole
cell. These figures are from rows of ten i-cells with answers free of gaps
and the integrator always ready, and the top testbench's workload run, whose
i-cells hold 32 particles, measures the throughput against its own memory
model.

12 Changes in release 1.5
=========================

Release 1.5 changes the top by a functional ECO on release 1.4's signed-off
layout. A write of START while BUSY reads 1 is refused with SLVERR and
leaves IRQ_EN as it was, where release 1.4 answered OKAY and wrote IRQ_EN,
and ID reads 0x53520104 instead of 0x53520004 (interface, sections 5.2,
5.3 and 7). Software that must run on both releases reads ID first.

Release 1.4's layouts carried no spare cells, so the ECO is an all-layer
change with the placement frozen. It adds 24 cells beside the register file in sites
freed from fill, and routes 65 nets again (specification, section 14). No
released cell is moved, resized or removed, and the pins, their order, the
outline, the LEF abstract's pins and the clock tree are those of release
1.4, so a chip floorplan made for release 1.4 takes the new top unchanged.
The GDS, the netlists, the SPEF, the timing views and the stand-alone SDC
of the top are new files, and the tile's files are those of release 1.4.

The top's timing views now also carry the resets' checks as the
constraints bound them (section 8), and the Vt mix check gives the same
leakage as the Vt stage's report (section 10).

13 Changes in release 1.6
=========================

Release 1.6 gates the tile's pipeline stages from the cutoff compare on
pairs that are out (specification, section 3.3), which takes the engine
from 229.2 to 137.2 mW at TT under the top's workload (specification,
section 15). The ports, the pins and their order, the outline, the grid,
the clock structure, the modes and every budget are those of release 1.5,
and the register file behaves as in release 1.5, whose change now stands in
the RTL. Both levels are new layouts, so every hand-off file is new; a chip
floorplan made for release 1.5 takes the new top unchanged. Each tile now
counts 17.40 mW in the top's power and IR analysis (23.77 mW before), the
power of its own bench, which is higher than its 12.2 to 12.8 mW under the
top's workload. The top's ECO stage stays in the flow for a next change and
applies none.

The top's timing views of release 1.6 read the hold of scan_in[0] 3.9 to
4.9 ps better than full timing, because that port drove 108 um of wire
before its first buffer. Release 1.6.1 buffers each input port whose one
load lies far from its pin (scan_in[0] and rst_n) at the pin, so every port
of its views lies within 2.5 ps of full timing, and the tables of these
notes are written from its build (runs 72 and 73).

14 Changes in release 1.7
=========================

Release 1.7 builds release 1.6.1's RTL and behaves as release 1.6.1 at
every port; its outline, pins, pin order and supply grid are those of
release 1.6.1. The flow adds spare cells to both levels, so that a small
logic fix after tape-out can be made on M1 to M5 and their vias alone
(specification, section 16). Each cluster holds 24 RVT cells (inverters,
a buffer, NAND, NOR, AND, OR, AND-OR and OR-AND gates, AO22s for a mux, an
XOR and two flip-flops), its inputs tied low and its outputs open. The tile
carries 29 clusters (696 cells) and the top 65 (1,560 cells), fixed, with
every register within 25 um of one. The spares are in the netlists, the
GDS, the parasitics and the power figures that these notes give. Their
flip-flops clock every cycle and sit on no scan chain; a chain-level test
sees no change.

15 Changes in release 1.7.1
===========================

Release 1.7.1 changes the
register file alone. A write of KCFG with wstrb bit 0 set whose SHIFT field
holds the reserved value 14 or 15 is refused with SLVERR and leaves KCFG as
it was, and ID reads 0x53520204 (interface, sections 5.2 and 5.3). The
register behaviour of each release is given in the next table, for a write
of KCFG while BUSY reads 0.

.. table:: Register behaviour by release

   ============  ==========  ==================================  ==========================
   Release       ID          Write of SHIFT 14 or 15 in KCFG     Write of START while BUSY
   ============  ==========  ==================================  ==========================
   1.4           0x53520004  OKAY, written                       OKAY, IRQ_EN written
   1.5 to 1.7    0x53520104  OKAY, written                       SLVERR, IRQ_EN kept
   1.7.1         0x53520204  SLVERR, KCFG unchanged              SLVERR, IRQ_EN kept
   ============  ==========  ==================================  ==========================

Software that must run on releases 1.6.1, 1.7 and 1.7.1 writes SHIFT from 0
to 13 only, and reads ID where it must know which behaviour it meets
(interface, section 5.3).

The change is a metal-only ECO on release 1.7's top (specification, section
17): 18 of the top's spare cells beside the register file take the new
logic, 45 nets are routed on M2 to M5, and every cell, the fill, the clock
tree, the pins and every layer from V5 up are those of release 1.7. A chip
that holds release 1.7 takes release 1.7.1 with new masks of M1 to M5 and
V1 to V4 alone. The tile's files are those of release 1.7; the top's GDS,
netlists, SPEF, timing views and stand-alone SDC are new files.

The tables of these notes are written from release 1.7.1's build (runs 81
to 83): the tile's from its layout, which is release 1.7's, and the top's
from the ECO'd layout. The ECO moves no clock pin, so the top's clock
insertion delays are those of release 1.7 to within 0.1 ps. The register
interface's inputs keep +242.0 ps of setup at SS against +347.2 ps in
release 1.7, since the read address now also feeds the change's gates,
and its outputs +654.8 ps against +662.5 ps.
