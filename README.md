# Szolnok-SRF short-range force engine

Szolnok-SRF is the PPPM short-range force engine of a cosmological N-body
accelerator, on ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C). It walks the
chaining-mesh cells from particle memory on its west side, evaluates eight
particle pairs per cycle in eight hardened pair-force tiles (`srf_tile`), and
streams 40-bit fixed-point force records to the integrator on its east side.
The top (`srf_top`) holds the tiles, four 256x128 SRAMs that ping-pong the j
lists and their reaction sums, the cell-pair scheduler and an AXI4-Lite
register file on a 530 MHz fabric clock.

![Routed top](runs/pictures/srf_top_routed.png)

The specification, the interface, the integration notes and the design review
are in [doc/](doc/). Runs and their records are in [runs/](runs/README.rst).

## Targets and results

The next table compares each target with the figures of the sign-off runs
named in its last column (run numbers are those of the run table in
runs/README.rst). Timing is at SS with 5% OCV and the specified uncertainty,
hold at FF.

| Target | Specification | srf_tile | srf_top | Run |
|---|---|---|---|---|
| Core clock, setup | 943 ps, no negative slack | +28.2 ps | +8.6 ps | 15, 16 |
| Hold (SS, TT, FF) | no negative slack | +8.8 ps | +6.0 ps | 15, 16 |
| Fabric clock | 1,886 ps | - | met, within the worst slack above | 16 |
| Scan shift, 10 ns | met | +7.7 ns | +0.69 ns | 15, 16 |
| Throughput | 8 pairs per cycle | - | 8.00 | 16 |
| Tile pair latency | equal in all eight, at most 32 cycles | 32 | one master, 32 by gate simulation | 15, own check |
| Vt mix by cells | SLVT at most 25%, RVT at least 35% | 12.1% / 54.6% | 10.3% / 78.8% | own check |
| Static IR drop per rail | 3% in all (1% tile, 2% top) | 0.43% | 1.74% VDD, 1.52% VSS | 15, 16 |
| Outline | top 2:1, channels at most 12 um; tile near-square, 58% start | 97.69 x 97.74 um, 57.9% | 514.08 x 257.04 um, channels 5.6 um | 15, 16 |
| Layers | tile M1-M6, top M7, power M8-M9 | met | met | 15, 16 |
| DRC, LVS, routing | clean | 0, clean, 0 | 0, clean, 0 | 15, 16 |
| Cells | about 232,000 placed (estimate) | 34,216 synthesized, 37,281 placed | 24,732 synthesized, 50,827 placed | 15, 16 |
| Power (TT, workload) | recorded | 24.8 mW | 237.8 mW with tiles and SRAMs | 15, 16 |
| Leakage before and after Vt recovery (TT, own cells) | recorded | 50.5 to 20.9 uW | 76.8 to 22.5 uW | 07, 08 |

All eight tiles together with the top's own logic come to 298,460 synthesized
and 349,075 placed cells, against the customer's estimate of 232,000. The
tile is 34,000 cells against an estimate of 27,000 even at the smallest
SLOTS, and the planned sizes in the specification are corrected to those
counts (run record 01).

## Status

Both levels are signed off: `signoff run signoff/srf_tile.toml` and
`signoff run signoff/srf_top.toml` ended in SIGNOFF PASS on the layouts of
runs 06 and 14, with the configuration of commit 98bb9fd (runs 15 and 16,
record runs/15_final_signoff.rst). The pending list is empty.

RTL freeze is declared at commit 771feb4. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

Closed:

- The specification, the bit-exact model and both testbenches. Every run
  passes on the RTL, on the synthesized netlist and on the final netlist from
  random and all-ones starts. Coverage is 100% of lines and branches in the
  tile and 99.8% and 99.3% in the top, and the benches catch 30 of 30 mutants
  (top) and 29 of 30 (tile), with each survivor's reason in run record 15.
- Both levels routed with no router violation, no DRC marker beyond the rules
  that stock blocks break, and clean LVS, timed in both modes at SS, TT and FF
  with extracted parasitics.
- The project's own checks on the signed-off layouts: scan shift through
  every chain of both levels (61,980 flops on four chains at the top), the
  four-state reset simulation, the Vt mix, the latency equality of the eight
  tiles (32 cycles, one master), the IR sum of both levels (worst rail
  2.16% of 3%), and flat timing of the top with all eight tiles' netlists and
  parasitics in both modes at SS and FF (setup +8.6 ps, hold +5.1 ps at FF;
  387 drivers on no net or with no load, such as unused adder carries and the
  SRAMs' unused read bits, have no wire and are left out).

Open:

- The Vt recovery stage (`make vt-gds`) cuts the leakage of each level's own
  cells by 59% (tile) and 71% (top) with setup and hold kept at 5 ps, and a
  sign-off subset passed on the recovered tile, but the signed-off databases
  are those before the stage. Whole runs on the recovered databases are the
  next work. The mix is met before and after.
- The model's check of the latency rule at SLOTS = 12 fails and stays as a
  strict expected failure: the 27-stage pipeline that SLOTS = 4 allows leaves
  no room for SLOTS = 12.
- The floorplan and scan check (`scripts/check_floorplan.py`) fits the tile
  only. At the top it measures utilization over the core with the macros,
  reads the clock pin's place along the wrong axis on the west edge, and does
  not follow the scan enable through repair buffers, so CI holds only the tile
  to those targets.
- The top's setup margin is thin (+8.6 ps). Its binding paths are the request
  gates' enable logic, the tile results into the reduction chains and the
  20-bit adders of the final adder and the read-modify-write. The flow's own
  extraction at the top reads about 10 ps better than sign-off's.
- Paths that touch the SRAMs are estimates, because the macro has a typical
  timing view only (derated by 10%).
- No ECO stage exists yet, since no violation was left after routing.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs the model's tests, the benches of both levels with their mutants on
the sign-off command (`--only lock,design,bench,coverage,mutants`), the tile's flow
through global placement with its constraint, macro and supply checks, the
equivalence of that netlist with the RTL, the floorplan and scan check, and the
early sign-off of both levels.

`make LEVEL=srf_tile gds` and then `make LEVEL=srf_top gds` build a level
from its RTL to GDS, one stage at a time with a database after each; a stage
runs again only when the content of its inputs changes. `make signoff` builds
both levels and runs the sign-off command on each, then the project's own
scripts (`make checks`: scan shift, four-state reset, Vt mix, IR sum, tile
latency, flat timing). `make handoff` gathers the hand-off views (GDS, LEF, Liberty by corner,
netlist, SPEF and SDC by mode) of both levels in build/handoff (written but
not yet run; the top's own LEF and Liberty views have not been made), and
`make LEVEL=... vt-gds` runs the Vt recovery stage on a routed level.

## Tools

The project needs these installed tools:

- the sign-off command `signoff`, which is the project's sign-off;
- the synthesis, layout, simulation and equivalence tools listed with their
  versions and steps in [tools/README.rst](tools/README.rst);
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
