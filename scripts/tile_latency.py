#!/usr/bin/env python3
# ============================================================================
# tile_latency.py    Equal pair latency of the eight tiles
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

RESULT_NAMES = {1: "REACT", 2: "IFORCE"}


class CheckError(Exception):
    pass


def package(path):
    """Integer localparams of the package, evaluated in order."""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    values = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = int(eval(value, {"__builtins__": {}}, dict(values)))
    return values


# ----------------------------------------------------------------------------
# Instances at the top
# ----------------------------------------------------------------------------

def same_master(top_path, tile_path, count):
    """Every u_tile instance of the top is the one hardened tile."""
    modules = netlist.read(top_path)
    if "srf_top" not in modules:
        raise CheckError(f"{top_path} has no module srf_top")
    if "srf_tile" in modules:
        raise CheckError(f"{top_path} defines srf_tile itself, so its tiles are not the hardened block")
    tiles = [inst for inst in modules["srf_top"].instances if re.fullmatch(r"u_tile\d+", inst.name)]
    masters = sorted({inst.master for inst in tiles})
    if len(tiles) != count or masters != ["srf_tile"]:
        raise CheckError(f"{len(tiles)} u_tile instances of masters {' '.join(masters) or 'none'}, "
                         f"not {count} of srf_tile")
    tile = netlist.read(tile_path).get("srf_tile")
    if tile is None:
        raise CheckError(f"{tile_path} has no module srf_tile")
    for inst in tiles:
        for pin, bits in inst.pins.items():
            if pin not in tile.directions or len(bits) != tile.width(pin):
                raise CheckError(f"{inst.name}.{pin} is not a port of that width in {tile_path}")
    return [inst.name for inst in tiles]


# ----------------------------------------------------------------------------
# Beats and results
# ----------------------------------------------------------------------------

def judge(log, latency_expected, limit):
    beats = [tuple(map(int, row)) for row in re.findall(r"^beat (\d+) kind (\d+) sel (\d+) noreact (\d+)", log, re.M)]
    results = [tuple(map(int, row)) for row in re.findall(r"^result (\d+) kind (\d+)", log, re.M)]
    faults = re.findall(r"^(?:unknown|stray) .*$", log, re.M)

    expected = []
    for cycle, kind, select, noreact in beats:
        if kind == 1 and not noreact:
            expected.append((cycle, 1))
        elif kind == 3 and select:
            expected.append((cycle, 2))
    if not expected:
        raise CheckError("the run entered no beat that gives a result")

    latencies = {}
    problems = list(faults[:4])
    if len(results) != len(expected):
        problems.append(f"{len(results)} results for {len(expected)} beats that give one")
    for (cycle, kind), (seen, seen_kind) in zip(expected, results):
        if seen_kind != kind:
            problems.append(f"beat of cycle {cycle} gave {RESULT_NAMES.get(seen_kind, seen_kind)} in cycle {seen}, "
                            f"not {RESULT_NAMES[kind]}")
        latencies.setdefault(RESULT_NAMES[kind], []).append(seen - cycle)
    for name, values in latencies.items():
        wrong = [value for value in values if value != latency_expected or value > limit]
        if wrong:
            problems.append(f"{name} after {sorted(set(values))} cycles")
    return latencies, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--limit", type=int, default=32)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    label = "tile latency"

    try:
        values = package(args.package)
        latency = values["TILE_LATENCY"]
        tiles = same_master(args.top_netlist, args.tile_netlist, values["TILES"])
        print(f"{len(tiles)} tiles, {' '.join(tiles)}, all of master srf_tile")

        os.makedirs(args.work, exist_ok=True)
        design = os.path.join(args.work, "srf_tile.v")
        netlist.one_flavour(args.tile_netlist, design)
        command = (shlex.split(args.simulator) + [args.package, args.bench, design]
                   + netlist.cell_models(args.cells))
        with open(os.path.join(args.work, "command"), "w") as stream:
            stream.write(shlex.join(command) + "\n")
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        log = result.stdout + result.stderr
        with open(os.path.join(args.work, "simulation.log"), "w") as stream:
            stream.write(log)
        if result.returncode != 0 or "latency run ended" not in log:
            raise CheckError(f"simulation exited {result.returncode} without its closing line; "
                             f"see {args.work}/simulation.log")
        latencies, problems = judge(log, latency, args.limit)
    except (CheckError, netlist.NetlistError, OSError, ValueError, KeyError, SyntaxError) as error:
        print(f"FAIL {label}: {error}")
        return 1
    except subprocess.TimeoutExpired:
        print(f"FAIL {label}: simulation ran past {args.timeout} s")
        return 1

    for name, found in latencies.items():
        print(f"{name}: {len(found)} results after {' '.join(str(value) for value in found)} cycles")
    if problems:
        print(f"FAIL {label}: TILE_LATENCY {latency}, limit {args.limit}: " + "; ".join(problems))
        return 1
    print(f"PASS {label}: every result {latency} cycles after its beat (TILE_LATENCY {latency}, "
          f"at most {args.limit}), in {len(tiles)} instances of one master")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL tile latency: {type(error).__name__}: {error}")
        sys.exit(1)
