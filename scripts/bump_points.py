#!/usr/bin/env python3
# ============================================================================
# bump_points.py    Top's IR-drop sources from bumps and mesh
# ============================================================================

import argparse
import math
import re
import sys
import tomllib

BEGIN_MARKER = "# Bump points begin"
END_MARKER   = "# Bump points end"
COMMAND      = "make bump-points"
POWER_NET    = "VDD"
GROUND_NET   = "VSS"


class BumpError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def strap_parameters(path, layer):
    """Width, spacing, pitch and offset of the core grid's straps on layer."""
    with open(path) as stream:
        text = stream.read()
    found = []
    for line in text.splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "add_pdn_stripe":
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if options.get("-layer") == layer and "-followpins" not in words:
            found.append((options.get("-grid"), options))
    if len(found) != 1:
        raise BumpError(f"{path}: {len(found)} straps on {layer}, expected one")
    grid, options = found[0]
    values = {}
    for name in ("width", "spacing", "pitch", "offset"):
        try:
            values[name] = float(options["-" + name])
        except (KeyError, ValueError):
            raise BumpError(f"{path}: {layer} straps of grid {grid} have no -{name} number")
    return values


def placed_outline(path):
    """Die and core boxes in um from a DEF, the core taken from its rows."""
    units = None
    die = None
    rows = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise BumpError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                die = numbers
            elif line.startswith("ROW "):
                words = line.split()
                if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    raise BumpError(f"{path}: row line not read: {line.strip()}")
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x, y, x + count * step))
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None or not rows:
        raise BumpError(f"{path}: no UNITS, DIEAREA or ROW before COMPONENTS")
    heights = sorted({y for _, y, _ in rows})
    if len(heights) < 2:
        raise BumpError(f"{path}: one row height only, row pitch unknown")
    row_height = heights[1] - heights[0]
    core = [min(x for x, _, _ in rows), heights[0],
            max(end for _, _, end in rows), heights[-1] + row_height]
    return [value / units for value in die], [value / units for value in core], units


def placed_straps(path, layer, units):
    """Centre, start and end in um of every strap on layer, by net."""
    straps = {}
    net = None
    inside = False
    pattern = re.compile(rf"\b{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            name = re.match(r"\s*- (\S+)", line)
            if name:
                net = name.group(1)
            shape = pattern.search(line)
            if not shape:
                continue
            x0, y0 = int(shape.group(2)), int(shape.group(3))
            x1 = x0 if shape.group(4) == "*" else int(shape.group(4))
            y1 = y0 if shape.group(5) == "*" else int(shape.group(5))
            if x0 != x1:
                raise BumpError(f"{path}: {layer} strap of {net} is not vertical: {line.strip()}")
            straps.setdefault(net, []).append((x0 / units, min(y0, y1) / units,
                                               max(y0, y1) / units))
    return straps


# ----------------------------------------------------------------------------
# Mesh
# ----------------------------------------------------------------------------

# The router puts the ground strap of each pair at the offset from the core's
# west edge and the power strap one width and spacing east of it, as in the
# placed DEF, which is checked against this below.
def mesh(straps, core):
    first = {GROUND_NET: core[0] + straps["offset"],
             POWER_NET:  core[0] + straps["offset"] + straps["width"] + straps["spacing"]}
    centres = {}
    for net, start in first.items():
        count = math.floor((core[2] - start - straps["width"] / 2) / straps["pitch"] + 1e-9) + 1
        centres[net] = [round(start + index * straps["pitch"], 4) for index in range(count)]
    return centres


def placed_span(centres, core, placed, tolerance):
    """South and north ends of the placed straps, once their places agree."""
    ends = set()
    for net, expected in centres.items():
        found = placed.get(net, [])
        xs = sorted({round(x, 4) for x, _, _ in found})
        if len(xs) != len(expected) or any(abs(a - b) > tolerance for a, b in zip(xs, expected)):
            raise BumpError(f"{net}: the DEF has {len(xs)} straps from {xs[:1]} and the mesh "
                            f"gives {len(expected)} from {expected[:1]}")
        ends |= {(start, end) for _, start, end in found}
    if len(ends) != 1:
        raise BumpError(f"straps end at {len(ends)} different places")
    start, end = ends.pop()
    if abs(start - core[1]) > 0.1 or abs(end - core[3]) > 0.1:
        raise BumpError(f"straps run {start} to {end}, the core {core[1]} to {core[3]}")
    return start, end


# ----------------------------------------------------------------------------
# Bumps and points
# ----------------------------------------------------------------------------

def bump_points(centres, die, core, span, pitch, pad, spacing, width):
    """Points of each rail's bumps, rows south to north, west to east."""
    if 2 * spacing > pad:
        raise BumpError(f"points {spacing} um apart do not fit under a {pad} um pad")

    # Bumps over the core, VSS half a pitch off VDD in both directions
    origin = {POWER_NET: pitch / 2, GROUND_NET: pitch}
    points = {}
    for net, start in origin.items():
        rows = []
        y = die[1] + start
        while y <= core[3]:
            x = die[0] + start
            while x <= core[2]:
                strap = min(centres[net], key=lambda centre: (abs(centre - x), centre))
                if abs(strap - x) + width / 2 > pad / 2:
                    raise BumpError(f"{net} bump at {x}, {y}: nearest strap {strap} is not under its pad")
                row = []
                for step in (-spacing, 0.0, spacing):
                    point = y + step
                    # A point past the straps' end moves to the last whole
                    # micron on the strap.
                    if point > span[1]:
                        point = math.floor(span[1])
                    if point < span[0]:
                        point = math.ceil(span[0])
                    row.append((strap, point))
                rows.append(row)
                x += pitch
            y += pitch
        points[net] = rows
    return points


# ----------------------------------------------------------------------------
# Configuration block
# ----------------------------------------------------------------------------

def block_text(points, layer):
    lines = [BEGIN_MARKER,
             f"# Generated by '{COMMAND}' (scripts/bump_points.py); edit the script, not these lines.",
             ]
    for net in (POWER_NET, GROUND_NET):
        lines.append(f"sources.{net} = [")
        for row in points[net]:
            cells = ", ".join(f'["{layer}", {x:.2f}, {y:.1f}]' for x, y in row)
            lines.append(f"    {cells},")
        lines.append("]")
    lines.append(END_MARKER)
    return "\n".join(lines) + "\n"


def replace_block(text, block, path):
    """Text with the marked block replaced; unmarked arrays are replaced once."""
    begin = text.find(BEGIN_MARKER + "\n")
    end = text.find(END_MARKER + "\n")
    if begin >= 0 and end > begin:
        return text[:begin] + block + text[end + len(END_MARKER) + 1:]
    if begin >= 0 or end >= 0:
        raise BumpError(f"{path}: one bump marker without the other")
    arrays = re.search(rf"^sources\.{POWER_NET} = \[\n(?:    .*\n)*\]\n"
                       rf"sources\.{GROUND_NET} = \[\n(?:    .*\n)*\]\n", text, re.M)
    if not arrays:
        raise BumpError(f"{path}: no markers and no sources.{POWER_NET} and "
                        f"sources.{GROUND_NET} arrays one after the other")
    return text[:arrays.start()] + block + text[arrays.end():]


def configured_points(text, path):
    try:
        power = tomllib.loads(text).get("power", {})
    except tomllib.TOMLDecodeError as error:
        raise BumpError(f"{path}: {error}")
    sources = power.get("sources", {})
    found = {}
    for net in (POWER_NET, GROUND_NET):
        if net not in sources:
            raise BumpError(f"{path}: [power] has no sources.{net}")
        found[net] = [tuple(point) for point in sources[net]]
    return found


def differences(expected, found, layer, tolerance):
    lines = []
    for net in (POWER_NET, GROUND_NET):
        want = [(layer, x, y) for row in expected[net] for x, y in row]
        have = found[net]
        if len(want) != len(have):
            lines.append(f"{net}: {len(have)} points in the configuration, {len(want)} computed")
        for index, (computed, configured) in enumerate(zip(want, have)):
            if (len(configured) != 3 or configured[0] != computed[0]
                    or abs(configured[1] - computed[1]) > tolerance
                    or abs(configured[2] - computed[2]) > tolerance):
                lines.append(f"{net} point {index}: configured {list(configured)}, computed "
                             f"{list(computed)}")
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="IR-drop sources of the top's bumps")
    parser.add_argument("--config",   default="signoff/srf_top.common.toml")
    parser.add_argument("--pdn",      default="flow/srf_top/pdn.tcl")
    parser.add_argument("--def",      dest="def_file", default="build/srf_top/5_place.def")
    parser.add_argument("--layer",    default="M9")
    parser.add_argument("--pitch",    type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad",      type=float, default=16.0, help="bump pad side, um")
    parser.add_argument("--spacing",  type=float, default=6.0, help="points along the strap, um")
    parser.add_argument("--check",    action="store_true", help="fail where the configuration differs")
    parser.add_argument("--print",    dest="show", action="store_true", help="write the block to stdout")
    arguments = parser.parse_args()

    tolerance = 0.005
    try:
        straps = strap_parameters(arguments.pdn, arguments.layer)
        die, core, units = placed_outline(arguments.def_file)
        centres = mesh(straps, core)
        span = placed_span(centres, core,
                           placed_straps(arguments.def_file, arguments.layer, units), tolerance)
        points = bump_points(centres, die, core, span, arguments.pitch, arguments.pad,
                             arguments.spacing, straps["width"])
        block = block_text(points, arguments.layer)
        with open(arguments.config) as stream:
            text = stream.read()

        if arguments.show:
            sys.stdout.write(block)
            return 0

        if arguments.check:
            if BEGIN_MARKER not in text or END_MARKER not in text:
                raise BumpError(f"{arguments.config}: no bump markers, so the arrays are not generated")
            lines = differences(points, configured_points(text, arguments.config),
                                arguments.layer, tolerance)
            for line in lines[:20]:
                print(line)
            if lines:
                print(f"bump points: FAIL, {len(lines)} differences; run '{COMMAND}'")
                return 1
            count = sum(len(rows) for rows in points.values())
            print(f"bump points: PASS, {count} bumps on a die of {die[2]:.2f} x {die[3]:.2f} um")
            return 0

        updated = replace_block(text, block, arguments.config)
        configured_points(updated, arguments.config)
        with open(arguments.config, "w") as stream:
            stream.write(updated)
        print(f"bump points: {arguments.config} written")
        return 0
    except (BumpError, OSError) as error:
        print(f"bump points: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
