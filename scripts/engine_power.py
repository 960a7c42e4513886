#!/usr/bin/env python3
# ============================================================================
# engine_power.py    Engine power at TT under the top's workload
# ============================================================================

import argparse
import concurrent.futures
import csv
import itertools
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

LABEL = "engine power"
PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*\n", re.M)
SAIF_VALUES = re.compile(r"\((T0|T1|TZ|TX|TB|TC) (\d+)\)")
ANNOTATED_MIN = 95.0


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Simulation harness
# ----------------------------------------------------------------------------

# The SAIF writer counts from time zero with every net at 0, whenever it is
# opened. The harness therefore writes two files at the window's start: one
# closed at once, whose toggle counts are the nets that start the window at
# 1, and one kept open to the window's end. The script subtracts the first
# from the second and sets the duration to the window.
HARNESS = r"""
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
  std::string match = context.commandArgsPlusMatch(name.c_str());
  return match.empty() ? "" : match.substr(name.size() + 1);
}

int main(int argc, char** argv) {
  VerilatedContext context;
  context.commandArgs(argc, argv);
  context.traceEverOn(true);

  std::string file = plusarg(context, "saif_file=");
  std::string from = plusarg(context, "saif_from_ns=");
  std::string to = plusarg(context, "saif_to_ns=");
  double from_ns = from.empty() ? -1.0 : std::atof(from.c_str());
  double to_ns = to.empty() ? -1.0 : std::atof(to.c_str());
  double tick_ns = std::pow(10.0, context.timeprecision() + 9);

  Vbench bench(&context, "");
  VerilatedSaifC saif;
  bool tracing = !file.empty() && from_ns >= 0.0;
  if (tracing)
    bench.trace(&saif, 99);
  std::printf("HARNESS precision %d\n", context.timeprecision());

  // 0 before the window, 1 in it, 2 after it
  int state = 0;
  while (!context.gotFinish()) {
    bench.eval();
    double now_ns = context.time() * tick_ns;
    if (tracing && state == 0 && now_ns >= from_ns) {
      saif.open((file + ".start").c_str());
      saif.dump(context.time());
      saif.close();
      saif.open(file.c_str());
      saif.dump(context.time());
      std::printf("HARNESS opened %llu\n", (unsigned long long)context.time());
      state = 1;
    }
    else if (state == 1) {
      saif.dump(context.time());
      if (to_ns >= 0.0 && now_ns >= to_ns) {
        saif.close();
        std::printf("HARNESS closed %llu\n", (unsigned long long)context.time());
        state = 2;
      }
    }
    if (!bench.eventsPending())
      break;
    context.time(bench.nextTimeSlot());
  }

  // Without an end the window closes at the finish
  if (state == 1) {
    saif.dump(context.time());
    saif.close();
    std::printf("HARNESS closed %llu\n", (unsigned long long)context.time());
  }
  bench.final();
  std::printf("HARNESS finished %llu\n", (unsigned long long)context.time());
  return 0;
}
"""


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def design_description(path):
    """Project root, bench top, bench sources and packages of a design."""
    with open(path) as stream:
        design = json.load(stream)
    root = os.path.dirname(os.path.dirname(os.path.abspath(path)))
    bench = design["bench"]
    packages = [os.path.join(root, name) for name in design["files"] if name.endswith("_pkg.sv")]
    files = [os.path.join(root, name) for name in bench["files"]]
    for name in packages + files:
        if not os.path.isfile(name):
            raise CheckError(f"{path} names {name}, which does not exist")
    return root, bench["top"], packages + files


def simulation_netlist(source, target):
    """Copy without physical cells, with every flavour as the RVT models."""
    with open(source) as stream:
        text = stream.read()
    names = re.findall(r"\\(\S+)", text)
    slashed = [name for name in names if "/" in name]
    if slashed:
        raise CheckError(f"{source}: {len(slashed)} names hold '/', which the SAIF reader cannot "
                         f"take, such as {slashed[0]}")
    text = PHYSICAL.sub("", text)
    text = netlist.FLAVOURS.sub("_ASAP7_75t_R", text)
    with open(target, "w") as stream:
        stream.write(text)


def tile_instances(top_netlist, tile_netlist):
    modules = netlist.read(top_netlist)
    if "srf_top" not in modules:
        raise CheckError(f"{top_netlist} has no module srf_top")
    if "srf_tile" in modules:
        raise CheckError(f"{top_netlist} defines srf_tile itself, so its tiles are not the hardened block")
    if "srf_tile" not in netlist.read(tile_netlist):
        raise CheckError(f"{tile_netlist} has no module srf_tile")
    names = [inst.name for inst in modules["srf_top"].instances if inst.master == "srf_tile"]
    if not names:
        raise CheckError(f"{top_netlist} holds no instance of srf_tile")
    return names


def configured_macros(paths):
    """Power of each macro as the sign-off configuration adds it, in mW."""
    figures = {}
    for path in paths:
        with open(path, "rb") as stream:
            power = tomllib.load(stream).get("power", {})
        figures.update(power.get("macro_mw", {}))
    return figures


# ----------------------------------------------------------------------------
# Processes
# ----------------------------------------------------------------------------

def run(command, log, cwd=None, env=None):
    """Exit code, seconds and peak memory in GB of one command."""
    start = time.time()
    with open(log, "w") as stream:
        stream.write(f"# {shlex.join(command)}\n")
        stream.flush()
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, env=env)
        _, status, usage = os.wait4(process.pid, 0)
    return os.waitstatus_to_exitcode(status), time.time() - start, usage.ru_maxrss / 1e6


def read_log(path):
    with open(path, errors="replace") as stream:
        return stream.read()


def build_bench(args, top, sources, work):
    """Bench with the harness, built through the simulator's Verilator interface."""
    os.makedirs(work, exist_ok=True)
    harness = os.path.join(work, "harness.cpp")
    with open(harness, "w") as stream:
        stream.write(HARNESS)
    command = shlex.split(args.simulator) + [
        "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
        "--threads", "1", "--build-jobs", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-initial", "unique", "--x-assign", "unique", "--timescale", "1ns/1ps",
        "--top-module", top, "--prefix", "Vbench", "-o", "bench", "-Mdir", os.path.join(work, "obj"),
    ] + sources + [harness]
    env = dict(os.environ)
    env.pop("MAKEFLAGS", None)
    env.pop("MFLAGS", None)
    log = os.path.join(work, "build.log")
    status, seconds, memory = run(command, log, env=env)
    binary = os.path.join(work, "obj", "bench")
    if status != 0 or not os.access(binary, os.X_OK):
        raise CheckError(f"the bench build exited {status}; see {log}")
    print(f"build {top}: {seconds:.0f} s, peak {memory:.1f} GB")
    return binary, seconds, memory


def run_bench(binary, plusargs, root, log, label):
    status, seconds, memory = run([binary] + plusargs, log, cwd=root)
    text = read_log(log)
    if status != 0 or "BENCH FAIL" in text or "BENCH PASS" not in text or "HARNESS finished" not in text:
        raise CheckError(f"{label}: the bench exited {status} without BENCH PASS; see {log}")
    print(f"run {label}: {seconds:.0f} s, peak {memory:.1f} GB")
    return text, seconds, memory


def figure(text, name, log):
    found = re.findall(rf"^FIGURE {name} (\S+)$", text, re.M)
    if len(found) != 1:
        raise CheckError(f"{len(found)} lines FIGURE {name} in {log}")
    return float(found[0])


def harness_times(text, log):
    found = {}
    for key in ("precision", "opened", "closed", "finished"):
        values = re.findall(rf"^HARNESS {key} (-?\d+)$", text, re.M)
        if len(values) != 1:
            raise CheckError(f"{len(values)} lines HARNESS {key} in {log}")
        found[key] = int(values[0])
    return found


# ----------------------------------------------------------------------------
# Activity of each scope over the window
# ----------------------------------------------------------------------------

def split_activity(start_path, end_path, scopes, duration, outputs):
    """Counts of the window, from the two files, one file per scope.

    scopes maps a name to its path of instances, outputs a name to its file.
    Returns the number of nets written for each scope.
    """
    header = []
    opening = True
    stack = []
    active = {}
    nets = {}
    streams = {name: open(path, "w") for name, path in outputs.items()}
    try:
        with open(start_path) as start, open(end_path) as end:
            for number, (first, line) in enumerate(itertools.zip_longest(start, end), 1):
                if first is None or line is None:
                    raise CheckError(f"{start_path} and {end_path} are of different lengths")
                text = line.strip()
                if "\\(" in text or "\\)" in text:
                    raise CheckError(f"{end_path}:{number}: a name holds a parenthesis")

                # Counts of one net
                if "(T0 " in text:
                    before = dict(SAIF_VALUES.findall(first))
                    after = dict(SAIF_VALUES.findall(line))
                    name = line.split("(T0 ")[0]
                    if first.split("(T0 ")[0] != name or len(before) != 6 or len(after) != 6:
                        raise CheckError(f"{start_path} and {end_path} differ at line {number}")
                    high = int(after["T1"])
                    floating = int(after["TZ"])
                    unknown = int(after["TX"])
                    toggles = int(after["TC"]) - int(before["TC"])
                    if high + floating + unknown > duration or toggles < 0:
                        raise CheckError(f"{end_path}:{number}: counts outside the window: {text}")
                    line = (f"{name}(T0 {duration - high - floating - unknown}) (T1 {high}) "
                            f"(TZ {floating}) (TX {unknown}) (TB {after['TB']}) (TC {toggles}))\n")
                    for scope in active:
                        nets[scope] += 1
                elif text.startswith("(DURATION"):
                    line = f"(DURATION {duration})\n"
                elif first.strip() != text:
                    raise CheckError(f"{start_path} and {end_path} differ at line {number}")

                # Scopes
                if text.startswith("(INSTANCE"):
                    opening = False
                if opening:
                    header.append(line)
                if text.count("(") - text.count(")") == 1:
                    kind = text[1:].split()[0]
                    stack.append((kind, text.split()[1] if kind == "INSTANCE" else None))
                    path = [item[1] for item in stack if item[0] == "INSTANCE"]
                    for scope, wanted in scopes.items():
                        if kind == "INSTANCE" and path == wanted:
                            if scope in nets:
                                raise CheckError(f"scope {'/'.join(wanted)} twice in {end_path}")
                            stream = streams[scope]
                            stream.write("".join(header))
                            for ancestor in wanted[:-1]:
                                stream.write(f"(INSTANCE {ancestor}\n")
                            active[scope] = len(stack)
                            nets[scope] = 0
                for scope in active:
                    streams[scope].write(line)
                if text == ")":
                    for scope, depth in list(active.items()):
                        if depth == len(stack):
                            streams[scope].write(")\n" * len(scopes[scope]))
                            del active[scope]
                    if stack:
                        stack.pop()
    finally:
        for stream in streams.values():
            stream.close()
    for scope, wanted in scopes.items():
        if not nets.get(scope):
            raise CheckError(f"no activity of scope {'/'.join(wanted)} in {end_path}")
    return nets


def window_activity(text, log, saif, scopes, outputs):
    """Per-scope files of one run, and the window in ns."""
    times = harness_times(text, log)
    if not os.path.isfile(saif) or not os.path.isfile(saif + ".start"):
        raise CheckError(f"the run wrote no activity to {saif}; see {log}")
    with open(saif) as stream:
        head = stream.read(4096)
    match = re.search(r"\(TIMESCALE\s+1\s*ps\)", head)
    if not match or times["precision"] != -12:
        raise CheckError(f"{saif}: a time scale other than 1 ps, or a precision other than 1 ps in {log}")
    duration = times["closed"] - times["opened"]
    if duration <= 0:
        raise CheckError(f"an empty window in {log}")
    counts = split_activity(saif + ".start", saif, scopes, duration, outputs)
    return times["opened"] / 1000.0, times["closed"] / 1000.0, counts


# ----------------------------------------------------------------------------
# Timer sessions
# ----------------------------------------------------------------------------

def timer_session(args, name, saif, scope, work):
    """Power of the tile netlist with one scope's activity."""
    os.makedirs(work, exist_ok=True)
    env = dict(os.environ)
    env.update({
        "POWER_LABEL": name, "POWER_TOP": "srf_tile", "POWER_NETLIST": os.path.abspath(args.tile_netlist),
        "POWER_SPEF": os.path.abspath(args.tile_spef), "POWER_SDC": os.path.abspath(args.tile_sdc),
        "POWER_LIBS": " ".join(args.libs), "POWER_SAIF": saif, "POWER_SCOPE": scope,
        "POWER_CLOCK": "clk", "POWER_PERIOD": str(args.period_ps), "POWER_REPORTS": work, "POWER_THREADS": "1",
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "engine_power.tcl")
    log = os.path.join(work, "timer.log")
    status, seconds, memory = run(shlex.split(args.timer) + [script], log, env=env)
    text = read_log(log)
    failed = re.findall(r"^FAIL .*$", text, re.M)
    if status != 0 or failed or "ENGINE POWER DONE" not in text:
        raise CheckError(failed[0][5:] if failed else f"timer session {name} exited {status}; see {log}")

    # Pins by the source of their activity
    sources = {}
    with open(os.path.join(work, "annotation.rpt")) as stream:
        for line in stream:
            if line.strip():
                match = re.fullmatch(r"\s*(\S+)\s+(\d+)\s*", line)
                if not match:
                    raise CheckError(f"{work}/annotation.rpt: cannot read '{line.strip()}'")
                sources[match.group(1)] = int(match.group(2))
    pins = sum(sources.values())
    annotated = sources.get("saif", 0)
    if pins == 0:
        raise CheckError(f"{work}/annotation.rpt counts no pin")

    with open(os.path.join(work, "total.json")) as stream:
        total = json.load(stream)["Total"]
    with open(os.path.join(work, "instances.json")) as stream:
        instances = json.load(stream)
    with open(os.path.join(work, "instances.tsv"), "w") as stream:
        stream.write("instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for row in instances:
            instance = re.sub(r"\\(.)", r"\1", row["name"])
            stream.write(f"{instance}\t{row['internal']}\t{row['switching']}\t{row['leakage']}\t{row['total']}\n")
    by_instance = sum(row["total"] for row in instances)
    if abs(by_instance - total["total"]) > 1e-4 * max(total["total"], 1e-9):
        raise CheckError(f"{name}: instances add up to {by_instance * 1e3:.4f} mW against {total['total'] * 1e3:.4f}")
    return {
        "name": name, "seconds": seconds, "memory": memory, "pins": pins, "annotated": annotated,
        "percent": 100.0 * annotated / pins, "sources": sources,
        "internal": total["internal"] * 1e3, "switching": total["switching"] * 1e3,
        "leakage": total["leakage"] * 1e3, "total": total["total"] * 1e3,
    }


def timer_sessions(args, jobs):
    """Sessions of one thread each, args.threads at a time."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {pool.submit(timer_session, args, *job): job[0] for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            results[result["name"]] = result
    problems = []
    for name, result in sorted(results.items()):
        print(f"timer {name}: {result['total']:.3f} mW (internal {result['internal']:.3f}, switching "
              f"{result['switching']:.3f}, leakage {result['leakage']:.4f}), {result['annotated']} of "
              f"{result['pins']} pins annotated ({result['percent']:.2f} %), {result['seconds']:.0f} s, "
              f"peak {result['memory']:.1f} GB")
        if result["percent"] < ANNOTATED_MIN:
            problems.append(f"{name}: {result['percent']:.2f} % of pins annotated, under {ANNOTATED_MIN:.0f}")
        if result["total"] <= 0.0:
            problems.append(f"{name}: no power")
    if problems:
        raise CheckError("; ".join(problems))
    return results


# ----------------------------------------------------------------------------
# The top's own power from its sign-off run
# ----------------------------------------------------------------------------

def top_own(args, tiles):
    with open(args.top_report) as stream:
        report = json.load(stream)
    reported = report["figures"]["power_mw"]
    macros = configured_macros(args.config)
    if "srf_tile" not in macros:
        raise CheckError(f"no macro_mw.srf_tile in {' '.join(args.config)}")

    logic = 0.0
    sram = 0.0
    counts = {}
    with open(args.top_instances) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            cell = row["cell"]
            counts[cell] = counts.get(cell, 0) + 1
            if cell == "srf_tile":
                continue
            if cell in macros:
                sram += float(row["total_w"]) * 1e3
            else:
                logic += float(row["total_w"]) * 1e3
    if counts.get("srf_tile", 0) != len(tiles):
        raise CheckError(f"{args.top_instances} lists {counts.get('srf_tile', 0)} tiles, the netlist {len(tiles)}")

    # Each macro instance also carries the configuration's figure.
    added = sum(counts.get(cell, 0) * value for cell, value in macros.items() if cell != "srf_tile")
    tile_figure = counts["srf_tile"] * macros["srf_tile"]
    expected = reported - tile_figure
    if abs(logic + sram + added - expected) > 0.01:
        raise CheckError(f"the top's instances and configured macros give {logic + sram + added:.3f} mW, "
                         f"its report {reported:.3f} less {tile_figure:.2f} for the tiles, {expected:.3f}")
    return {"report": reported, "logic": logic, "sram": sram, "sram_added": added,
            "tile_macro": macros["srf_tile"], "srams": sum(counts.get(cell, 0) for cell in macros if cell != "srf_tile")}


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--tile-design", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--tile-sdc", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--period-ps", type=float, default=943.0)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--top-instances", required=True)
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--workload", default="workload")
    parser.add_argument("--tile-workload", default="random")
    parser.add_argument("--dut", default="dut")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--max-mw", type=float)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if not 1 <= args.threads <= 4:
        raise CheckError("--threads takes 1 to 4")

    for path in [args.top_netlist, args.tile_netlist, args.tile_spef, args.tile_sdc, args.top_report,
                 args.top_instances, args.tile_report, args.sram_model] + args.libs + args.config:
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Netlists for simulation
    tiles = tile_instances(args.top_netlist, args.tile_netlist)
    root, bench_top, bench_files = design_description(args.design)
    tile_root, tile_bench_top, tile_bench_files = design_description(args.tile_design)
    top_sim = os.path.join(work, "netlists", "srf_top.v")
    tile_sim = os.path.join(work, "netlists", "srf_tile.v")
    os.makedirs(os.path.dirname(top_sim), exist_ok=True)
    simulation_netlist(args.top_netlist, top_sim)
    simulation_netlist(args.tile_netlist, tile_sim)
    models = netlist.cell_models(args.cells)
    print(f"{len(tiles)} tiles ({' '.join(tiles)}) of {args.tile_netlist} in {args.top_netlist}")

    # Top's workload: a run for the window, then a run that records it
    top_work = os.path.join(work, "top")
    sources = bench_files + [os.path.abspath(args.sram_model), top_sim, tile_sim] + models
    binary, build_seconds, build_memory = build_bench(args, bench_top, sources, top_work)
    plusargs = ["+verilator+seed+1", f"+test={args.workload}", f"+period_ns={args.period_ps / 1000.0:g}"]
    first_log = os.path.join(top_work, "window.log")
    first, first_seconds, first_memory = run_bench(binary, plusargs, root, first_log, f"test={args.workload}")
    steady_from = figure(first, "steady_from_ns", first_log)
    steady_to = figure(first, "steady_to_ns", first_log)
    print(f"window {steady_from} to {steady_to} ns, from the bench's FIGURE lines")

    saif = os.path.join(top_work, "activity.saif")
    second_log = os.path.join(top_work, "activity.log")
    second, second_seconds, second_memory = run_bench(
        binary, plusargs + [f"+saif_file={saif}", f"+saif_from_ns={steady_from}", f"+saif_to_ns={steady_to}"],
        root, second_log, f"test={args.workload} with activity")
    for name, value in (("steady_from_ns", steady_from), ("steady_to_ns", steady_to)):
        if figure(second, name, second_log) != value:
            raise CheckError(f"the second run gives another {name}; see {second_log}")
    scopes = {tile: [bench_top, args.dut, tile] for tile in tiles}
    outputs = {tile: os.path.join(top_work, f"{tile}.saif") for tile in tiles}
    opened, closed, nets = window_activity(second, second_log, saif, scopes, outputs)
    if abs(opened - steady_from) > 1.0 or abs(closed - steady_to) > 1.0:
        raise CheckError(f"activity recorded from {opened} to {closed} ns, not over the window")
    print(f"activity from {opened:.3f} to {closed:.3f} ns, "
          + ", ".join(f"{tile} {count} nets" for tile, count in nets.items()))
    for path in (saif, saif + ".start"):
        os.remove(path)

    # Tile's own bench, whole run, as the tile's sign-off counts it
    tile_work = os.path.join(work, "tile_bench")
    tile_binary, _, _ = build_bench(
        args, tile_bench_top, tile_bench_files + [tile_sim] + models, tile_work)
    tile_saif = os.path.join(tile_work, "activity.saif")
    tile_log = os.path.join(tile_work, "activity.log")
    tile_text, _, _ = run_bench(
        tile_binary, ["+verilator+seed+1", f"+test={args.tile_workload}", f"+period_ns={args.period_ps / 1000.0:g}",
                      f"+saif_file={tile_saif}", "+saif_from_ns=0"],
        tile_root, tile_log, f"tile test={args.tile_workload}")
    tile_scope = {"bench": [tile_bench_top, args.dut]}
    bench_saif = os.path.join(tile_work, "bench.saif")
    bench_from, bench_to, _ = window_activity(tile_text, tile_log, tile_saif, tile_scope, {"bench": bench_saif})
    for path in (tile_saif, tile_saif + ".start"):
        os.remove(path)

    # Timer sessions
    jobs = [(tile, outputs[tile], "/".join(scopes[tile]), os.path.join(work, "timer", tile)) for tile in tiles]
    jobs.append(("tile_bench", bench_saif, "/".join(tile_scope["bench"]), os.path.join(work, "timer", "tile_bench")))
    results = timer_sessions(args, jobs)

    # Validation against the tile's sign-off
    with open(args.tile_report) as stream:
        tile_report = json.load(stream)["figures"]
    bench = results["tile_bench"]
    difference = bench["total"] - tile_report["power_mw"]
    print(f"tile bench: {bench['total']:.3f} mW from {bench_from:.3f} to {bench_to:.3f} ns, sign-off "
          f"{tile_report['power_mw']:.3f} mW over {tile_report['workload_ns']} ns: "
          f"{difference:+.3f} mW ({100.0 * difference / tile_report['power_mw']:+.2f} %)")

    # Engine
    own = top_own(args, tiles)
    tile_total = sum(results[tile]["total"] for tile in tiles)
    engine = own["logic"] + own["sram"] + own["sram_added"] + tile_total
    figures = [
        ("engine_window_from_ns", opened), ("engine_window_to_ns", closed),
        ("engine_top_logic_mw", own["logic"]), ("engine_sram_liberty_mw", own["sram"]),
        ("engine_sram_configured_mw", own["sram_added"]), ("engine_sram_mw", own["sram"] + own["sram_added"]),
    ]
    figures += [(f"engine_{tile}_mw", results[tile]["total"]) for tile in tiles]
    figures += [
        ("engine_tiles_mw", tile_total),
        ("engine_tiles_internal_mw", sum(results[tile]["internal"] for tile in tiles)),
        ("engine_tiles_switching_mw", sum(results[tile]["switching"] for tile in tiles)),
        ("engine_tiles_leakage_mw", sum(results[tile]["leakage"] for tile in tiles)),
        ("engine_tiles_macro_figure_mw", len(tiles) * own["tile_macro"]),
        ("engine_top_signoff_mw", own["report"]),
        ("engine_mw", engine),
        ("tile_bench_mw", bench["total"]), ("tile_bench_signoff_mw", tile_report["power_mw"]),
        ("tile_bench_difference_pct", 100.0 * difference / tile_report["power_mw"]),
        ("engine_simulation_build_s", build_seconds), ("engine_simulation_build_gb", build_memory),
        ("engine_simulation_run_s", first_seconds + second_seconds),
        ("engine_simulation_run_gb", max(first_memory, second_memory)),
        ("engine_timer_s", sum(result["seconds"] for result in results.values())),
        ("engine_timer_gb", max(result["memory"] for result in results.values())),
    ]
    for name, value in figures:
        print(f"FIGURE {name} {value:.4f}")

    # Table
    with open(os.path.join(work, "engine_power.tsv"), "w") as stream:
        stream.write("part\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tannotated_pct\n")
        stream.write(f"top logic (sign-off)\t\t\t\t{own['logic']:.4f}\t\n")
        stream.write(f"SRAMs, Liberty (sign-off)\t\t\t\t{own['sram']:.4f}\t\n")
        stream.write(f"SRAMs, configured figure\t\t\t\t{own['sram_added']:.4f}\t\n")
        for tile in tiles:
            result = results[tile]
            stream.write(f"{tile}\t{result['internal']:.4f}\t{result['switching']:.4f}\t{result['leakage']:.5f}\t"
                         f"{result['total']:.4f}\t{result['percent']:.2f}\n")
        stream.write(f"engine\t\t\t\t{engine:.4f}\t\n")
        stream.write(f"tile bench ({args.tile_workload})\t{bench['internal']:.4f}\t{bench['switching']:.4f}\t"
                     f"{bench['leakage']:.5f}\t{bench['total']:.4f}\t{bench['percent']:.2f}\n")
    print(f"table: {os.path.join(work, 'engine_power.tsv')}")

    if args.max_mw is not None and engine > args.max_mw:
        print(f"FAIL {LABEL}: {engine:.2f} mW from {opened:.1f} to {closed:.1f} ns, over the bound of {args.max_mw:.2f}")
        return 1
    bound = f", within {args.max_mw:.2f}" if args.max_mw is not None else ""
    print(f"PASS {LABEL}: {engine:.2f} mW from {opened:.1f} to {closed:.1f} ns (top {own['logic']:.2f}, SRAMs "
          f"{own['sram'] + own['sram_added']:.2f}, tiles {tile_total:.2f}){bound}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, netlist.NetlistError, OSError, KeyError, ValueError, json.JSONDecodeError,
            tomllib.TOMLDecodeError) as error:
        print(f"FAIL {LABEL}: {error}")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {LABEL}: {type(error).__name__}: {error}")
        sys.exit(1)
