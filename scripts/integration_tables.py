#!/usr/bin/env python3
# ============================================================================
# integration_tables.py    Figure tables of the integration notes
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import statistics
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist
import scan_shift

LEVELS = ["srf_top", "srf_tile"]

# Build folder, last layout stage and sign-off run of each level; the top's
# may be those of its functional ECO (--top-folder, --top-stage, --top-run)
FOLDER = {"srf_top": "srf_top", "srf_tile": "srf_tile"}
STAGE = {"srf_top": "7_vt", "srf_tile": "7_vt"}
RUN = {"srf_top": "srf_top", "srf_tile": "srf_tile"}
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
SHIFT_PERIOD_NS = 10.0

# ----------------------------------------------------------------------------
# Interfaces by port name
# ----------------------------------------------------------------------------

INTERFACES = {
    "srf_top": [
        ("Clocks", r"clk|aclk"),
        ("Resets", r"rst_n|aresetn"),
        ("Particle memory", r"creq_\w+|part_\w+"),
        ("Integrator", r"force_\w+"),
        ("Register interface", r"s_axi_\w+|irq"),
        ("Scan", r"scan_\w+"),
    ],
    "srf_tile": [
        ("Clock", r"clk"),
        ("Reset", r"rst_n"),
        ("Broadcast", r"bc_\w+"),
        ("Result", r"res_\w+"),
        ("Scan", r"scan_\w+"),
    ],
}

MODE_NAMES = {"func": "functional", "shift": "scan shift"}


class TableError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise TableError(f"{path} cannot be read ({error.strerror})")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def table(intro, heads, rows):
    """A simple reStructuredText table with its introducing sentence."""
    if not rows:
        raise TableError(f"no rows for the table '{intro}'")
    cells = [[str(item) for item in row] for row in rows]
    widths = [max(len(item) for item in column) for column in zip(heads, *cells)]
    rule = "  ".join("=" * width for width in widths)
    lines = [intro, "", rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip(), rule]
    for row in cells:
        lines.append("  ".join(item.ljust(width) for item, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def um(value):
    return f"{value:.3f}"


# ----------------------------------------------------------------------------
# Layout: DEF and LEF
# ----------------------------------------------------------------------------

def read_def(path):
    """Die and the placed blocks and macros of a DEF."""
    die = None
    units = None
    blocks = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(srf_tile|fakeram_256x128)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS") or line.startswith("NETS"):
                break
            else:
                found = placed.match(line)
                if found:
                    name, master, x, y, orientation = found.groups()
                    blocks.append((name.replace("\\", ""), master, int(x), int(y), orientation))
    if die is None or units is None or len(die) != 4:
        raise TableError(f"{path} has no UNITS or DIEAREA line")
    return {"width": (die[2] - die[0]) / units, "height": (die[3] - die[1]) / units,
            "origin": (die[0] / units, die[1] / units),
            "blocks": [(name, master, x / units, y / units, orientation) for name, master, x, y, orientation in blocks]}


def read_lef(path, macro):
    """Pins of a LEF macro: name to (direction, use, [(layer, x0, y0, x1, y1)])."""
    text = read_text(path)
    body = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise TableError(f"{path} holds no macro {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body.group(1), re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin)
        use = re.search(r"USE (\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, *[float(value) for value in words[1:5]]))
        if not shapes:
            raise TableError(f"{path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL", shapes)
    obstructed = sorted(set(re.findall(r"^\s*LAYER (M\d+)", body.group(1).split("OBS")[-1], re.M))) \
        if "\n  OBS" in body.group(1) else []
    if not size or not pins:
        raise TableError(f"{path}: macro {macro} has no SIZE or no pins")
    return float(size.group(1)), float(size.group(2)), pins, obstructed


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 <= 0.001:
        return "west", (y0 + y1) / 2
    if x1 >= width - 0.001:
        return "east", (y0 + y1) / 2
    if y0 <= 0.001:
        return "south", (x0 + x1) / 2
    if y1 >= height - 0.001:
        return "north", (x0 + x1) / 2
    raise TableError(f"a pin shape at ({x0}, {y0}) lies on no edge")


def bus_label(names):
    """Ports by their name's first word, such as creq_* (66)."""
    groups = {}
    for name in names:
        found = re.match(r"(s_axi_|[a-z]+_)", name)
        stem = f"{found.group(1)}*" if found else re.sub(r"\[\d+\]$", "", name)
        groups.setdefault(stem, []).append(name)
    labels = []
    for stem, members in sorted(groups.items()):
        labels.append(f"``{members[0]}``" if len(members) == 1 else f"``{stem}`` ({len(members)})")
    return ", ".join(sorted(labels))


def pin_rows(level, width, height, pins):
    rows = []
    placed = set()
    for interface, pattern in INTERFACES[level]:
        groups = {}
        for name, (direction, use, shapes) in pins.items():
            if use != "SIGNAL" or not re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name)):
                continue
            placed.add(name)
            edge, position = edge_of(shapes[0], width, height)
            groups.setdefault(edge, []).append((name, shapes[0][0], position))
        if not groups:
            raise TableError(f"{level}: no pin of {interface}")
        for edge, members in sorted(groups.items()):
            layers = ", ".join(sorted({layer for _, layer, _ in members}))
            low = min(position for _, _, position in members)
            high = max(position for _, _, position in members)
            axis = "y" if edge in ("west", "east") else "x"
            rows.append([interface, bus_label([name for name, _, _ in members]), str(len(members)), edge, layers,
                         f"{axis} = {low:.3f}" if high - low < 0.001 else f"{axis} = {low:.3f} to {high:.3f}"])
    left = [name for name, (_, use, _) in pins.items() if use == "SIGNAL" and name not in placed]
    if left:
        raise TableError(f"{level}: {len(left)} pins belong to no interface, such as {left[0]}")
    return rows


def supply_rows(level, pins):
    rows = []
    for name, (direction, use, shapes) in sorted(pins.items()):
        if use not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in shapes}):
            rects = [shape for shape in shapes if shape[0] == layer]
            vertical = [rect for rect in rects if (rect[4] - rect[2]) > (rect[3] - rect[1])]
            run = "north to south" if len(vertical) * 2 > len(rects) else "west to east"
            if run == "north to south":
                starts = sorted(rect[1] for rect in rects)
                widths = {round(rect[3] - rect[1], 3) for rect in rects}
            else:
                starts = sorted(rect[2] for rect in rects)
                widths = {round(rect[4] - rect[2], 3) for rect in rects}
            gaps = sorted({round(b - a, 3) for a, b in zip(starts, starts[1:])})
            pitch = "-" if not gaps else (f"{gaps[0]:.2f}" if len(gaps) == 1 else f"{gaps[0]:.2f} to {gaps[-1]:.2f}")
            rows.append([level, name, use.lower(), layer, str(len(rects)), run,
                         ", ".join(f"{value:.3f}" for value in sorted(widths)), pitch])
    if not rows:
        raise TableError(f"{level}: the LEF has no supply pin")
    return rows


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def budget_rows(level, mode, path):
    """Port budgets as the design constraints state them."""
    text = re.sub(r"\\\n\s*", " ", read_text(path))
    clocks = dict(re.findall(r"^\s*set\s+(\w+)\s+\[\s*at_mean_arrival\s+(\S+?)\s*\]", text, re.M))
    objects = {}
    label = ""
    budgets = {}
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("#") and not re.match(r"#\s*[-=]+$", stripped):
            label = re.split(r"[:,]", stripped.lstrip("# "))[0].rstrip(".")
            continue
        found = re.match(r"set\s+(\w+)\s+\[get_ports\s+(.*)\]$", stripped)
        if found:
            objects[found.group(1)] = found.group(2).strip("{}")
            continue
        found = re.match(r"set\s+(\w+)\s+\[all_(inputs|outputs)\]$", stripped)
        if found:
            objects[found.group(1)] = f"every {found.group(2)[:-1]}"
            continue
        found = re.match(r"(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$", stripped)
        if not found:
            continue
        command, variable, rest = found.groups()
        if variable not in clocks:
            raise TableError(f"{path}: {command} takes ${variable}, which is no clock arrival")
        side = re.search(r"-(max|min)\s+(\S+)", rest)
        if not side:
            raise TableError(f"{path}: {command} without -max or -min: {stripped}")
        target = re.sub(r"-(max|min)\s+\S+|-add_delay", "", rest).strip()
        if target.startswith("$"):
            target = objects.get(target[1:], target)
        else:
            target = re.sub(r"^\[get_ports\s+(.*)\]$", r"\1", target).strip("{}")
        direction = "in" if command == "set_input_delay" else "out"
        key = (label, direction, clocks[variable], target)
        budgets.setdefault(key, {})[side.group(1)] = side.group(2)
    if not budgets:
        raise TableError(f"{path}: no port budget")
    rows = []
    for (label, direction, clock, target), sides in budgets.items():
        ports = target if target.startswith("every ") else ", ".join(f"``{word}``" for word in target.split())
        rows.append([level, MODE_NAMES[mode], label, ports, direction, clock,
                     sides.get("max", "-"), sides.get("min", "-")])
    return rows


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def read_report(path):
    try:
        report = json.loads(read_text(path))
        checks = report["checks"]
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        raise TableError(f"{path} cannot be read as a sign-off report ({error})")
    return report, checks, figures


def item_text(checks, check, item, path):
    for entry in checks.get(check, {}).get("items", []):
        if entry.get("name") == item:
            return entry.get("text", "")
    raise TableError(f"{path}: no item {check}/{item}")


def read_vt(path):
    rows = {}
    for line in read_text(path).splitlines():
        found = re.match(r"^(SLVT|LVT|RVT) cells\s+(\d+)\s+([\d.]+)%\s+(\d+)\s+([\d.]+)%", line)
        if found:
            rows[found.group(1)] = found.groups()[1:]
            continue
        found = re.match(r"^leakage (TT|SS), (cells|macros) \(uW\)\s+([\d.]+)\s+([\d.]+)", line)
        if found:
            rows[f"leakage {found.group(1)} {found.group(2)}"] = (found.group(3), found.group(4))
    needed = ["SLVT", "LVT", "RVT", "leakage TT cells", "leakage SS cells"]
    missing = [name for name in needed if name not in rows]
    if missing:
        raise TableError(f"{path} lacks the lines {', '.join(missing)}")
    return rows


def read_clocks(path):
    lines = read_text(path).splitlines()
    if not lines:
        raise TableError(f"{path} is empty")
    heads = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(heads):
            raise TableError(f"{path}:{number} cannot be parsed")
        rows.append(dict(zip(heads, fields)))
    if not rows:
        raise TableError(f"{path} lists no clock")
    return rows


def pass_line(path):
    for line in read_text(path).splitlines():
        if line.startswith("PASS "):
            return line[5:]
    raise TableError(f"{path} has no PASS line")


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------

def outline_section(layouts):
    rows = []
    for level in LEVELS:
        layout = layouts[level]
        rows.append([level, f"{um(layout['width'])} x {um(layout['height'])}",
                     f"({layout['origin'][0]:.0f}, {layout['origin'][1]:.0f})", "-", "-"])
        for name, master, x, y, orientation in sorted(layout["blocks"]):
            rows.append([f"  {name}", master, "-", f"({x:.3f}, {y:.3f})", orientation])
    return table("The outline of each level and the place of each block and macro in the top are given in "
                 "the next table, in um from the die's lower left corner.",
                 ["Level or instance", "Size or master", "Origin", "Placed at", "Orientation"], rows)


def bump_section(config_path):
    try:
        config = tomllib.loads(read_text(config_path))
        sources = config["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise TableError(f"{config_path} has no [power] sources ({error})")
    rows = []
    for rail, points in sorted(sources.items()):
        layers = sorted({point[0] for point in points})
        xs = sorted({point[1] for point in points})
        ys = sorted({point[2] for point in points})
        x_gaps = sorted({round(b - a, 2) for a, b in zip(xs, xs[1:])})
        # Points closer than 10 um in y form one row.
        rows_y = [[ys[0]]]
        for y in ys[1:]:
            if y - rows_y[-1][-1] < 10:
                rows_y[-1].append(y)
            else:
                rows_y.append([y])
        row_gaps = sorted({round(b[0] - a[0], 2) for a, b in zip(rows_y, rows_y[1:])})
        rows.append([rail, ", ".join(layers), str(len(points)), str(len(xs)),
                     f"{x_gaps[0]:.1f} to {x_gaps[-1]:.1f}" if x_gaps else "-",
                     str(len(rows_y)), f"{row_gaps[0]:.1f} to {row_gaps[-1]:.1f}" if row_gaps else "-",
                     f"{ys[0]:.1f} to {ys[-1]:.1f}"])
    return table("The supply points of the top's IR analysis, which the chip's bumps or grid must feed, "
                 "are summarized in the next table (um). A row holds points a few um apart in y.",
                 ["Rail", "Layer", "Points", "Columns", "Column pitch", "Rows", "Row pitch", "Span in y"], rows)


def clock_section(handoff):
    rows = []
    for level in LEVELS:
        for row in read_clocks(Path(handoff) / level / f"{level}.clocks.tsv"):
            register_skew = float(row["register_max"]) - float(row["register_min"])
            port_skew = float(row["port_max"]) - float(row["port_min"])
            rows.append([level, row["mode"], row["corner"], row["clock"], row["register_mean"],
                         f"{row['register_min']} to {row['register_max']}", f"{register_skew:.2f}",
                         row["port_registers"], f"{row['port_min']} to {row['port_max']}", f"{port_skew:.2f}",
                         f"{row['early']} / {row['late']}"])
    return table("The clock insertion delay from each clock pin to the registers, measured by "
                 "flow/handoff_sdc.tcl on the final layouts, is given in the next table (ps). Each register "
                 "counts midway between its early and late arrival. Port registers are those that a data port "
                 "other than scan_en reaches or is reached from. The last column gives the early and late "
                 "arrival at the register nearest the mean, from which the port budgets count.",
                 ["Level", "Mode", "Corner", "Clock", "Mean", "Registers", "Skew", "Port registers",
                  "Port range", "Port skew", "Reference"], rows)


def budget_section(constraints):
    rows = []
    for level in LEVELS:
        for mode in MODES:
            rows += budget_rows(level, mode, Path(constraints) / f"{level}.{mode}.sdc")
    return table("The port budgets as the design's constraints state them are given in the next table (ps), "
                 "each counted from the mean clock arrival at the registers.",
                 ["Level", "Mode", "Group", "Ports", "Way", "Clock", "Max", "Min"], rows)


def sdc_check_section(build):
    rows = []
    for level in LEVELS:
        for mode in MODES:
            for corner, suffix in (("SS", ""), ("TT", "_tt"), ("FF", "_ff")):
                log = Path(build) / FOLDER[level] / "logs" / f"handoff_check_{mode}{suffix}.log"
                rows.append([level, MODE_NAMES[mode], corner, pass_line(log)])
    return table("The stand-alone constraints were checked against the design's at SS, TT and FF on the "
                 "final layouts, with the result in the next table.",
                 ["Level", "Mode", "Corner", "Worst port slack, design against stand-alone SDC"], rows)


def scan_section(handoff):
    tile = netlist.read(str(Path(handoff) / "srf_tile" / "srf_tile.v"))["srf_tile"]
    tile_chains = scan_shift.trace_chains(tile, {})
    if len(tile_chains) != 1:
        raise TableError(f"the tile has {len(tile_chains)} chains, not one")
    blocks = {"srf_tile": (tile_chains[0]["length"], tile_chains[0]["polarity"])}
    top = netlist.read(str(Path(handoff) / "srf_top" / "srf_top.v"))["srf_top"]
    rows = []
    for index, chain in enumerate(scan_shift.trace_chains(top, blocks)):
        load_us = chain["length"] * SHIFT_PERIOD_NS / 1000
        rows.append([f"srf_top {index}", f"{chain['length']:,}", f"{chain['members']:,}", f"{load_us:.1f}"])
    rows.append(["srf_tile 0", f"{tile_chains[0]['length']:,}", f"{tile_chains[0]['members']:,}",
                 f"{tile_chains[0]['length'] * SHIFT_PERIOD_NS / 1000:.1f}"])
    return table("The scan chains traced through the hand-off netlists are given in the next table. A tile "
                 "counts as one element of its chain at the top. The load time is at the 100 MHz shift clock.",
                 ["Chain", "Flip-flops", "Elements", "Load, us"], rows)


def power_section(signoff):
    power_rows = []
    drop_rows = []
    for level in LEVELS:
        path = Path(signoff) / RUN[level] / "report.json"
        report, checks, figures = read_report(path)
        total = item_text(checks, "power", "total", path)
        found = re.match(r"([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+)", total)
        if not found:
            raise TableError(f"{path}: power/total cannot be parsed: {total!r}")
        for name in ("leakage_power_mw", "macro_power_mw"):
            if not isinstance(figures.get(name), (int, float)):
                raise TableError(f"{path}: no figure {name}")
        power_rows.append([level, found.group(1), f"{figures['leakage_power_mw']:.2f}",
                           f"{figures['macro_power_mw']:.1f}", found.group(4), found.group(2),
                           report.get("verdict", "?")])
        for rail in ("VDD", "VSS"):
            text = item_text(checks, "ir", f"drop/{rail}", path)
            found = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", text)
            if not found:
                raise TableError(f"{path}: ir/drop/{rail} cannot be parsed: {text!r}")
            drop_rows.append([level, rail, f"{float(found.group(1)):.2f}", found.group(2), found.group(3),
                              found.group(4)])
    lines = table("The power of each level at its sign-off run's workload is given in the next table (mW). "
                  "The top's figure holds its eight tiles and its four SRAMs, each SRAM counted at 3 mW.",
                  ["Level", "Total", "Leakage", "Blocks and macros", "Corner", "Workload", "Sign-off verdict"],
                  power_rows)
    lines += table("The static IR drop of each rail and its share of the 3% budget are given in the next table.",
                   ["Level", "Rail", "Drop, %", "Share, %", "Drop, mV", "Worst at"], drop_rows)
    return lines


def vt_section(build):
    rows = []
    for level in LEVELS:
        vt = read_vt(Path(build) / level / "reports" / "vt" / "vt.rpt")
        for flavour in ("SLVT", "LVT", "RVT"):
            before, before_pct, after, after_pct = vt[flavour]
            rows.append([level, f"{flavour} cells", f"{int(before):,} ({before_pct}%)", f"{int(after):,} ({after_pct}%)"])
        for corner in ("TT", "SS"):
            before, after = vt[f"leakage {corner} cells"]
            rows.append([level, f"leakage {corner}, own cells, uW", before, after])
    return table("The Vt mix by cells and the leakage of each level's own cells before and after the Vt "
                 "recovery stage are given in the next table.",
                 ["Level", "Figure", "Before", "After"], rows)


FILE_KINDS = [
    (r"\.gds$", "layout", "-", "-"),
    (r"\.lef$", "abstract", "-", "-"),
    (r"_(SS|TT|FF)\.lib$", "timing view", "{0}", "functional"),
    (r"\.physical\.v$", "netlist with physical-only cells", "-", "-"),
    (r"\.v$", "netlist without physical-only cells", "-", "-"),
    (r"\.(SS|TT|FF)\.spef$", "parasitics, one extraction", "{0}", "-"),
    (r"\.(func|shift)\.(SS|TT|FF)\.sdc$", "stand-alone constraints", "{1}", "{0}"),
    (r"\.clocks\.tsv$", "clock arrival at the registers", "SS, TT, FF", "both"),
]


def files_section(handoff):
    rows = []
    for level in LEVELS:
        folder = Path(handoff) / level
        if not folder.is_dir():
            raise TableError(f"{folder} is missing")
        for path in sorted(folder.iterdir()):
            for pattern, kind, corner, mode in FILE_KINDS:
                found = re.search(pattern, path.name)
                if found:
                    groups = found.groups()
                    mode_text = mode.format(*groups)
                    rows.append([f"``{path.name}``", kind, corner.format(*groups),
                                 MODE_NAMES.get(mode_text, mode_text), f"{path.stat().st_size / 1e6:.1f}"])
                    break
            else:
                raise TableError(f"{path} is no hand-off file")
    return table("The hand-off files of both levels are listed in the next table, with the corner and mode "
                 "of each (MB).", ["File", "Content", "Corner", "Mode", "Size"], rows)


def sources_section(build, signoff):
    rows = []
    for level in LEVELS:
        report, _, _ = read_report(Path(signoff) / RUN[level] / "report.json")
        signed = report.get("inputs", {})
        for name in (f"{STAGE[level]}.def", f"{STAGE[level]}.gds"):
            path = Path(build) / FOLDER[level] / name
            if not path.is_file():
                raise TableError(f"{path} is missing")
            value = digest(path)
            key = f"build/{FOLDER[level]}/{name}"
            same = "yes" if signed.get(key) == value else "no"
            rows.append([f"``{key}``", value[:16], same])
    return table("The tables were written from the layouts in the next table. The last column tells whether "
                 "the sign-off report read the same file, since the power, IR and sign-off figures come from it.",
                 ["Layout", "SHA-256, first 16", "Signed off"], rows)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the figure tables of the integration notes")
    parser.add_argument("--build", default="build", help="folder of the levels' builds")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--handoff", default="build/handoff", help="folder of the hand-off files")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--config", default="signoff/srf_top.common.toml")
    parser.add_argument("--output", default="doc/integration_tables.rst")
    parser.add_argument("--top-folder", default="srf_top", help="build folder of the top")
    parser.add_argument("--top-stage", default="7_vt", help="last layout stage of the top")
    parser.add_argument("--top-run", default="srf_top", help="sign-off run of the top")
    args = parser.parse_args()
    FOLDER["srf_top"] = args.top_folder
    STAGE["srf_top"] = args.top_stage
    RUN["srf_top"] = args.top_run

    try:
        layouts = {level: read_def(Path(args.build) / FOLDER[level] / f"{STAGE[level]}.def") for level in LEVELS}
        pins = {}
        for level in LEVELS:
            width, height, lef_pins, obstructed = read_lef(Path(args.handoff) / level / f"{level}.lef", level)
            if abs(width - layouts[level]["width"]) > 0.001 or abs(height - layouts[level]["height"]) > 0.001:
                raise TableError(f"{level}: the LEF's size differs from the DEF's die")
            pins[level] = (width, height, lef_pins, obstructed)

        sections = {}
        sections["sources"] = sources_section(args.build, args.signoff)
        sections["outline"] = outline_section(layouts)
        pin_lines = []
        for level in LEVELS:
            width, height, lef_pins, obstructed = pins[level]
            pin_lines += table(f"The signal pins of {level} are placed as the next table gives, positions in um "
                               "along the edge from the die's lower left corner.",
                               ["Interface", "Ports", "Pins", "Edge", "Layer", "Position"],
                               pin_rows(level, width, height, lef_pins))
        sections["pins"] = pin_lines
        supply = []
        obstruction = []
        for level in LEVELS:
            width, height, lef_pins, obstructed = pins[level]
            supply += supply_rows(level, lef_pins)
            obstruction.append([level, ", ".join(obstructed) if obstructed else "none"])
        sections["supply"] = table("The supply pins of each level's abstract are given in the next table "
                                   "(widths and pitches in um).",
                                   ["Level", "Pin", "Use", "Layer", "Shapes", "Runs", "Width", "Pitch"], supply) + \
            table("Each abstract blocks the whole die on the layers of the next table.",
                  ["Level", "Obstructed layers"], obstruction)
        sections["bumps"] = bump_section(args.config)
        sections["clocks"] = clock_section(args.handoff)
        sections["budgets"] = budget_section(args.constraints)
        sections["sdc"] = sdc_check_section(args.build)
        views = []
        for level in LEVELS:
            for corner in ("SS", "TT", "FF"):
                view_table = Path(args.build) / FOLDER[level] / "handoff" / f"liberty_vs_timing.{corner}.rst"
                views += [line for line in read_text(view_table).splitlines() if not line.startswith("..")] + [""]
        sections["views"] = views
        sections["scan"] = scan_section(args.handoff)
        sections["power"] = power_section(args.signoff)
        sections["vt"] = vt_section(args.build)
        sections["files"] = files_section(args.handoff)
    except (TableError, netlist.NetlistError, scan_shift.ChainError) as error:
        print(f"FAIL integration tables: {error}")
        sys.exit(1)

    lines = [
        ".. Generated by scripts/integration_tables.py from the final build, its hand-off",
        "   files and the sign-off reports. Edit the script, not this file, and run it",
        "   again after the release run.",
        "",
    ]
    for name, body in sections.items():
        lines += [f".. begin {name}", "", *body, f".. end {name}", ""]
    Path(args.output).write_text("\n".join(lines))
    print(f"integration tables: {args.output}, {len(sections)} sections")


if __name__ == "__main__":
    main()
