#!/usr/bin/env python3
# ============================================================================
# vt_mix.py    Vt mix by cells and leakage of one level
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIMER_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "leakage.tcl")
NUMBER = r"([-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
CELL_ROW = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s*$")
TOTAL_ROW = re.compile(rf"^Total\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", re.M)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def plain(name):
    """Instance name without escapes, which netlist and report spell apart."""
    return name.replace("\\", "")


def masters(path, top):
    """Master of every instance of the top module, by plain name."""
    modules = netlist.read(path)
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    found = {}
    for inst in modules[top].instances:
        name = plain(inst.name)
        if name in found:
            raise CheckError(f"{path}: two instances read as {name}")
        found[name] = inst.master
    return found


# ----------------------------------------------------------------------------
# Timer
# ----------------------------------------------------------------------------

def read_cells(path):
    """Leakage in uW of each instance in a report of the power of cells."""
    if not os.path.exists(path):
        raise CheckError(f"the timer wrote no {path}")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if len(lines) < 3 or lines[0].split()[:4] != ["Internal", "Switching", "Leakage", "Total"] \
            or "(Watts)" not in lines[1]:
        raise CheckError(f"{path} has no power table in watts")
    cells = {}
    for line in lines[2:]:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        row = CELL_ROW.match(line)
        if not row:
            raise CheckError(f"unread line of {path}: {line.strip()}")
        cells[plain(row.group(5))] = float(row.group(3)) * 1e6
    return cells


def read_total(path):
    """Leakage in uW of the whole design in a power report."""
    if not os.path.exists(path):
        raise CheckError(f"the timer wrote no {path}")
    with open(path) as stream:
        text = stream.read()
    row = TOTAL_ROW.search(text)
    if not row or "(Watts)" not in text:
        raise CheckError(f"{path} has no total in watts")
    return float(row.group(3)) * 1e6


def timed_leakage(args, path, work):
    """Leakage in uW of every cell with a Liberty view, by corner."""
    names = [entry[0] for entry in args.corner]
    env = dict(os.environ, LEAKAGE_TOP=args.top, LEAKAGE_NETLIST=path, LEAKAGE_SDC=args.sdc or "",
               LEAKAGE_CORNERS=" ".join(names), LEAKAGE_REPORTS=work, LEAKAGE_THREADS=str(args.threads))
    for entry in args.corner:
        env[f"LEAKAGE_LIBS_{entry[0]}"] = " ".join(entry[1:])
    command = shlex.split(args.timer) + [TIMER_SCRIPT]
    os.makedirs(work, exist_ok=True)
    log = os.path.join(work, "timer.log")
    try:
        result = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the timer ran past {args.timeout} s on {path}")
    with open(log, "w") as stream:
        stream.write(shlex.join(command) + "\n" + result.stdout + result.stderr)
    failed = re.search(r"^FAIL (.*)$", result.stdout, re.M)
    if failed:
        raise CheckError(failed.group(1))
    if result.returncode != 0 or not re.search(r"^LEAKAGE DONE \d+ cells$", result.stdout, re.M):
        raise CheckError(f"the timer stopped (exit {result.returncode}) on {path}, see {log}")

    figures = {}
    for name in names:
        cells = read_cells(os.path.join(work, f"{name}.cells.rpt"))
        total = read_total(os.path.join(work, f"{name}.total.rpt"))
        listed = sum(cells.values())
        if abs(listed - total) > max(1e-3, 1e-4 * total):
            raise CheckError(f"{path} at {name}: the cells add to {listed:.4f} uW, the design to {total:.4f} uW")
        figures[name] = cells
    return figures


# ----------------------------------------------------------------------------
# Figures of one netlist
# ----------------------------------------------------------------------------

def figures(args, path, work):
    """Cells by flavour, leakage by flavour and corner, macros and physical cells."""
    found = masters(path, args.top)
    timed = timed_leakage(args, path, work)
    corners = [entry[0] for entry in args.corner]
    for corner in corners:
        unknown = sorted(set(timed[corner]) - set(found))
        if unknown:
            raise CheckError(f"the timer reports {len(unknown)} instances that {path} lacks, such as {unknown[0]}")

    counts = {name: 0 for name in FLAVOURS.values()}
    leakage = {(corner, name): 0.0 for corner in corners for name in FLAVOURS.values()}
    physical = {"count": 0, "viewed": 0}
    physical.update({corner: 0.0 for corner in corners})
    macros = {}
    missing = []
    for name, master in found.items():
        match = KIT_CELL.match(master)
        if match and PHYSICAL.match(match.group(1)):
            physical["count"] += 1
            if name in timed[corners[0]]:
                physical["viewed"] += 1
                for corner in corners:
                    physical[corner] += timed[corner].get(name, 0.0)
            continue
        if match:
            flavour = FLAVOURS[match.group(2)]
            counts[flavour] += 1
        else:
            entry = macros.setdefault(master, {"count": 0})
            entry["count"] += 1
        for corner in corners:
            if name not in timed[corner]:
                missing.append(f"{master} at {corner}")
            elif match:
                leakage[(corner, flavour)] += timed[corner][name]
            else:
                entry[corner] = entry.get(corner, 0.0) + timed[corner][name]

    if missing:
        raise CheckError(f"{path}: {len(missing)} cells have no Liberty view, such as {sorted(missing)[0]}")
    if sum(counts.values()) == 0:
        raise CheckError(f"{path} holds no kit logic cells")
    own = {corner: sum(leakage[(corner, name)] for name in FLAVOURS.values()) + physical[corner]
           for corner in corners}
    return {"path": path, "counts": counts, "leakage": leakage, "own": own, "physical": physical,
            "macros": macros}


def report(args, result):
    """Table of one netlist."""
    corners = [entry[0] for entry in args.corner]
    counts = result["counts"]
    total = sum(counts.values())
    physical = result["physical"]
    print(f"Vt mix and leakage of {args.top} ({result['path']}, {total} logic cells)")
    header = f"{'Vt':<8}{'cells':>9}{'share':>9}"
    print(header + "".join(f"{'leakage ' + corner + ' uW':>18}" for corner in corners))
    for name in FLAVOURS.values():
        row = f"{name:<8}{counts[name]:>9}{100 * counts[name] / total:>8.1f}%"
        print(row + "".join(f"{result['leakage'][(corner, name)]:>18.2f}" for corner in corners))
    row = f"{'own':<8}{total:>9}{100.0:>8.1f}%"
    print(row + "".join(f"{result['own'][corner]:>18.2f}" for corner in corners))
    text = f"{physical['count']} physical cells (taps, fillers, decaps) out of the mix"
    if physical["viewed"]:
        values = ", ".join(f"{corner} {physical[corner]:.2f} uW" for corner in corners)
        print(f"{text}, {physical['viewed']} with a Liberty view, counted with the own cells: {values}")
    else:
        print(f"{text}, with no Liberty view and no leakage")
    for master, entry in sorted(result["macros"].items()):
        values = [entry[corner] for corner in corners]
        text = ", ".join(f"{corner} {value:.2f} uW" for corner, value in zip(corners, values))
        if master in args.blocks:
            print(f"block {master} x{entry['count']}: {text} in its view, its cells counted at its own level")
        elif len(set(values)) == 1 and len(values) > 1:
            print(f"macro {master} x{entry['count']}: {text}, an estimate from one view for every corner")
        else:
            print(f"macro {master} x{entry['count']}: {text}")


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist judged")
    parser.add_argument("--before", help="netlist before the Vt stage, recorded beside it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", help="the level's constraints, for the duty of clocks and constants")
    parser.add_argument("--corner", nargs="+", action="append", required=True, help="NAME LIBERTY...")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, whose leakage is their own")
    parser.add_argument("--timer", required=True, help="command of the timing session")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--slvt-max", type=float, default=25.0)
    parser.add_argument("--rvt-min", type=float, default=35.0)
    args = parser.parse_args()
    label = f"vt mix {args.top}"
    corners = [entry[0] for entry in args.corner]

    try:
        before = figures(args, args.before, os.path.join(args.work, "before")) if args.before else None
        after = figures(args, args.layout, os.path.join(args.work, "after"))
    except (CheckError, netlist.NetlistError, OSError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    # Own cells
    print("Leakage of the own cells (every cell with a Liberty view but the macros and blocks), by the timer")
    print("with every input at duty 0.5")
    if before:
        print("Before the Vt stage:")
        report(args, before)
        print("After the Vt stage:")
    report(args, after)

    # Judgement
    total = sum(after["counts"].values())
    slvt = 100 * after["counts"]["SLVT"] / total
    rvt = 100 * after["counts"]["RVT"] / total
    figures_text = (f"SLVT {slvt:.1f}% (at most {args.slvt_max:g}%), RVT {rvt:.1f}% (at least {args.rvt_min:g}%), "
                    + ", ".join(f"leakage {corner} {after['own'][corner]:.2f} uW" for corner in corners))
    if before:
        figures_text += " (before the Vt stage " + ", ".join(
            f"{corner} {before['own'][corner]:.2f} uW" for corner in corners) + ")"
    if slvt > args.slvt_max or rvt < args.rvt_min:
        print(f"FAIL {label}: {figures_text}")
        return 1
    print(f"PASS {label}: {figures_text}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL vt mix: {type(error).__name__}: {error}")
        sys.exit(1)
