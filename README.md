# Szolnok-SRF short-range force engine

Szolnok-SRF is the PPPM short-range force engine of a cosmological N-body
accelerator, on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C). It walks the
chaining-mesh cells from particle memory on its west side, evaluates eight
particle pairs per cycle in eight hardened pair-force tiles (`srf_tile`), and
streams 40-bit fixed-point force records to the integrator on its east side.
The top (`srf_top`) holds the tiles, four 256x128 SRAMs that ping-pong the j
lists and their reaction sums, the cell-pair scheduler and an AXI4-Lite
register file on a 530 MHz fabric clock.

![Routed top of release 1.7.1 after its metal-only ECO, spare clusters outlined, run 83](runs/pictures/srf_top_eco_routed.png)

The specification, the interface, the integration notes and the design
review are in `doc/`. The run table, the releases and the run records are
in `runs/`, with the routed tile's picture beside the top's and the
region of release 1.7.1's change (`runs/pictures/srf_top_eco_change.png`).
The design tools, their versions and the steps each one runs are in
[tools/](tools/README.rst).

## Release

The current release is 1.7.1, at commit 7e3b1c5; release 1.7 is at
commit 1f926da (run table's release table, section 2; run record 74).

- Release 1.7 builds release 1.6.1's RTL with spare cells designed into
  both levels (specification, section 16): 29 clusters of 24 RVT cells in
  the tile and 65 at the top, fixed, tied off, outside the scan chains, with
  every register within 25 um of a cluster.
- Release 1.7.1 refuses a write of KCFG whose SHIFT field holds the
  reserved 14 or 15 (SLVERR, KCFG unchanged) and reads ID 0x53520204
  (interface, section 5.3). It is a metal-only ECO on release 1.7's top:
  18 spares take the change, no cell is added, removed, resized or moved,
  and only M1 to M5 and V1 to V4 change (specification, section 17).

One `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of commit
7e3b1c5 gave SIGNOFF PASS at srf_tile, srf_top and the ECO's configuration
srf_top_eco with the release bars (runs 81 to 83), every own check passed
on the same build, the ECO'd top's among them, and `make handoff` passed
and delivered the tile's and the ECO'd top's views (run record 74, section
6.2). Release 1.7 passed the same on a fresh clone of 1f926da (runs 79 and
80, section 6.1). The pending list is empty.

After the release, with its layouts unchanged: the check of the ECO's
change paths one corner a session, the hand-off faults of both levels as
delivered (`make fault-handoff`), the pictures of the ECO'd top, and a top
bench case on a displaced lattice that catches the top's last unexplained
mutant survivor; the top and the ECO'd top passed whole sign-off again with
it (runs 84 and 85 on commit a2f275f; run record 74, sections 6.2 and 7).
One `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of commit
7ffb5ab then passed at all three configurations with every own check,
`make handoff`, `make faults` and `make fault-handoff` (runs 86 to 88); no
release is named for it.

## Targets and results

The next table compares each target with the figures of release 1.7.1,
whose tile and released top are release 1.7's layouts and whose top is the
ECO'd one: runs 81 (tile), 82 (release 1.7's top) and 83 (ECO'd top), one
release run on commit 7e3b1c5, and the own checks of that build. Timing is
at SS with 5% OCV and the specified uncertainty, and hold is at FF.

| Target | Specification | srf_tile | srf_top (ECO'd in 1.7.1) | Run |
|---|---|---|---|---|
| Core clock, setup | 943 ps, no negative slack, 5 ps floor of the Vt stage | +5.0 ps (+4.97) | +8.1 ps; ECO'd +8.1 ps | 81, 82, 83 |
| Hold (SS, TT, FF) | no negative slack | +10.0 ps | +10.2 ps; ECO'd +10.1 ps | 81, 82, 83 |
| Fabric clock | 1,886 ps | - | met, within the worst slack above | 82, 83 |
| Scan shift, 10 ns | met | met (scan enable free) | met | 81, 82, 83 |
| Scan enable in shift, worst endpoint | no negative slack, 5 ps floor | setup +7.46 ns, hold +37.6 ps | setup +5.59 ns, hold +6.78 ps (own check) | own check |
| Throughput | 8 pairs per cycle | - | 8.00 | 82, 83 |
| Tile pair latency | equal in all eight, at most 32 cycles | 32 | one master, 32 by gate simulation | 81, own check |
| Vt mix by cells | SLVT at most 25%, RVT at least 35% | 3.0% / 72.0% | 1.2% / 92.5% | own check |
| Leakage of own cells, before and after Vt recovery | recorded | TT 52.52 to 22.66 uW, SS 387.26 to 198.93 uW | TT 34.81 to 20.19 uW, SS 273.17 to 181.53 uW | own check |
| Static IR drop per rail | 3% in all (1% tile, 2% top) | 0.27% | 1.23% (sum of both levels on the worst rail 1.47%) | 81, 82, own check |
| Outline | top 2:1 within 132,200 um2, channels at most 12 um; tile near-square within 9,550 um2 | 97.69 x 97.74 um, as released | 514.08 x 257.04 um, as released | 81, 82 |
| Layers | tile M1-M6, top M7, power M8-M9 | met | met | 81, 82, 83 |
| DRC, LVS, routing | clean | 0, clean, 0 | 0, clean, 0; ECO'd the same | 81, 82, 83 |
| Frozen layout of the ECO | no cell added, removed, resized or moved; V5 to M9 unchanged | - | 0, 0, 0, 0; 45 nets rerouted; frozen passes | 83 |
| Paths of the ECO's change, one corner a session | 5 ps floors (8 ps setup at the top), spares alone | - | setup +241.99 ps, hold +60.04 ps (functional); shift +7205.99 / +60.04 ps | own check |
| Flat timing of the top with all tiles | no negative slack | - | setup +5.0 ps, hold +10.0 ps | own check |
| Cells | about 232,000 placed (estimate) | 33,764 synthesized, 37,562 placed | 24,620 synthesized, 37,080 placed; ECO'd 24,804 synthesized from the patched RTL, 37,080 placed | 81, 82, 83 |
| Engine power under the top's workload, TT | bound 148.2 mW (specification, section 15.3) | 12.56 to 13.13 mW a tile under the workload (102.35 mW for eight) | 140.33 mW (top 13.72, SRAMs 24.27); 137.16 mW in 1.6.1, the spares add 3.17 mW | own check |
| Sign-off power (TT, each level's bench) | recorded | 17.74 mW (17.40 without spares) | 179.9 mW with each tile at 17.74 mW (177.0 in 1.6.1) | 81, 82 |

The engine's power is the top's own logic and SRAMs as sign-off gives them
plus each tile at its power under the top's workload (`make engine-power`,
specification, section 15).

The whole engine has 294,711 synthesized cells (sign-off's count of both
levels); the spares add 696 cells a tile and 1,560 at the top after
synthesis. The tile and the top's own logic are larger than the estimate
of 27,000 and 16,000 cells, so the specification, section 12, gives the
planned sizes corrected to these counts (run table, section 3.4).

## Spares and the ECO

The spares' and the ECO's figures are given in the next table (run record
74, sections 2 and 4; runs 81 to 83).

| Figure | srf_tile | srf_top |
|---|---|---|
| Clusters, cells | 29, 696 | 65, 1,560 |
| Spare area, share of the standard-cell area | 78.22 um2, 1.33% | 175.32 um2, 2.75% |
| Reach, farthest register from a cluster | 13.2 um (at most 25) | 24.4 um (at most 25) |
| Spare flip-flops, on a chain | 58, none | 130, none |
| Spares used by release 1.7.1 | - | 18, in four clusters beside the register file |
| Nets rerouted by release 1.7.1 | - | 45 (10 laid anew), on M2 to M5 |
| Cells added, removed, resized, moved | - | 0, 0, 0, 0 |
| Change's paths at SS and FF, one corner a session | - | +241.99 ps and +60.04 ps, floors 8 and 5 ps |
| Masks changed | - | M1 to M5 and V1 to V4; V5 to M9 as in release 1.7 |

## Closed and open

Closed (run table, section 3.2, and run records 64 and 74):

- The specification, the bit-exact model and both testbenches, which pass
  on the RTL and both netlists and in four-state simulation from power-up,
  and the pair gating with its own assertions (`make check-gating`),
  reviewed before the RTL (design review, section 2).
- Spare cells in both levels to a reviewed plan (design review, section
  3), held to it by `make check-spares`, and the first metal-only ECO on
  them, signed off by its own configuration with the frozen layers.
- The ECO stage and the Vt recovery stage, which hold the layouts to 5 ps
  floors (the top's Vt stage to 8 ps of setup), with scan enable's hold in
  shift now in the ECO stage's repair and the Vt stage's guard
  (specification, sections 13.5 and 13.7).
- The top's two long-standing mutant survivors, proved equivalent by an
  induction miter with stated assumptions (`make check-mutant-proofs`),
  and its third, `pair_x == 0` stuck at 1 in tile 7's geometry stage,
  caught since commit a2f275f by a bench run on a displaced lattice with
  EPS2 = 0 (case top_lattice; run record 74, section 7).
- The own checks and the hand-off views, each check seen to fail on its
  fault.

Open (run table, section 3.3, and run record 74):

- The top's shift mode in sign-off holds scan enable constant. Freed, its
  arrival against one clock into the other's registers falls under the
  crossings' 943 ps bound, which its 2 ns budget cannot meet, so the own
  check `make check-scan-enable` times its switch (run record 57,
  section 1).
- The engine's power rests on a zero-delay simulation (no glitch power),
  and its fault needs release 1.5's build, so it is not in `make faults`.
- The tile's sign-off setup is +4.97 ps against the Vt stage's 5.00 ps
  floor (within the 0.25 ps that section 13.5 gives between the two).
- The check of the ECO's change paths one corner a session (`make
  check-eco-change`) came after release 1.7.1's run and was run on its
  build; the ECO stage itself still judges them with both corners in one
  session (0.64 ps more hold than the check reads).
- The margins at global route rest on few layouts (run record 23).
- The model's latency check at SLOTS = 12 stays a strict expected failure.
- Paths that touch the SRAMs are estimates, because the macro has a typical
  timing view only.
- Mutant survivors of sign-off's draw: three at the tile (two caught by
  `make check-gating`, one proved equivalent), and at the top the two
  proved equivalent (runs 84 and 85). The proofs are of the RTL.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the benches of both levels with their mutants on
the sign-off command (`--only lock,design,bench,coverage,mutants`), the same
bench runs in four-state simulation (`make check-four-state`), the gating
assertions in the tile's bench (`make check-gating`), the tile's flow
through global placement with its constraint, macro and supply checks,
the equivalence of that netlist with the RTL, the floorplan and scan check
(the spares' plan included), the bench of the release's ECO on its patched
RTL, and the early sign-off of both levels.

The other targets that a user needs are given in the next table.

| Command | What it does |
|---|---|
| `make LEVEL=srf_tile gds`, then `make LEVEL=srf_top gds` | builds a level from its RTL to GDS, one stage at a time with a database after each. After routing, fill and extraction come the ECO stage (`make LEVEL=... eco`) and the Vt recovery stage, whose files the GDS, the views, sign-off and the hand-off read |
| `make signoff` | builds both levels and runs the sign-off command on each, then the release's ECO on the top with its own configuration, then `make checks`; `SIGNOFF_FLAGS=--release` adds the release bars |
| `make checks` | the project's own checks: scan shift, scan enable in shift, four-state reset, the benches in four states, the gating assertions, Vt mix and leakage, IR sum, tile latency, flat timing, floorplan and scan, the spares against their plan (`make check-spares`), the proofs of the top's mutant survivors (`make check-mutant-proofs`), the engine's power under the top's workload against its bound (`make engine-power`, about 25 minutes), the power by group (`make power-groups`), and for a release with an ECO the top's checks on the ECO'd layout and the change's paths one corner a session (`make checks-eco`, `make check-eco-change`) |
| `make faults` | feeds each own check and the guards of the ECO stage and of the Vt stage's hold a bad input on which it must fail (with an ECO, the check of the change's paths too); `make fault-engine-power`, given release 1.5's checkout and build folders (POWER_ROOT, TILE_DIR, TOP_DIR, SIGNOFF_DIR, TOP_RUN, TOP_DESIGN), does so for the engine's power |
| `make fault-handoff` (after `make handoff`) | the same for the checks of the hand-off SDC and of the timing views (`fault-handoff-sdc`, `fault-view-corner`, `fault-view-resets`, the last on the reset checks), at the tile and at the top as delivered (the ECO'd top where the release has an ECO) |
| `make eco-picture` | draws the region of the release's ECO with its routed nets and spares highlighted |
| `make handoff` | checks each level's stand-alone SDC and timing views at SS, TT and FF, then gathers the hand-off views of the tile and of the top (the ECO'd top where the release has an ECO): GDS, LEF, Liberty by corner, netlists, SPEF and stand-alone SDC by mode and corner, in `build/handoff` |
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
  Yosys with read_slang, SymbiYosys and Yices (the mutant proofs), Python 3
  with NumPy and pytest, Tcl 8.6 and GNU make
- the ASAP7 kit and its platform files under `$FLOW_HOME/platforms/asap7`

## Layout of the repository

The folders of the repository are listed in the next table.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: package, wrappers (`lib/`), tile, top |
| `model/` | bit-exact Python model, kernel coefficients, case generator and tests |
| `tb/` | tile and top testbenches, the SRAM's simulation model |
| `eco/` | the release's ECO: patches of the RTL and bench, applied to a copy |
| `tests/formal/` | the mutant proofs' invariants |
| `tests/cases/` | generated test vectors (from `model/make_cases.py`) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages and each level's floorplan, pins, grid and settings |
| `tools/` | the design tools' make include, synthesis script and notes |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own sign-off scripts and the floorplan check |
| `runs/` | run table, run records, report excerpts and pictures |
| `doc/` | specification, interface, integration notes, design review |
