# Szolnok-SRF short-range force engine

Szolnok-SRF is the PPPM short-range force engine of a cosmological N-body
accelerator, on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C). It walks the
chaining-mesh cells from particle memory on its west side, evaluates eight
particle pairs per cycle in eight hardened pair-force tiles (`srf_tile`), and
streams 40-bit fixed-point force records to the integrator on its east side.
The top (`srf_top`) holds the tiles, four 256x128 SRAMs that ping-pong the j
lists and their reaction sums, the cell-pair scheduler and an AXI4-Lite
register file on a 530 MHz fabric clock.

![Routed top after Vt recovery, run 40; the ECO of release 1.5 adds 24 cells to it](runs/pictures/srf_top_routed.png)

The specification, the interface, the integration notes and the design
review are in `doc/`. The run table, the releases and the run records are
in `runs/`. The design tools, their versions and the steps each one runs
are in [tools/](tools/README.rst).

## Release

The current release is 1.5, at commit 2ad28d1 (run table, section 2). It
changes the top by a functional ECO on release 1.4's signed-off layout: a write of START while BUSY reads 1 is refused with
SLVERR, and ID reads 0x53520104 (interface, sections 5.2, 5.3 and 7). One
`make signoff` on a fresh clone of commit 5e437f3 gave SIGNOFF PASS at
srf_tile (run 61), at the released srf_top (run 62) and at the ECO's own
configuration, srf_top_eco (run 63), and every own check passed on the same
build, the ECO'd top included (run record 57). The pending list is empty.

## Targets and results

The next table compares each target with the figures of release 1.5, from
runs 61 to 63 on commit 5e437f3 and the own checks on the same build.
Timing is at SS with 5% OCV and the specified uncertainty, and hold is at
FF. The tile is release 1.4's layout after Vt recovery; the top is the
ECO's layout.

| Target | Specification | srf_tile | srf_top (ECO) | Run |
|---|---|---|---|---|
| Core clock, setup | 943 ps, no negative slack | +5.0 ps | +5.2 ps | 61, 63 |
| Hold (SS, TT, FF) | no negative slack | +8.7 ps | +10.6 ps | 61, 63 |
| Fabric clock | 1,886 ps | - | met, within the worst slack above | 63 |
| Scan shift, 10 ns | met | +7.47 ns (scan enable free) | +0.70 ns | 61, 63 |
| Scan enable in shift, worst endpoint | no negative slack | setup +7.47 ns, hold +22.0 ps | setup +5.08 ns, hold +33.7 ps (own check) | 61, own check |
| Throughput | 8 pairs per cycle | - | 8.00 | 63 |
| Tile pair latency | equal in all eight, at most 32 cycles | 32 | one master, 32 by gate simulation | 61, own check |
| Vt mix by cells | SLVT at most 25%, RVT at least 35% | 2.2% / 73.5% | 0.8% / 93.3% | own check |
| Leakage of own cells, before and after Vt recovery | recorded | TT 47.38 to 21.42 uW, SS 353.85 to 188.35 uW | TT 28.90 to 16.13 uW, SS 236.95 to 155.85 uW by the Vt stage; 16.13 and 155.88 uW after the ECO | Vt stage, own check |
| Static IR drop per rail | 3% in all (1% tile, 2% top) | 0.59% | 1.68% (sum of both levels on the worst rail 2.23%) | 61, 63, own check |
| Outline | top 2:1 within 132,200 um2, channels at most 12 um; tile near-square within 9,550 um2, 58% start | 97.69 x 97.74 um, 57.9% | 514.08 x 257.04 um, channels 5.6 um | 61, 63, own check |
| Layers | tile M1-M6, top M7, power M8-M9 | met | met | 61, 63 |
| DRC, LVS, routing | clean | 0, clean, 0 | 0, clean, 0 | 61, 63 |
| Flat timing of the top with all tiles | no negative slack | - | setup +5.0 ps, hold +9.9 ps | own check |
| Cells | about 232,000 placed (estimate) | 34,218 synthesized, 36,887 placed | 24,620 synthesized, 35,179 placed | 61, 63 |
| Power (TT, workload) | recorded | 23.8 mW | 231.2 mW with tiles and SRAMs | 61, 63 |

The ECO's own targets are goals of its configuration, derived in the
specification, section 14, and the next table gives them with run 63.

| ECO figure | Bound | Run 63 |
|---|---|---|
| Cells added | at most 24 | 24 |
| Nets routed again | at most 65 | 65 |
| Cells removed, resized, moved | 0 | 0, 0, 0 |
| Ports, pins, pin order, outline, clock tree, placement | unchanged | unchanged |

The whole engine has 298,343 synthesized cells (sign-off's count of both
levels at run 63). The tile and the top's own logic are larger than the
estimate of 27,000 and 16,000 cells, so the specification, section 12,
gives the planned sizes corrected to these counts (run table, section 3.4).

## Closed and open

Closed (run table, section 3.2, and run record 57):

- The specification, the bit-exact model and both testbenches, which pass
  on the RTL and both netlists and in four-state simulation from power-up.
  Release 1.5's RTL and bench changes are patches in `eco/` on the RTL of
  release 1.4.
- The ECO stage, the Vt recovery stage and the functional ECO, which hold
  the layouts to 5 ps floors on sign-off's extraction, one corner a session
  (specification, sections 13.5, 13.7 and 14).
- The own checks and the hand-off views, each check seen to fail on its
  fault. The top's views now hold the resets to full timing as well
  (integration notes, section 8), and one leakage figure serves the Vt
  stage, the check and the documents (integration notes, section 10).

Open (run table, section 3.3, and run record 57, section 5):

- The top's shift mode in sign-off holds scan enable constant. Freed, its
  arrival against one clock into the other's registers falls under the
  crossings' 943 ps bound, which its 2 ns budget cannot meet, so the own
  check `make check-scan-enable` times its switch (run record 57,
  section 1).
- The margins at global route rest on few layouts (run record 23), and the
  ECO stage's guard and the Vt stage's hold guard have acted only on faults
  or in trials (run records 35 and 48).
- The model's latency check at SLOTS = 12 stays a strict expected failure.
- Paths that touch the SRAMs are estimates, because the macro has a typical
  timing view only.
- Two mutant survivors at each level (run record 17), the same with the
  ECO's patches.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the benches of both levels with their mutants on
the sign-off command (`--only lock,design,bench,coverage,mutants`), the same
bench runs in four-state simulation (`make check-four-state`), the tile's
flow through global placement with its constraint, macro and supply checks,
the equivalence of that netlist with the RTL, the floorplan and scan check,
and the early sign-off of both levels.

The other targets that a user needs are given in the next table.

| Command | What it does |
|---|---|
| `make LEVEL=srf_tile gds`, then `make LEVEL=srf_top gds` | builds a level from its RTL to GDS, one stage at a time with a database after each. After routing, fill and extraction come the ECO stage (`make LEVEL=... eco`) and the Vt recovery stage, whose files the GDS, the views, sign-off and the hand-off read |
| `make signoff` | builds both levels and runs the sign-off command on each, applies the functional ECO to the top's database and signs it off (`signoff/srf_top_eco.toml`), then `make checks` |
| `make checks` | the project's own checks: scan shift, scan enable in shift, four-state reset, the benches in four states, Vt mix and leakage, IR sum, tile latency, flat timing, floorplan and scan; then the top's checks again on the ECO's layout (`make checks-eco`) |
| `make faults` | feeds each own check and the guards of the ECO stage and of the Vt stage's hold a bad input on which it must fail |
| `make LEVEL=... fault-handoff-sdc`, `make LEVEL=... fault-view-corner`, `make LEVEL=... fault-view-resets` | the same for the checks of the hand-off SDC and of the timing views (the last on the reset checks) |
| `make handoff` | checks each level's stand-alone SDC and timing views at SS, TT and FF, then gathers the hand-off views of the tile and of the ECO'd top (GDS, LEF, Liberty by corner, netlists, SPEF and stand-alone SDC by mode and corner) in `build/handoff` |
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
| `eco/` | the functional ECO's RTL and bench patches, which make applies to a copy |
| `flow/` | layout stages and each level's floorplan, pins, grid and settings |
| `tools/` | the design tools' make include, synthesis script and notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own sign-off scripts and the floorplan check |
| `runs/` | run table, run records, report excerpts and pictures |
| `doc/` | specification, interface, integration notes, design review |
