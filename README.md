# Szolnok-SRF short-range force engine

Szolnok-SRF is the PPPM short-range force engine of a cosmological N-body
accelerator, on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C). It walks the
chaining-mesh cells from particle memory on its west side, evaluates eight
particle pairs per cycle in eight hardened pair-force tiles (`srf_tile`), and
streams 40-bit fixed-point force records to the integrator on its east side.
The top (`srf_top`) holds the tiles, four 256x128 SRAMs that ping-pong the j
lists and their reaction sums, the cell-pair scheduler and an AXI4-Lite
register file on a 530 MHz fabric clock.

![Routed top of release 1.6.1 after Vt recovery, run 71](runs/pictures/srf_top_routed.png)

The specification, the interface, the integration notes and the design
review are in `doc/`. The run table, the releases and the run records are
in `runs/`, with the routed tile's picture beside the top's. The design
tools, their versions and the steps each one runs are in
[tools/](tools/README.rst).

## Release

The current release is 1.6.1, at commit 5ca994d (run table's release
table, section 2). It recovers power at the same clock, outline, ports and
limits: the tile's pipeline stages from the cutoff compare on load only on
pairs that are in (specification, section 3.3), and both levels are built
anew from the RTL. Release 1.5's functional change now stands in the RTL
and bench. One `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of
commit a2ab1a5 gave SIGNOFF PASS at srf_tile and srf_top with the release
bars (runs 72 and 73), every own check passed on the same build, and `make
handoff` passed and delivered both levels' views (run record 64, section
6). The pending list is empty. Release 1.6 (runs 68 and 69) failed the
hand-off at one port of the top's timing view; 1.6.1 buffers that port at
its pin.

## Targets and results

The next table compares each target with the figures of release 1.6, from
runs 72 and 73 on commit a2ab1a5 and the own checks on the same build.
Timing is at SS with 5% OCV and the specified uncertainty, and hold is at
FF.

| Target | Specification | srf_tile | srf_top | Run |
|---|---|---|---|---|
| Core clock, setup | 943 ps, no negative slack | +5.1 ps | +5.0 ps | 72, 73 |
| Hold (SS, TT, FF) | no negative slack | +9.4 ps | +9.4 ps | 72, 73 |
| Fabric clock | 1,886 ps | - | met, within the worst slack above | 73 |
| Scan shift, 10 ns | met | met (scan enable free) | met | 72, 73 |
| Scan enable in shift, worst endpoint | no negative slack | setup +7.50 ns, hold +27.5 ps | setup +5.40 ns, hold +2.24 ps (own check) | 72, own check |
| Throughput | 8 pairs per cycle | - | 8.00 | 73 |
| Tile pair latency | equal in all eight, at most 32 cycles | 32 | one master, 32 by gate simulation | 72, own check |
| Vt mix by cells | SLVT at most 25%, RVT at least 35% | 2.4% / 72.8% | 1.1% / 92.5% | own check |
| Leakage of own cells, before and after Vt recovery | recorded | TT 50.81 to 20.89 uW, SS 376.74 to 186.85 uW | TT 44.96 to 19.01 uW, SS 334.11 to 174.77 uW | own check |
| Static IR drop per rail | 3% in all (1% tile, 2% top) | 0.25% | 1.20% (sum of both levels on the worst rail 1.46%) | 72, 73, own check |
| Outline | top 2:1 within 132,200 um2, channels at most 12 um; tile near-square within 9,550 um2 | 97.69 x 97.74 um, as released | 514.08 x 257.04 um, as released | 72, 73 |
| Layers | tile M1-M6, top M7, power M8-M9 | met | met | 72, 73 |
| DRC, LVS, routing | clean | 0, clean, 0 | 0, clean, 0 | 72, 73 |
| Flat timing of the top with all tiles | no negative slack | - | setup +5.1 ps, hold +9.4 ps | own check |
| Cells | about 232,000 placed (estimate) | 33,764 synthesized, 36,909 placed | 24,620 synthesized, 35,507 placed | 72, 73 |
| Engine power under the top's workload, TT | at least 20% under release 1.5; bound 148.2 mW (specification, section 15.3) | 12.2 to 12.8 mW a tile | 137.2 mW, 40.2% under release 1.5's 229.2 mW | own check |
| Sign-off power (TT, each level's bench) | recorded | 17.40 mW (23.77 in 1.5) | 177.0 mW with each tile at 17.40 mW (231.2 in 1.5) | 72, 73 |

The engine's power is the top's own logic and SRAMs as sign-off gives them
(13.6 and 24.3 mW) plus each tile at its power under the top's workload
(`make engine-power`, specification, section 15). The same script gives
release 1.5's layouts 229.2 mW (run record 64, section 1).

The whole engine has 294,711 synthesized cells (sign-off's count of both
levels, runs 72 and 73). The tile and the top's own logic are larger than
the estimate of 27,000 and 16,000 cells, so the specification, section 12,
gives the planned sizes corrected to these counts (run table, section 3.4).

## Closed and open

Closed (run table, section 3.2, and run record 64):

- The specification, the bit-exact model and both testbenches, which pass
  on the RTL and both netlists and in four-state simulation from power-up,
  and the pair gating with its own assertions (`make check-gating`) and
  gating cases, reviewed before the RTL (design review, section 2).
- The ECO stage and the Vt recovery stage, which hold the layouts to 5 ps
  floors on sign-off's extraction, one corner a session (specification,
  sections 13.5 and 13.7). The functional ECO stage stays for a next change
  and applies none.
- The own checks and the hand-off views, each check seen to fail on its
  fault; the engine's power check failed on release 1.5's layouts against
  the bound of 80% of their own figure.

Open (run table, section 3.3, and run record 64, section 6):


- The top's shift mode in sign-off holds scan enable constant. Freed, its
  arrival against one clock into the other's registers falls under the
  crossings' 943 ps bound, which its 2 ns budget cannot meet, so the own
  check `make check-scan-enable` times its switch (run record 57,
  section 1).
- The engine's power rests on a zero-delay simulation (no glitch power),
  and its fault needs release 1.5's build, so it is not in `make faults`.
- The margins at global route rest on few layouts (run record 23), and the
  ECO stage's guard and the Vt stage's hold guard have acted only on faults
  or in trials (run records 35 and 48).
- The model's latency check at SLOTS = 12 stays a strict expected failure.
- Paths that touch the SRAMs are estimates, because the macro has a typical
  timing view only.
- Mutant survivors: three at each level in runs 66 and 67 (run record 64,
  section 2).

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the benches of both levels with their mutants on
the sign-off command (`--only lock,design,bench,coverage,mutants`), the same
bench runs in four-state simulation (`make check-four-state`), the gating
assertions in the tile's bench (`make check-gating`), the tile's flow
through global placement with its constraint, macro and supply checks,
the equivalence of that netlist with the RTL, the floorplan and scan check,
and the early sign-off of both levels.

The other targets that a user needs are given in the next table.

| Command | What it does |
|---|---|
| `make LEVEL=srf_tile gds`, then `make LEVEL=srf_top gds` | builds a level from its RTL to GDS, one stage at a time with a database after each. After routing, fill and extraction come the ECO stage (`make LEVEL=... eco`) and the Vt recovery stage, whose files the GDS, the views, sign-off and the hand-off read |
| `make signoff` | builds both levels and runs the sign-off command on each, then `make checks`; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make checks` | the project's own checks: scan shift, scan enable in shift, four-state reset, the benches in four states, the gating assertions, Vt mix and leakage, IR sum, tile latency, flat timing, floorplan and scan, the engine's power under the top's workload against its bound (`make engine-power`, about 25 minutes) and the power by group (`make power-groups`) |
| `make faults` | feeds each own check and the guards of the ECO stage and of the Vt stage's hold a bad input on which it must fail; `make fault-engine-power`, given release 1.5's checkout and build folders (POWER_ROOT, TILE_DIR, TOP_DIR, SIGNOFF_DIR, TOP_RUN, TOP_DESIGN), does so for the engine's power |
| `make LEVEL=... fault-handoff-sdc`, `make LEVEL=... fault-view-corner`, `make LEVEL=... fault-view-resets` | the same for the checks of the hand-off SDC and of the timing views (the last on the reset checks) |
| `make handoff` | checks each level's stand-alone SDC and timing views at SS, TT and FF, then gathers the hand-off views of both levels (GDS, LEF, Liberty by corner, netlists, SPEF and stand-alone SDC by mode and corner) in `build/handoff` |
| `make integration-tables` | writes the figure tables of the integration notes from that build |
| `make LEVEL=... correlation` | compares the flow's, the router's and sign-off's parasitics and the global-route estimate on the worst endpoints of a routed level |

A stage runs again only when the content of its inputs changes. Builds go
to `build/`, which may be a link to a cache folder.

## Tools

The project needs these installed tools:

- the sign-off command `signoff`, which is the project's sign-off
- the synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/](tools/README.rst)
- OpenROAD (pictures and timing sessions), KLayout (GDS merge), Verilator,
  Python 3 with NumPy and pytest, Tcl 8.6 and GNU make
- the ASAP7 kit and its platform files under `$FLOW_HOME/platforms/asap7`

## Layout of the repository

The folders of the repository are listed in the next table.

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
