# Szolnok-SRF short-range force engine

Szolnok-SRF is the PPPM short-range force engine of a cosmological N-body
accelerator, on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C). It walks the
chaining-mesh cells from particle memory on its west side, evaluates eight
particle pairs per cycle in eight hardened pair-force tiles (`srf_tile`), and
streams 40-bit fixed-point force records to the integrator on its east side.
The top (`srf_top`) holds the tiles, four 256x128 SRAMs that ping-pong the j
lists and their reaction sums, the cell-pair scheduler and an AXI4-Lite
register file on a 530 MHz fabric clock.

![Routed top after Vt recovery, run 40](runs/pictures/srf_top_routed.png)

The specification, the interface, the integration notes and the design review
are in [doc/](doc/). Runs and their records are in [runs/](runs/README.rst).
The design tools, their versions and the steps each one runs are in
[tools/](tools/README.rst).

## Release

Release 1.4 is tag `v1.4`. One `make signoff THREADS=8` on a fresh clone of
commit 00c9053, with an empty build folder, built both levels from their
RTL to GDS, signed each off whole and ran the project's own checks: SIGNOFF
PASS at srf_tile (run 55) and at srf_top (run 56), every own check passing,
the pending list empty. `make handoff`, `make integration-tables`, `make
faults` and the hand-off faults then ran on that build, and the sign-off
command's release run (`--release`, nothing may be open) passed at both
levels on the same build (run record 55). The tag is on the commit that
adds the runs' record and figures to 00c9053, with no change to the design,
the flow or the checks. Against release 1.3 (tag `v1.3`, runs 51 and 52)
the own checks run every bench of both levels in four-state simulation,
the hand-off checks its SDC and timing views at SS, TT and FF, and every
own check, the four-state probe included, is seen to fail on its fault;
the layouts, every sign-off figure, the RTL and the constraints are those
of 1.3.

## Targets and results

The next table compares each target with the figures of the sign-off runs
named in its last column (run numbers are those of the run table: runs 55
and 56 at commit 00c9053, the release runs of 1.4). Timing is at SS with 5% OCV and the specified uncertainty, hold at FF; the layouts are
those after Vt recovery.

| Target | Specification | srf_tile | srf_top | Run |
|---|---|---|---|---|
| Core clock, setup | 943 ps, no negative slack | +5.0 ps | +5.3 ps | 55, 56 |
| Hold (SS, TT, FF) | no negative slack | +8.7 ps | +10.6 ps | 55, 56 |
| Fabric clock | 1,886 ps | - | met, within the worst slack above | 56 |
| Scan shift, 10 ns | met | +7.71 ns | +0.70 ns | 55, 56 |
| Throughput | 8 pairs per cycle | - | 8.00 | 56 |
| Tile pair latency | equal in all eight, at most 32 cycles | 32 | one master, 32 by gate simulation | 55, own check |
| Vt mix by cells | SLVT at most 25%, RVT at least 35% | 2.2% / 73.5% | 0.8% / 93.2% | own check |
| Leakage of own cells, before and after Vt recovery | recorded | TT 47.4 to 21.4 uW, SS 353.9 to 188.4 uW | TT 28.9 to 16.1 uW, SS 237.0 to 155.9 uW | Vt stage of 55, 56 |
| Static IR drop per rail | 3% in all (1% tile, 2% top) | 0.59% | 1.68% (sum of both levels on the worst rail 2.23%) | 55, 56, own check |
| Outline | top 2:1 within 132,200 um2, channels at most 12 um; tile near-square within 9,550 um2, 58% start | 97.69 x 97.74 um, 57.9% | 514.08 x 257.04 um, channels 5.6 um | 55, 56, own check |
| Layers | tile M1-M6, top M7, power M8-M9 | met | met | 55, 56 |
| DRC, LVS, routing | clean | 0, clean, 0 | 0, clean, 0 | 55, 56 |
| Flat timing of the top with all tiles | no negative slack | - | setup +5.0 ps, hold +9.9 ps | own check |
| Cells | about 232,000 placed (estimate) | 34,218 synthesized, 36,887 placed | 24,737 synthesized, 35,155 placed | 55, 56 |
| Power (TT, workload) | recorded | 23.8 mW | 231.2 mW with tiles and SRAMs | 55, 56 |

The customer's estimate was 27,000 cells a tile and 16,000 for the top's own
logic, about 232,000 in all. The tile is about 34,000 cells even at the
smallest SLOTS (4), the top's own logic about 24,700, and the whole engine
298,460 synthesized and 330,251 placed cells (runs 55 and 56, as in runs 32
and 34; 346,201 placed
in release 1.0, whose top carried the layout tool's crosstalk buffers). The
planned sizes in the specification (section 12) are corrected to those
counts; the design was neither padded nor cut to meet the estimate.

## Status

Both levels are signed off on their Vt-recovered layouts: one `make
signoff` on a fresh clone ended in SIGNOFF PASS for srf_tile and srf_top in
the release run of 1.4 (runs 55 and 56 at commit 00c9053), every own check
passed on the same build, every fault of the own checks and of the
hand-off failed as it must, and the sign-off command's release run passed
at both levels (run record 55). The same layouts passed the same single
run at the commits of releases 1.1, 1.2 and 1.3 and at four commits
between (runs 35 to 54, run records 35 and 48). The pending list is empty.

RTL freeze is declared at commit 771feb4. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit; the one since
is the tile's beat-register assertion (commit 910b637), which adds no logic.

Closed:

- The specification, the bit-exact model and both testbenches. Every run
  passes on the RTL, on the synthesized netlist and on the final netlist from
  random and all-ones starts. Coverage is 100% of lines and branches in the
  tile and 99.8% and 99.3% in the top. The mutants check of runs 55 and 56
  catches 29 of 30 drawn mutants and 19 of 20 in control logic at the tile,
  and 30 of 30 and 18 of 20 at the top (17 of 20 in run 34, whose draw had
  a third survivor, srf_tile.sv:372); each survivor's reason is in run
  record 17.
- An ECO stage on the routed database repairs any setup endpoint at SS or
  hold endpoint at FF under the Vt stage's 5 ps floors and any pin over a
  limit, with the scan enable freed for that count, and routes the touched
  nets again; on the release layouts it found nothing, and with its floors
  raised for a trial it closed 889 endpoints of the tile and 385 of the top
  in one round each with no router violation (specification, section 13.7;
  run record 35, section 2). It judges hold at FF one corner a session, as
  sign-off times it.
- The Vt recovery stage ends each level's flow, on parasitics extracted as
  sign-off extracts them (stage 6_5_extract, equal to sign-off's byte for
  byte), so the flow's slack on its own parasitics equals its slack on
  sign-off's, one corner a session, on the worst paths of both levels at SS
  and FF (specification, section 13.1; section 13.5 on sessions of both
  corners). After its swaps the stage times hold at FF one corner a
  session, as sign-off does, and takes back swaps on or beside the paths to
  endpoints under its floor; on the release layouts it took back none, and
  with the tile's hold margin raised for a trial it took back 15 cells
  around a reference register whose clock pin had moved the input budgets
  (specification, section 13.5; run record 48, section 2).
- Global route forecasts the routed layout, and the setup margins are
  derived from that correlation (specification, section 13.2; run record
  23): the layout tool's crosstalk buffering, which put 13,410 buffers into
  the top at global route, is off; the global routes are priced by the
  extraction rules; the correlation times global route on the stage's own
  estimate. On the layout of run 34 global route reads setup 10.1 ps worse
  than routed (+60.9 against +71.1 ps before the Vt stage), and its 20
  worst routed endpoints 6.8 ps worse on average (from 14.4 ps worse to
  7.4 ps better). The margins are 21 ps at
  the top and 5 ps at the tile, in place of 25 and 10 ps chosen from trials.
- Both levels routed with no router violation, no DRC marker beyond the rules
  that stock blocks break, and clean LVS, timed in both modes at SS, TT and FF
  with extracted parasitics.
- The project's own checks on the signed-off layouts (`make checks`): scan
  shift through every chain of both levels (61,980 flops on four chains at
  the top), the four-state reset simulation, the Vt mix, the latency equality
  of the eight tiles (32 cycles, one master), the IR sum of both levels,
  flat timing of the top with all eight tiles' netlists and parasitics in both
  modes at SS and FF, and the floorplan and scan check of both placed levels.
  Every bench run of both levels also passes on the RTL in four-state
  simulation from power-up, with registers and SRAM words unknown, so the
  first run's records are checked in four states (`make check-four-state`,
  in `make checks` and in CI since commit 6bde406; design review, R5; run
  record 48, section 6). The check fails on a design whose first pass adds
  unknown SRAM words (`make fault-four-state`), and its probe fails under a
  two-state simulator, which starts every variable known
  (`make fault-four-state-probe`, commit 00c9053; run record 55).
- The hand-off views of both levels (`make handoff`): GDS, LEF, Liberty at
  SS, TT and FF, netlists with and without physical-only cells, SPEF and
  stand-alone SDC by mode and corner, described in the integration notes.
  Each level's SS, TT and FF Liberty views, each written in a session of
  its own corner, are held to full timing at every data port within 2.5 ps
  (tile within 0.8 ps, top within 2.0 ps optimistic), and the check fails
  on a slow view put in the fast one's place (integration notes, section
  8; run record 48, sections 3 and 5).

Open:

- The setup margin at global route rests on the few layouts that were
  measured. At the top one endpoint, the scan input of tile 0 from the port
  scan_in[2], reads up to 16.1 ps better at global route than routed,
  because its budget counts from the mean clock arrival, which global route
  puts about 21 ps early; the margin of 21 ps was derived from 15.8 ps (runs
  28 to 30), and the first layout made with it reads 16.1 ps there, 0.3 ps
  beyond (run 33, where that endpoint has +63.1 ps; 7.4 ps in run 34).
  Global route still reads the top's other near-critical endpoints up to
  38 ps worse than routed (run 34), since it prices more wire at the pins
  than is drawn. A layout that falls short of the margin is now repaired by
  the ECO stage to the 5 ps floor on sign-off's extraction; that has not
  yet happened on a product layout.
- The hold margin at global route (10 ps at FF) is not derived by the same
  rule, which on the present layouts would ask for 12 ps at the top and 9 ps
  at the tile. A trial with those margins (runs 43 and 44) gave routed hold
  of +10.65 and +8.75 ps, against +10.58 and +9.60 ps with 10 ps, and no
  gain elsewhere, so the flow keeps 10 ps; the ECO stage holds the routed
  layout to the Vt stage's 5 ps floor.
- Repair up to global route, and the Vt stage's choice of each swap, time
  both corners in one session, which puts the launch of paths from input
  ports later at FF and so reads their hold up to 0.9 ps better than
  sign-off (tile: 9.60 against 8.74 ps; specification, section 13.5). The
  ECO stage and the Vt stage's hold guard judge hold one corner a session
  (about 1 ps worse than sign-off), so the routed and the final layout are
  held to the 5 ps floor as sign-off reads them; the Vt stage's hold guard
  has taken back swaps only in a trial (run 50).
- The ECO stage's guard, which stops the flow if a repair makes setup, hold,
  the limits or the router's check worse, is seen to fail only on figures
  fed to it by `make fault-eco-guard`; no layout has yet made it trip.
- The model's check of the latency rule at SLOTS = 12 fails and stays as a
  strict expected failure: the 27-stage pipeline that SLOTS = 4 allows leaves
  no room for SLOTS = 12.
- Paths that touch the SRAMs are estimates, because the macro has a typical
  timing view only (derated by 10%). The top's Liberty views are optimistic
  at the reset pins, by about 130 ps at SS, 96 ps at TT and 77 ps at FF,
  and the check of the views leaves the resets out (integration notes,
  section 8).
- Two mutant survivors of the tile and two of the top stay in runs 55 and 56
  (three of the top in run 34), each with its reason in run record 17. The
  tile's beat-gate survivor is caught by an assertion in the bench on the
  RTL, which the mutants check, simulating an elaborated netlist without the
  RTL's assertions, cannot use.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the benches of both levels with their mutants on
the sign-off command (`--only lock,design,bench,coverage,mutants`), the same
bench runs in four-state simulation (`make check-four-state`), the tile's flow
through global placement with its constraint, macro and supply checks, the
equivalence of that netlist with the RTL, the floorplan and scan check, and the
early sign-off of both levels.

`make LEVEL=srf_tile gds` and then `make LEVEL=srf_top gds` build a level
from its RTL to GDS, one stage at a time with a database after each; a stage
runs again only when the content of its inputs changes. After routing, fill
and extraction come the ECO stage (`make LEVEL=... eco`) and the Vt
recovery stage, whose files the GDS, the views, sign-off and the hand-off
read. `make signoff` builds
both levels and runs the sign-off command on each, then the project's own
scripts (`make checks`: scan shift, four-state reset, the benches in four
states, Vt mix, IR sum, tile latency, flat timing, floorplan and scan
check). `make faults` feeds each
of these checks, and the guards of the ECO stage and of the Vt stage's
hold, a bad input on which it must fail, and `make LEVEL=...
fault-handoff-sdc` and `make LEVEL=... fault-view-corner` do the same for
the checks of the hand-off SDC and of the timing views; on the build of
runs 55 and 56 every one failed as it must (run record 55). `make handoff` checks each level's
stand-alone SDC against the design's constraints and its timing views
against full timing, each at SS, TT and FF, then gathers the hand-off views
(GDS, LEF, Liberty by corner, netlists, SPEF and stand-alone SDC by mode
and corner) of both levels in build/handoff, and `make integration-tables` writes the figure
tables of the integration notes from that build. `make LEVEL=...
correlation` compares the flow's, the router's and sign-off's parasitics and
the global-route estimate on the worst endpoints of a routed level.

## Tools

The project needs these installed tools:

- the sign-off command `signoff`, which is the project's sign-off;
- the synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/](tools/README.rst);
- OpenROAD (pictures and timing sessions), KLayout (GDS merge), Verilator,
  Python 3 with NumPy and pytest, Tcl 8.6 and GNU make;
- the ASAP7 kit and its platform files under `$FLOW_HOME/platforms/asap7`.

Builds go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, wrappers (`lib/`), tile, top |
| `model/` | bit-exact Python model, kernel coefficients, case generator and tests |
| `tb/` | tile and top testbenches, the SRAM's simulation model |
| `tests/cases/` | generated test vectors (from `model/make_cases.py`) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages and each level's floorplan, pins, grid and settings |
| `tools/` | the design tools' make include, synthesis script and notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own sign-off scripts and the floorplan check |
| `runs/` | run table, run records, report excerpts and pictures |
| `doc/` | specification, interface, integration notes, design review |
