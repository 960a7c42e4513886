#!/usr/bin/env python3
# ============================================================================
# liberty_vs_timing.py    Timing view against full timing by interface
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Interfaces of each level
# ----------------------------------------------------------------------------

# Interface specification, section 2: port groups by edge
INTERFACES = {
    "srf_top": [
        ("Particle memory, west", "input", r"creq_ready|part_valid|part_data\[\d+\]|part_last"),
        ("Particle memory, west", "output", r"creq_valid|creq_data\[\d+\]|part_ready"),
        ("Integrator, east", "input", r"force_ready"),
        ("Integrator, east", "output", r"force_valid|force_data\[\d+\]|force_last"),
        ("Register interface, north", "input", r"s_axi_\w+(\[\d+\])?"),
        ("Register interface, north", "output", r"s_axi_\w+(\[\d+\])?|irq"),
        ("Resets", "input", r"rst_n|aresetn"),
        ("Scan, south", "input", r"scan_en|scan_in\[\d+\]"),
        ("Scan, south", "output", r"scan_out\[\d+\]"),
    ],
    "srf_tile": [
        ("Broadcast, from the trunk", "input", r"bc_\w+(\[\d+\])?"),
        ("Results, to the reduction", "output", r"res_\w+(\[\d+\])?"),
        ("Resets", "input", r"rst_n"),
        ("Scan", "input", r"scan_en|scan_in"),
        ("Scan", "output", r"scan_out"),
    ],
}


def fail(text):
    print(f"FAIL liberty against full timing: {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Wrapper netlist
# ----------------------------------------------------------------------------

def write_wrapper(netlist, top, output):
    """One instance of the level's timing view, with the level's ports."""
    try:
        text = Path(netlist).read_text()
    except OSError as error:
        fail(f"{netlist} cannot be read ({error.strerror})")
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        fail(f"{netlist} holds no module {top}")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;",
                                             header.group(2), re.M):
        ports.append((direction, width.strip(), name))
    if not ports:
        fail(f"module {top} in {netlist} declares no port")
    lines = [f"module {top}_view ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {top} view (\n    {connections});")
    lines.append("endmodule")
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"wrapper: {output}, {len(ports)} ports")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def read_slacks(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    if not lines or lines[0].split("\t") != ["port", "direction", "setup", "hold"]:
        fail(f"{path} has no header line")
    slacks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path}:{number} cannot be parsed: {line!r}")
        values = []
        for text in fields[2:]:
            try:
                values.append(None if text == "none" else float(text))
            except ValueError:
                fail(f"{path}:{number} cannot be parsed: {line!r}")
        slacks[fields[0]] = (fields[1], *values)
    if not slacks:
        fail(f"{path} lists no port")
    return slacks


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def cell(value):
    return "-" if value is None else f"{value:+.1f}"


def compare(full_path, view_path, level, corner, tolerance, output):
    full = read_slacks(full_path)
    view = read_slacks(view_path)
    if set(full) != set(view):
        only = sorted(set(full) ^ set(view))
        fail(f"{len(only)} ports are in one list only, such as {only[0]}")

    rows = []
    placed = set()
    misses = []
    for interface, direction, pattern in INTERFACES[level]:
        ports = [port for port in full if full[port][0] == direction and re.fullmatch(pattern, port)]
        if not ports:
            fail(f"no {direction} of {interface} among the ports")
        placed.update(ports)
        row = [interface, direction, str(len(ports))]
        for index, side in ((1, "setup"), (2, "hold")):
            full_worst = worst(full[port][index] for port in ports)
            view_worst = worst(view[port][index] for port in ports)
            gaps = [view[port][index] - full[port][index] for port in ports
                    if full[port][index] is not None and view[port][index] is not None]
            row += [cell(full_worst), cell(view_worst),
                    "-" if not gaps else f"{min(gaps):+.1f} to {max(gaps):+.1f}"]
            for port in ports:
                timed = (full[port][index] is not None, view[port][index] is not None)
                if timed[0] != timed[1]:
                    misses.append(f"{port} {side} is timed {'only in full' if timed[0] else 'only in the view'}")
                elif timed[0] and view[port][index] - full[port][index] > tolerance:
                    misses.append(f"{port} {side} {view[port][index]:+.1f} ps in the view against "
                                  f"{full[port][index]:+.1f} ps in full")
        rows.append(row)
    left = sorted(set(full) - placed)
    if left:
        fail(f"{len(left)} ports belong to no interface, such as {left[0]}")

    heads = ["Interface", "Ports", "Count",
             "Setup, full", "Setup, view", "Setup, view less full",
             "Hold, full", "Hold, view", "Hold, view less full"]
    widths = [max(len(str(item)) for item in column) for column in zip(heads, *rows)]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    for row in rows:
        table.append("  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip())
    table.append(rule)

    text = [
        f".. Generated by scripts/liberty_vs_timing.py from {Path(full_path).name} and {Path(view_path).name}.",
        "",
        f"The worst port slack of {level} at {corner} in functional mode, with the full layout and",
        "with the timing view in its place, is given in ps in the next table, with the range of",
        "the difference over the ports of each row.",
        "",
        *table,
        "",
    ]
    Path(output).write_text("\n".join(text))
    print("\n".join(table))
    print(f"table: {output}")

    label = f"liberty against full timing, {level} at {corner}"
    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        fail(f"{level} at {corner}: {len(misses)} port slacks read more than {tolerance} ps better "
             f"in the view than in full, or timed on one side only")
    print(f"PASS {label}: every port's setup and hold within {tolerance} ps of full timing or worse "
          f"in the view")


def main():
    parser = argparse.ArgumentParser(description="Compare a level's timing view with its full timing at the ports")
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper", help="netlist of one view instance")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--output", required=True)
    table = commands.add_parser("table", help="difference by interface")
    table.add_argument("--full", required=True, help="port slacks of the layout")
    table.add_argument("--view", required=True, help="port slacks of the view")
    table.add_argument("--level", required=True, choices=sorted(INTERFACES))
    table.add_argument("--corner", required=True)
    table.add_argument("--tolerance", type=float, required=True,
                       help="ps by which the view may read a port better than full timing")
    table.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments.netlist, arguments.top, arguments.output)
    else:
        compare(arguments.full, arguments.view, arguments.level, arguments.corner, arguments.tolerance,
                arguments.output)


if __name__ == "__main__":
    main()
