==============================================================================
55_probe_fault_and_release_bars.rst    Four-state probe fault, one fresh run
==============================================================================

Runs 55 and 56 (run table, runs/README.rst) are one ``make signoff
THREADS=8`` on a fresh clone of commit 00c9053 with an empty build folder
and the lock folder beside it, then ``make handoff``, ``make
integration-tables``, ``make -k faults`` and the hand-off faults of each
level on the same build. Sign-off used its defaults.

1 The four-state probe's fault
==============================

The four-state bench check (``make check-four-state``) first runs a probe,
a module with an unset 4-bit variable and an unset memory, and refuses a
simulator that does not start both unknown, since the benches in such a
simulator would pass on records that are unknown in silicon. The check was
seen to fail on its design fault (the first-pass flag held off, run record
48, section 6), but the probe itself had never been run under a simulator
that starts variables known.

Commit 00c9053 adds ``make fault-four-state-probe``. It runs the tile's
benches through the check with the two-state simulation of tools/
(``SIMULATE_TWO_STATE``, commit 2138e73) as the simulator, which builds the
design with the simulator's two-state interface. The probe reads the
variable as 0000 and the memory word as known, and the check fails before
any bench run:

.. code-block:: text

    FAIL four-state bench: the simulator starts an unset variable at 0000 and a memory word known, not unknown
    fault four-state-probe: the check fails, as it must

The same probe under the four-state simulator prints ``probe value xxxx
word 1``, and the check passes on both levels (section 2). The fault is in
``make faults``, which now feeds eleven faults.

2 One make signoff at commit 00c9053
====================================

``make signoff THREADS=8`` ran once, in 50 min 42 s of wall time (peak
memory not measured in this run), then ``make handoff THREADS=8`` in 1 min
39 s and ``make -k faults`` in 20 s:

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  record       15 of 15 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    PASS scan shift srf_top: 61980 flops on 4 chains, each pattern out after exactly its length
    PASS reset known srf_top: 13 control outputs known in all 384 samples after resets of 15.088 ns
    PASS four-state bench srf_tile: 6 of 6 runs passed from power-up in four states, registers and memories unknown at the start
    PASS four-state bench srf_top: 12 of 12 runs passed from power-up in four states, registers and memories unknown at the start
    PASS ir sum: worst rail 2.230% of 3% (tile share 1%, top share 2%)
    PASS tile latency: every result 32 cycles after its beat (TILE_LATENCY 32, at most 32), in 8 instances of one master
    PASS flat timing func SS: setup 5.0 ps (TNS 0.0), hold 19.8 ps (TNS 0.0), 8 tiles, ...
    PASS flat timing func FF: setup 214.5 ps (TNS 0.0), hold 9.9 ps (TNS 0.0), 8 tiles, ...

The final DEF of both levels equals that of runs 35 to 54 byte for byte
(MD5 38e6b7a3... and 591b0c46...), the record check found every figure
equal to runs/signoff.csv, and every other own check passed with the
figures of run record 48, section 4. ``make handoff`` passed its 18
checks (at each level, the stand-alone SDC of both modes and the timing
views, each at SS, TT and FF). All seventeen faults failed their checks,
as they must: the eleven of ``make -k faults`` and handoff-sdc,
handoff-sdc-ff and view-corner at each level. The integration tables
written from this build differ from the committed ones only in the two
GDS digests, so the committed tables stand.

3 The release bars
==================

On the same build, ``signoff run signoff/NAME.toml --release`` ran at each
level, tile first, one after the other (7 min 29 s and 24 min 5 s). The
release run judges the same checks and admits no pending row; the pending
list is empty. Both reports record ``release: true``:

.. code-block:: text

    SIGNOFF PASS srf_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS srf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The earlier releases were signed off by the plain run only; this is the
first release run of the sign-off command on this design.

4 CI
====

CI at commit 00c9053 (``.ci/run`` in a fresh clone with an empty home
folder) passed in 12 min 27 s. The new fault is not in CI, which runs the
checks and not their faults.

5 Not run
=========

Peak memory of the sign-off run was not measured. The mutants check drew
the mutants of runs 51 to 54 and gave the same survivors (tile
srf_tile_narrow.sv:26 and srf_tile.sv:149, top srf_readout.sv:78 and
srf_pass.sv:144), with the reasons of run records 15 and 17.
