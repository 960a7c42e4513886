==============================================================================
57_functional_eco.rst    Release 1.5: functional ECO of the top
==============================================================================

Runs 57 to 63 (run table) take release 1.4's layouts to release 1.5: scan
enable timed in shift, the top's reset views, one leakage figure, and a
functional ECO of the top on its signed-off database. Runs 57 to 60 were
made on the working tree while the changes were written; runs 61 to 63 are
one ``make signoff THREADS=8`` on a fresh clone of commit 5e437f3 with an
empty build folder and the lock folder beside it.

1 Scan enable in shift
======================

Both levels' shift constraints held scan_en at 1, so no timing run saw its
tree switch between shift and capture. With scan_en free and the shift
mode's 2 ns budget, the tile's timing group passed (run 57, setup +5.0 ps
and hold +8.7 ps overall, 39,478 endpoints against 32,903 before). At the
top, scan_en reaches registers of both clocks and takes the budget against
each (run 58):

.. code-block:: text

    fail setup/shift/SS: -4.014 ns (at least 0), scan_en to clone_7_u_core_u_force_out_u_skid_gate_u_icg/SE; 10955 of 33680 endpoints miss

The path was the arrival against aclk into a clk clock gate, held to the
crossings' 943 ps bound with the clock latency left out: 2.0 ns of budget
and 2.7 ns of tree. A false path from one clock through scan_en to the
other removed those paths in timing, and slack passed, but sign-off's
exceptions check matched both lines to no path and its constrained check
still asked for the bound on 10,283 clk and 672 aclk endpoints (run 59):

.. code-block:: text

    fail crossings/shift: clk to aclk: no bound on the paths to clone_1_u_cdc_u_results_u_gate_u_icg/SE, ... and 670 more
    fail paths: 2 of 15 exceptions match no path in any mode

No bound within the locked 943 ps can hold a 2 ns budget, so the top's
shift constraints stay as released (commit ffd2b54), and the own check
``make check-scan-enable`` times scan enable free, against each clock into
that clock's registers, one corner a session. Its fault reads the top's
shift constraints alone and must find no path.

.. table:: Worst scan-enable endpoint in shift (released layouts)

   ========  =====  ==================  ==================
   Level     Clock  Setup at SS (ps)    Hold at FF (ps)
   ========  =====  ==================  ==================
   srf_tile  clk    +7468.18            +22.00
   srf_top   clk    +5078.41            +32.41
   srf_top   aclk   +5928.41            +172.95
   ========  =====  ==================  ==================

2 Leakage and reset views
=========================

The Vt mix check took a cell's leakage as the plain mean of its Liberty
states (tile 32.2 uW at TT) where the Vt stage and sign-off take the
timer's state-weighted figure (21.42 and 21.04 uW). The check now runs the
timer with every input at duty 0.5 and prints the Vt stage's figures to
0.01 uW (commit 75ebc18; integration notes, section 10).

The top's views read the resets 128 to 130 ps better than full timing at
SS, because the timing model subtracts the capturing clock's insertion
delay from a check that the constraints bound with
``-ignore_clock_latency``. The top's view steps now measure the reset
checks as the bound counts them, and the view check holds the resets to
2.5 ps with every other port (commit 80e70d1; integration notes,
section 8).

3 The ECO
=========

The change adds 24 cells before the D pins of three registers of the
register file (specification, section 14), built from register outputs
and port buffers. The ECO stage took out 2,216 fill cells around the new
cells' starts, legalized them with every released cell locked, put fill
back, routed 65 nets again, and extracted:

.. code-block:: text

    before  setup SS     5.01 ps, hold FF one corner     9.48 ps, 0 pins over a limit, 0 router violations
    after   setup SS     5.00 ps, hold FF one corner    10.43 ps, 0 pins over a limit, 0 router violations
    paths of the change: setup SS 234.20 ps, hold FF 42.62 ps (both corners), 0 pins over a limit, repaired no
    cells added 24, removed 0, resized 0, moved 0, nets routed again 65

The first try named each new net as its cell, which the netlist reader of
sign-off refused (a cell and a signal of one name); cells now carry the
prefix ``u_``. Run 60 is the ECO's first whole sign-off, with ``--record``:

.. code-block:: text

    PASS  frozen       6 of 6 items passed
    PASS  goals        cells_added 24 (at most 24), nets_rerouted 65 (at most 65), removed, resized, moved 0
    SIGNOFF PASS srf_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The patched bench's new run (start_busy) fails on release 1.4's RTL with
76 errors, the first ``read of 0x48 gave 0x53520004, expected 0x53520104``
and ``START 2 cycles after START, IRQ_EN set: ... with BUSY 1 answered 0,
expected 2``. Mutants on the patched RTL and bench: 30 of 30 and 18 of 20,
the survivors those of release 1.4 (srf_readout.sv:78, srf_pass.sv:144).
The random draw placed no mutant in the changed lines; five hand-made
mutants of them (each term of the refusal dropped, IRQ_EN written on a
refusal, no SLVERR for CTRL) each failed start_busy, in a scratch copy
outside the repository.

4 One make signoff at commit 5e437f3
====================================

``make signoff THREADS=8`` ran on a fresh clone of commit 5e437f3 with an
empty build folder. It rebuilt both levels from their RTL, signed each off,
applied the ECO to the top's database and signed it off by its own
configuration, then ran the own checks on the released top and on the
ECO'd one:

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  frozen       6 of 6 items passed, 293 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS srf_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The final DEFs of the tile and of the released top equal those of runs 35
to 56 byte for byte (MD5 38e6b7a3 and 591b0c46), and the ECO's DEF equals
that of run 60 (e41294f7). The figures are given in the next table.

.. table:: Release 1.4 top against the ECO'd top (runs 62 and 63)

   ===============================  ============  ============
   Figure                           srf_top       srf_top_eco
   ===============================  ============  ============
   Setup at SS (ps)                 +5.3          +5.2
   Hold at FF (ps)                  +10.6         +10.6
   Shift setup at SS (ns)           +0.70         +0.70
   Synthesized cells                24,737        24,620
   Placed cells                     35,155        35,179
   Standard-cell area (um2)         6,172.6       6,175.2
   Power at TT, workload (mW)       231.21        231.21
   IR drop, worst rail              1.68%         1.68%
   DRC, router violations           0, 0          0, 0
   Cells added, removed             -             24, 0
   Cells resized, moved             -             0, 0
   Nets routed again                -             65
   ===============================  ============  ============

The patched RTL synthesizes to 117 cells fewer than the released RTL. That
netlist serves only the equivalence checks, which prove the ECO'd layout
equal to it and to the patched RTL.

The whole ``make signoff`` took 86 min 27 s of wall time, at a peak of
18.5 GB. The own checks passed on the released top and again on the ECO's
layout (``make checks-eco``), the lines of the ECO's run being:

.. code-block:: text

    PASS scan shift srf_top: 61980 flops on 4 chains, each pattern out after exactly its length
    PASS scan enable srf_top setup at SS into clk: +5076.49 ps at clone_6_u_core_u_force_out_u_skid_gate_u_icg/SE, 10283 endpoints
    PASS scan enable srf_top hold at FF into clk: +33.69 ps at u_core.u_intake.index_value[10]$_DFF_P_/SE, 10283 endpoints
    PASS reset known srf_top: 13 control outputs known in all 384 samples after resets of 15.088 ns
    PASS four-state bench srf_top: 12 of 12 runs passed from power-up in four states, registers and memories unknown at the start
    PASS vt mix srf_top: SLVT 0.8% (at most 25%), RVT 93.3% (at least 35%), leakage TT 16.13 uW, leakage SS 155.88 uW
    PASS ir sum: worst rail 2.230% of 3% (tile share 1%, top share 2%)
    PASS tile latency: every result 32 cycles after its beat (TILE_LATENCY 32, at most 32), in 8 instances of one master
    PASS flat timing func SS: setup 5.0 ps (TNS 0.0), hold 19.8 ps (TNS 0.0), 8 tiles, ...
    PASS flat timing func FF: setup 215.8 ps (TNS 0.0), hold 9.9 ps (TNS 0.0), 8 tiles, ...
    40 passed, 0 failed

The ECO adds no register, so no new flop needs a place on a chain; the
scan check still finds all 10,196 flops and the 8 tiles on the four
chains. ``make handoff`` then checked and delivered the tile and the
ECO'd top in 100 s (18 checks, the resets held in every view), and ``make
-k faults`` gave all twelve faults failing as they must, the new
``fault-scan-enable`` among them. The hand-off faults
(``fault-handoff-sdc``, ``fault-view-corner``, ``fault-view-resets``)
failed as they must on the tile and on the ECO'd top. The same targets
run on the released top's folder found no views there, since release 1.5
hands off the ECO'd top and no longer writes the released top's views,
and ``fault-view-corner`` stopped on the missing file; that was a wrong
invocation, not a catch. CI (``.ci/run`` with an empty HOME) passed on a
fresh clone of commit 5e437f3 in 13 min 16 s. The integration notes'
tables were written from this build.

5 Not checked
=============

- The top's shift mode in sign-off still holds scan enable constant; the
  switch is timed by the own check only (section 1).
- The sign-off command's release run (``--release``) was not run on
  release 1.5.
- The layout picture is that of release 1.4 (run 40); the ECO adds 24
  cells, too few to show at its scale.
- BUSY's fall after DONE (two aclk cycles) and after rst_n (the fourth or
  fifth cycle) were measured at the specified clocks and at a few other
  aclk periods, not over every ratio of the clocks. The start_busy run
  places its writes around DONE exactly only while aclk is exactly twice
  clk, as in the sign-off bench.
