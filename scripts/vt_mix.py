#!/usr/bin/env python3
# ============================================================================
# vt_mix.py    Vt mix by cells and leakage of one level
# ============================================================================

import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
POWER_UNITS = {"W": 1e6, "mW": 1e3, "uW": 1.0, "nW": 1e-3, "pW": 1e-6, "fW": 1e-9}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def masters(path, top):
    """Master of every instance, from a netlist or a DEF."""
    if path.endswith(".def"):
        with open(path) as stream:
            text = stream.read()
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise CheckError(f"{path} has no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    modules = netlist.read(path)
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    return [inst.master for inst in modules[top].instances]


def liberty(paths):
    """Area and leakage in uW of every cell in the files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\d+(?:\.\d+)?)\s*(\w+)"?', text)
        if not unit or unit.group(2) not in POWER_UNITS:
            raise CheckError(f"{path} has no leakage_power_unit that can be read")
        scale = float(unit.group(1)) * POWER_UNITS[unit.group(2)]
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
            body = text[start:end]
            area = re.search(r"\barea\s*:\s*([-\d.eE+]+)", body)
            leakage = re.search(r"\bcell_leakage_power\s*:\s*([-\d.eE+]+)", body)
            if leakage:
                value = float(leakage.group(1))
            else:
                # Mean over the input states of the state-dependent values, both rails
                states = {}
                for group in re.findall(r"\bleakage_power\s*\(\s*\)\s*\{(.*?)\}", body, re.S):
                    number = re.search(r"\bvalue\s*:\s*([-\d.eE+]+)", group)
                    when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group)
                    if number:
                        key = when.group(1) if when else ""
                        states[key] = states.get(key, 0.0) + float(number.group(1))
                value = sum(states.values()) / len(states) if states else None
            if not area or value is None:
                raise CheckError(f"{path}: cell {name} lacks area or leakage")
            cells[name] = (float(area.group(1)), value * scale)
    return cells


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist (.v) or DEF")
    parser.add_argument("--top", required=True)
    parser.add_argument("--corner", nargs="+", action="append", required=True, help="NAME LIBERTY...")
    parser.add_argument("--slvt-max", type=float, default=25.0)
    parser.add_argument("--rvt-min", type=float, default=35.0)
    args = parser.parse_args()
    label = f"vt mix {args.top}"

    try:
        found = masters(args.layout, args.top)
        corners = [(entry[0], liberty(entry[1:])) for entry in args.corner]
    except (CheckError, netlist.NetlistError, OSError, EOFError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    counts = {name: 0 for name in FLAVOURS.values()}
    area = {name: 0.0 for name in FLAVOURS.values()}
    leakage = {(corner, name): 0.0 for corner, _ in corners for name in list(FLAVOURS.values()) + ["macros"]}
    physical = 0
    macros = {}
    missing = set()
    for master in found:
        match = KIT_CELL.match(master)
        if match and PHYSICAL.match(match.group(1)):
            physical += 1
            continue
        flavour = FLAVOURS[match.group(2)] if match else "macros"
        if match:
            counts[flavour] += 1
        else:
            macros[master] = macros.get(master, 0) + 1
        for corner, cells in corners:
            if master in cells:
                leakage[(corner, flavour)] += cells[master][1]
                if match and corner == corners[0][0]:
                    area[flavour] += cells[master][0]
            elif match:
                missing.add(f"{master} at {corner}")

    if missing:
        print(f"FAIL {label}: {len(missing)} cells have no Liberty, such as {sorted(missing)[0]}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL {label}: {args.layout} holds no kit logic cells")
        return 1

    # Table
    header = f"{'Vt':<8}{'cells':>9}{'share':>9}{'area um2':>12}"
    header += "".join(f"{'leakage ' + corner + ' uW':>18}" for corner, _ in corners)
    print(f"Vt mix and leakage of {args.top} ({args.layout}, {physical} taps, fillers and decaps left out)")
    print(header)
    for name in FLAVOURS.values():
        row = f"{name:<8}{counts[name]:>9}{100 * counts[name] / total:>8.1f}%{area[name]:>12.1f}"
        print(row + "".join(f"{leakage[(corner, name)]:>18.2f}" for corner, _ in corners))
    row = f"{'total':<8}{total:>9}{100.0:>8.1f}%{sum(area.values()):>12.1f}"
    print(row + "".join(f"{sum(leakage[(corner, name)] for name in FLAVOURS.values()):>18.2f}" for corner, _ in corners))
    for master, count in sorted(macros.items()):
        known = [corner for corner, cells in corners if master in cells]
        values = [count * cells[master][1] for corner, cells in corners if master in cells]
        text = ", ".join(f"{corner} {value:.2f} uW" for corner, value in zip(known, values))
        if not known:
            text = "leakage at its own level"
        elif len(set(values)) == 1 and len(values) > 1:
            text += " (an estimate, from one view for every corner)"
        print(f"macro {master} x{count}: {text}")

    # Judgement
    slvt = 100 * counts["SLVT"] / total
    rvt = 100 * counts["RVT"] / total
    figures = (f"SLVT {slvt:.1f}% (at most {args.slvt_max:g}%), RVT {rvt:.1f}% (at least {args.rvt_min:g}%), "
               + ", ".join(f"leakage {corner} {sum(leakage[(corner, name)] for name in FLAVOURS.values()):.1f} uW"
                           for corner, _ in corners))
    if slvt > args.slvt_max or rvt < args.rvt_min:
        print(f"FAIL {label}: {figures}")
        return 1
    print(f"PASS {label}: {figures}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL vt mix: {type(error).__name__}: {error}")
        sys.exit(1)
