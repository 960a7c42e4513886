#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed design against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib


class ParseError(ValueError):
    pass


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

SKIP = "argv argv0 argc env tcl_interactive tcl_library tcl_patchLevel tcl_pkgPath tcl_platform tcl_version auto_path errorCode errorInfo auto_index"

DUMP = """
source [lindex $argv 0]
foreach name [lsort [info globals]] {
    if {[array exists $name] || $name in {%s}} continue
    puts "$name\t[string map {"\n" " "} [set $name]]"
}
""" % SKIP


def read_settings(path):
    """Variables of a level's settings script, read by Tcl itself."""
    text = subprocess.run(["tclsh", "/dev/stdin", path], input=DUMP, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in text.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    """Words of a plain Tcl list whose elements hold no braces inside."""
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Sizes of sites and macros, the block macros, and each macro's outputs."""
    library = {"sizes": {}, "blocks": set(), "outputs": {}}
    for path in paths:
        macro, pin = None, None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = words[1], None
                library["outputs"].setdefault(macro, set())
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                macro = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro, pin = None, None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ParseError(f"{path}: SIZE of {macro} not read: {line.strip()}")
                library["sizes"][macro] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"]:
                library["blocks"].add(macro)
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1:2] == ["OUTPUT"]:
                library["outputs"][macro].add(pin)
    return library


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins, nets and blockages of a DEF file."""
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(),
              "signal_layers": set(), "rows": [], "blockages": []}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        words = stripped.split()
        if not words:
            continue
        if section is None and words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif section is None and words[0] == "DIEAREA":
            numbers = [int(word) for word in re.findall(r"-?\d+", stripped)]
            if len(numbers) != 4:
                raise ParseError(f"die area not a rectangle: {stripped}")
            design["die"] = numbers
        elif section is None and words[0] == "ROW":
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", stripped)
            if not match:
                raise ParseError(f"row not read: {stripped}")
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
        elif section is None and words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = words[0]
            design.setdefault("sections", set()).add(section)
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    missing = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS"} - design.get("sections", set())
    if missing or "die" not in design or "dbu" not in design or not design["rows"]:
        raise ParseError(f"{path}: no {', '.join(sorted(missing) or ['die, units or rows'])}")
    return design


# DEF orientation of a rectangle's corner offsets
ORIENT = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
          "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
          "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


def pin_shapes(text):
    """Layer and absolute rectangle of each port shape of a pin."""
    shapes = []
    for port in re.split(r"\+ PORT\b", text):
        rects = re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if rects and not place:
            raise ParseError(f"pin shape without a place: {text[:80]}")
        for layer, *corners in rects:
            x1, y1, x2, y2 = (int(value) for value in corners)
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            if orientation not in ORIENT:
                raise ParseError(f"pin orientation {orientation} not read: {text[:80]}")
            (ax, ay), (bx, by) = ORIENT[orientation](x1, y1), ORIENT[orientation](x2, y2)
            shapes.append((layer, (origin_x + min(ax, bx), origin_y + min(ay, by),
                                   origin_x + max(ax, bx), origin_y + max(ay, by))))
    return shapes


def parse_statement(design, section, text):
    if not text.startswith("-"):
        return
    words = text.split()
    if len(words) < 2:
        raise ParseError(f"{section} statement not read: {text[:80]}")
    name = unescape(words[1])
    if section == "COMPONENTS":
        if len(words) < 3:
            raise ParseError(f"component without master: {text[:80]}")
        master = words[2]
        match = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        place = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
        design["components"][name] = (master, place)
    elif section == "PINS":
        net = re.search(r"\+ NET (\S+)", text)
        if not net:
            raise ParseError(f"pin without net: {text[:80]}")
        direction = re.search(r"\+ DIRECTION (\w+)", text)
        design["pins"][name] = {"net": unescape(net.group(1)), "shapes": pin_shapes(text),
                                "direction": direction.group(1) if direction else "INPUT",
                                "special": "+ SPECIAL" in text}
    elif section == "NETS":
        connections, _, wiring = text.partition(" + ")
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        design["signal_layers"] |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", wiring))
    elif section == "SPECIALNETS":
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON) (M\d+|V\d+)", text))
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
        rects = re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not rects:
            raise ParseError(f"placement blockage without a rectangle: {text[:80]}")
        for rect in rects:
            design["blockages"].append({"rect": tuple(int(value) for value in rect), "soft": "+ SOFT" in text})


# ----------------------------------------------------------------------------
# RTL and netlist
# ----------------------------------------------------------------------------

def synthesized_area(netlist, sizes):
    area = 0.0
    for line in open(netlist):
        match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s", line)
        if match and match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            area += width * height
    return area


def rtl_block_chains(paths, master, chain_ports):
    """Scan chains through the instances of a hardened block, in the order
    that the RTL connects them: (input port, instances, output port)."""
    text = ""
    for path in paths:
        source = open(path).read()
        source = re.sub(r"/\*.*?\*/", " ", source, flags=re.S)
        text += re.sub(r"//[^\n]*", " ", source)
    instances = {}
    for name, body in re.findall(r"\b%s\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)\)\s*;" % re.escape(master), text, flags=re.S):
        instances[name] = {port: re.sub(r"\s+", "", signal)
                           for port, signal in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
    assigns = {re.sub(r"\s+", "", right): re.sub(r"\s+", "", left)
               for left, right in re.findall(r"\bassign\s+([\w\[\]: ]+?)\s*=\s*([\w\[\]: ]+?)\s*;", text)}

    chains = []
    for scan_in, scan_out in chain_ports:
        by_input = {}
        for name, ports in instances.items():
            if scan_in not in ports or scan_out not in ports:
                raise ParseError(f"RTL instance {name} of {master} has no {scan_in} or {scan_out}")
            by_input[ports[scan_in]] = name
        outputs = {ports[scan_out] for ports in instances.values()}
        for signal, first in sorted(by_input.items()):
            if signal in outputs:
                continue
            order, current = [], first
            while current and current not in order:
                order.append(current)
                current = by_input.get(instances[current][scan_out])
            sink = assigns.get(instances[order[-1]][scan_out])
            if sink is None:
                raise ParseError(f"RTL chain from {signal} ends at {order[-1]}.{scan_out} on no port")
            chains.append((signal, order, sink, scan_in, scan_out))
    return instances, chains


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Findings:
    def __init__(self):
        self.faults = []
        self.passes = []

    def expect(self, condition, label, detail):
        (self.passes if condition else self.faults).append(f"{label}: {detail}")


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    if not match:
        raise ParseError(f"not a metal layer: {layer!r}")
    return int(match.group(1))


def such_as(items):
    return f", such as {items[0]}" if items else ""


def overlap(a, b, slack=1e-6):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def covered(rect, cover):
    """True when the union of the cover rectangles holds the whole rectangle."""
    pieces = [box for box in cover if overlap(box, rect)]
    xs = sorted({rect[0], rect[2]} | {min(max(box[i], rect[0]), rect[2]) for box in pieces for i in (0, 2)})
    for left, right in zip(xs, xs[1:]):
        if right - left < 1e-9:
            continue
        spans = sorted((box[1], box[3]) for box in pieces if box[0] <= left + 1e-9 and box[2] >= right - 1e-9)
        reach = rect[1]
        for bottom, top in spans:
            if bottom > reach + 1e-9:
                break
            reach = max(reach, top)
        if reach < rect[3] - 1e-9:
            return False
    return True


def check(args):
    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    design = read_def(args.def_file)
    library = read_lef(args.lef)
    sizes, blocks = library["sizes"], library["blocks"]
    found = Findings()
    dbu = design["dbu"]
    if args.spares_only:
        check_spares(design, settings, library, found, read_used(args.used))
        return report(found)

    # Placed footprint of each component in um
    footprint = {}
    for name, (master, place) in design["components"].items():
        if place and master in sizes:
            width, height = sizes[master]
            if place[3] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = place[1] / dbu, place[2] / dbu
            footprint[name] = (x, y, x + width, y + height)
    macros = {name: box for name, box in footprint.items() if design["components"][name][0] in blocks}

    # ------------------------------------------------------------------------
    # Outline
    # ------------------------------------------------------------------------

    die = [value / dbu for value in design["die"]]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core = [min(row[1] for row in design["rows"]) / dbu, min(row[2] for row in design["rows"]) / dbu, 0, 0]
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        site_width, row_height = sizes.get(site, (None, None))
        if site_width is None:
            raise ParseError(f"no size of site {site} in the LEFs")
        core[2] = max(core[2], (x + (count_x - 1) * step_x) / dbu + site_width)
        core[3] = max(core[3], (y + (count_y - 1) * step_y) / dbu + row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    goal = next((entry for entry in limits.get("goal", []) if entry.get("figure") == "die_area_um2"), None)
    if goal is None or "max" not in goal:
        found.expect(False, "die area", "no die_area_um2 goal in the limits")
    else:
        found.expect(die_width * die_height <= goal["max"], "die area",
                     f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:,.0f} um2, goal at most {goal['max']:,} um2")
    aspect = die_height / die_width
    wanted_aspect = float(settings["aspect_ratio"])
    found.expect(abs(aspect / wanted_aspect - 1) <= 0.01, "aspect",
                 f"die height over width {aspect:.4f}, target {wanted_aspect:g}; core {core_width:.3f} x {core_height:.3f} um")

    # ------------------------------------------------------------------------
    # Utilization over the core left free by the macros
    # ------------------------------------------------------------------------

    macro_area = sum((min(box[2], core[2]) - max(box[0], core[0])) * (min(box[3], core[3]) - max(box[1], core[1]))
                     for box in macros.values() if overlap(box, core))
    free_area = core_width * core_height - macro_area
    target = float(settings["utilization"])
    start = synthesized_area(args.netlist, sizes) / free_area
    found.expect(abs(start - target) <= 0.01, "utilization",
                 f"synthesized cells fill {start:.1%} of the {free_area:,.0f} um2 of core beside {len(macros)} macros, target {target:.0%}")
    placed_area = sum(sizes[master][0] * sizes[master][1] for master, _ in design["components"].values()
                      if master in sizes and master not in blocks)
    print(f"info: placed cells fill {placed_area / free_area:.1%} of the core beside the macros")

    # ------------------------------------------------------------------------
    # Keep-outs
    # ------------------------------------------------------------------------

    margin = float(settings["core_margin"])
    found.expect(abs(core[0] - die[0] - margin) < 1e-6 and abs(core[1] - die[1] - margin) < 1e-6
                 and abs(die[2] - core[2] - margin) < 1e-6 and abs(die[3] - core[3] - margin) < 1e-6,
                 "keep-out", f"core {margin:g} um inside the die on every side")
    unplaced = [name for name, (master, place) in design["components"].items() if not place]
    found.expect(not unplaced, "placement", f"{len(unplaced)} components without a place" + such_as(unplaced))
    outside = [name for name, box in footprint.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    found.expect(not outside, "keep-out", f"{len(outside)} cells outside the core" + such_as(outside))

    cells = {name: box for name, box in footprint.items() if name not in macros}
    if macros:
        names = sorted(macros)
        crossed = [f"{a} and {b}" for i, a in enumerate(names) for b in names[i + 1:] if overlap(macros[a], macros[b])]
        found.expect(not crossed, "keep-out", f"{len(crossed)} pairs of macros overlap" + such_as(crossed))
        under = [name for name, box in cells.items() if any(overlap(box, macro) for macro in macros.values())]
        found.expect(not under, "keep-out", f"{len(under)} cells over a macro" + such_as(under))

    # ------------------------------------------------------------------------
    # Tile array and channels
    # ------------------------------------------------------------------------

    if "tile_master" in settings:
        check_tiles(design, settings, args, core, sizes, macros, cells, found)
    if "sram_master" in settings:
        check_srams(design, settings, core, sizes, macros, found)

    # Macros fixed, in the orientations that the settings allow
    allowed = tcl_list(settings.get("macro_orientations", ""))
    orientations = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
    allowed_def = {orientations.get(item, item) for item in allowed}
    placed_macros = [(name, place) for name, (master, place) in design["components"].items() if master in blocks]
    wrong = [name for name, place in placed_macros if not place or place[3] not in allowed_def or place[0] not in ("FIXED", "FIRM", "COVER")]
    found.expect(not wrong, "macros", f"{len(placed_macros)} macros, {len(wrong)} not fixed or in another orientation" + such_as(wrong))

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------

    check_pins(design, settings, die, dbu, found)

    # ------------------------------------------------------------------------
    # Layers
    # ------------------------------------------------------------------------

    routing = limits.get("routing", {})
    top_layer = layer_number(settings["top_layer"])
    supply_layer = layer_number(routing.get("top_supply_layer"))
    found.expect(settings["top_layer"] == routing.get("top_layer"), "routing layers",
                 f"flow routes to {settings['top_layer']}, limit {routing.get('top_layer')}")
    high = sorted(layer for layer in design["signal_layers"] if layer_number(layer) > top_layer)
    found.expect(not high, "routing layers",
                 f"signal wires above {settings['top_layer']}: {high or 'none'}" + ("" if design["signal_layers"] else " (no signal wires yet)"))
    supply_pins = {shape[0] for pin in design["pins"].values() if pin["special"] for shape in pin["shapes"]}
    found.expect(supply_pins == {settings["supply_pin_layer"]} and settings["supply_pin_layer"] == routing.get("top_supply_layer"),
                 "supply pins", f"on {sorted(supply_pins)}, setting {settings['supply_pin_layer']}, limit {routing.get('top_supply_layer')}")
    metals = {layer for layer in design["special_layers"] if layer.startswith("M")}
    above = sorted(layer for layer in metals if layer_number(layer) > supply_layer)
    found.expect(not above, "grid layers", f"supply wires above M{supply_layer}: {above or 'none'}")
    supply_only = [f"M{number}" for number in range(top_layer + 1, supply_layer + 1)]
    bare = [layer for layer in supply_only if layer not in metals]
    if supply_only:
        found.expect(not bare, "grid layers", f"supply wires on {' and '.join(supply_only)} above the signal layers"
                     + (f", none on {' and '.join(bare)}" if bare else ""))

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------

    if not args.spares_only:
        check_scan(design, settings, library, args, found)
    check_spares(design, settings, library, found, read_used(args.used), final=False)
    return report(found)


def read_used(path):
    """Spares that a change has taken, one name a line; their pins are the
    change's, so their ties and outputs are not judged."""
    if not path:
        return set()
    names = {line.split()[0] for line in open(path) if line.strip()}
    if not names:
        raise ParseError(f"{path} names no spare")
    return names


def report(found):
    for line in found.passes:
        print(f"pass: {line}")
    for line in found.faults:
        print(f"FAIL: {line}")
    print(f"{len(found.passes)} passed, {len(found.faults)} failed")
    return 1 if found.faults else 0


def check_tiles(design, settings, args, core, sizes, macros, cells, found):
    """Two rows of tiles, the north row facing north and the south row
    mirrored about the x axis, numbered west to east (Specification,
    section 9.2)."""
    master, columns = settings["tile_master"], int(settings["tile_columns"])
    tiles = {}
    for name, (cell, place) in design["components"].items():
        if cell == master:
            number = re.search(r"(\d+)$", name)
            if not number:
                raise ParseError(f"tile {name} has no number")
            if name not in macros:
                raise ParseError(f"tile {name} has no place or no LEF view of {master}")
            tiles[int(number.group(1))] = (name, place[3], macros[name])
    found.expect(sorted(tiles) == list(range(2 * columns)), "tiles", f"{len(tiles)} tiles, numbered {sorted(tiles)}, expected 0 to {2 * columns - 1}")
    if sorted(tiles) != list(range(2 * columns)):
        return

    # Rows and orientations
    north = [tiles[number] for number in range(columns)]
    south = [tiles[number] for number in range(columns, 2 * columns)]
    facing = [name for name, orientation, _ in north if orientation != "N"] + [name for name, orientation, _ in south if orientation != "FS"]
    found.expect(not facing, "tiles", f"north row R0 and south row MX, {len(facing)} tiles otherwise" + such_as(facing))
    level = [name for row in (north, south) for name, _, box in row if abs(box[1] - row[0][2][1]) > 1e-6]
    found.expect(not level and north[0][2][1] > south[0][2][3], "tiles",
                 f"north row at y {north[0][2][1]:.3f} um, south row at y {south[0][2][1]:.3f} um"
                 + (f", {len(level)} tiles off their row" + such_as(level) if level else ""))
    misaligned = [f"{top[0]} over {bottom[0]}" for top, bottom in zip(north, south) if abs(top[2][0] - bottom[2][0]) > 1e-6]
    unordered = [f"{a[0]} before {b[0]}" for row in (north, south) for a, b in zip(row, row[1:]) if b[2][0] <= a[2][2]]
    found.expect(not misaligned and not unordered, "tiles", f"{columns} columns west to east by number"
                 + such_as(misaligned + unordered))

    # West and east regions and the strips
    array = (min(box[0] for _, _, box in south), south[0][2][1], max(box[2] for _, _, box in north), north[0][2][3])
    west = array[0] - core[0]
    strips = (core[3] - array[3], array[1] - core[1])
    row_height = sizes[settings["site"]][1]
    found.expect(west >= float(settings["west_width"]) - 1e-6, "tiles",
                 f"array from {west:.3f} um east of the core edge, west region at least {float(settings['west_width']):g} um")
    found.expect(min(strips) >= float(settings["strip_height"]) - row_height - 1e-6, "tiles",
                 f"strips {strips[0]:.3f} um north and {strips[1]:.3f} um south, at least {float(settings['strip_height']):g} um less a row")

    # Channels between adjacent tiles, both ways
    if args.max_channel is None:
        found.expect(False, "channels", "no channel limit given")
        return
    channels = []
    for row in (north, south):
        for (a, _, left), (b, _, right) in zip(row, row[1:]):
            channels.append((f"{a} to {b}", "column", (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))))
    for (a, _, top), (b, _, bottom) in zip(north, south):
        channels.append((f"{b} to {a}", "row", (max(top[0], bottom[0]), bottom[3], min(top[2], bottom[2]), top[1])))
    for kind, least in (("column", float(settings["column_channel"])), ("row", float(settings["row_channel"]))):
        widths = [(rect[2] - rect[0] if kind == "column" else rect[3] - rect[1], pair) for pair, which, rect in channels if which == kind]
        wide = [f"{pair} {width:.3f} um" for width, pair in widths if width > args.max_channel + 1e-6 or width < least - 1e-6]
        found.expect(not wide, "channels", f"{len(widths)} {kind} channels {min(widths)[0]:.3f} to {max(widths)[0]:.3f} um, "
                     f"limit {args.max_channel:g} um, setting {least:g} um" + (f", {len(wide)} off" + such_as(wide) if wide else ""))

    # Channels kept free of cells by placement blockages
    blockages = [tuple(value / design["dbu"] for value in blockage["rect"]) for blockage in design["blockages"]]
    open_channels = [pair for pair, _, rect in channels if not covered(rect, blockages)]
    found.expect(not open_channels, "keep-out", f"{len(channels) - len(open_channels)} of {len(channels)} channels under placement blockages"
                 + such_as(open_channels))

    # Tap, end and filler cells stand in every row, channels included, and
    # carry no signal, so only the other cells count.
    physical = [settings.get("tap_cell", "")] + tcl_list(settings.get("fill_cells", ""))
    filled = [name for name, box in cells.items()
              if not any(fnmatch.fnmatchcase(design["components"][name][0], pattern) for pattern in physical)
              and any(overlap(box, rect) for _, _, rect in channels)]
    # The blockages are soft: global placement keeps the strips' logic out,
    # and legalization and repair may put the cells of paths across the
    # array there, so those cells are counted and not judged.
    hard = [blockage for blockage in design["blockages"] if not blockage["soft"]]
    found.expect(not hard, "keep-out", f"{len(design['blockages']) - len(hard)} of {len(design['blockages'])} "
                 f"placement blockages soft, {len(filled)} cells other than taps and fillers in the channels"
                 + such_as(filled))


def check_srams(design, settings, core, sizes, macros, found):
    """j banks at the west edge mirrored about the y axis, reaction banks at
    the east edge unmirrored, pair 0 in the north corners and pair 1 in the
    south corners (Specification, section 9.2)."""
    master = settings["sram_master"]
    site_width = sizes[settings["site"]][0]
    corner_step = 8 * sizes[settings["site"]][1]
    srams = [(name, place) for name, (cell, place) in design["components"].items() if cell == master]
    wrong = []
    for name, place in srams:
        match = re.search(r"gen_pair\[(\d+)\]\.u_(jbank|react)\.", name)
        if not match or name not in macros:
            wrong.append(f"{name} neither bank")
            continue
        pair, kind = int(match.group(1)), match.group(2)
        box = macros[name]
        orientation, edge = ("FN", box[0] - core[0]) if kind == "jbank" else ("N", core[2] - box[2])
        corner = core[3] - box[3] if pair == 0 else box[1] - core[1]
        if place[3] != orientation:
            wrong.append(f"{name} in {place[3]}, not {orientation}")
        if not -1e-6 <= edge < site_width - 1e-6:
            wrong.append(f"{name} {edge:.3f} um from its edge")
        if not -1e-6 <= corner < corner_step - 1e-6:
            wrong.append(f"{name} {corner:.3f} um from its corner")
    found.expect(len(srams) == 4 and not wrong, "SRAMs",
                 f"{len(srams)} SRAMs, j banks MY at the west edge, reaction banks R0 at the east edge, "
                 f"pair 0 north and pair 1 south" + (f", {len(wrong)} off" + such_as(wrong) if wrong else ""))


def check_pins(design, settings, die, dbu, found):
    """Signal pins on the edge of their interface, on that edge's layer."""
    edges = tcl_list(settings["pin_edges"])
    rules = list(zip(edges[0::2], edges[1::2]))
    top_layer = layer_number(settings["top_layer"])
    layers = {"north": settings["pin_layer"], "south": settings["pin_layer"],
              "west": settings.get("side_pin_layer", settings["pin_layer"]),
              "east": settings.get("side_pin_layer", settings["pin_layer"])}
    wrong_edge, wrong_layer, off_die, counts = [], [], [], {}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        wanted = next((side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern)), None)
        if not pin["shapes"]:
            wrong_edge.append(f"{name} not placed")
            continue
        for layer, rect in pin["shapes"]:
            x1, y1, x2, y2 = (value / dbu for value in rect)
            gaps = {"north": die[3] - y2, "south": y1 - die[1], "west": x1 - die[0], "east": die[2] - x2}
            edge = min(gaps, key=gaps.get)
            counts[edge] = counts.get(edge, 0) + 1
            if wanted != edge:
                wrong_edge.append(f"{name} on {edge}, wanted {wanted}")
            if abs(gaps[edge]) > 1e-6:
                off_die.append(f"{name} {gaps[edge]:.3f} um inside")
            if layer != layers[edge] or layer_number(layer) > top_layer:
                wrong_layer.append(f"{name} on {layer}")
    found.expect(not wrong_edge, "pin sides", f"{len(wrong_edge)} signal pins off their edge ("
                 + ", ".join(f"{edge} {counts[edge]}" for edge in sorted(counts)) + ")" + such_as(wrong_edge))
    found.expect(not off_die, "pin sides", f"{len(off_die)} signal pins short of the die edge" + such_as(off_die))
    found.expect(not wrong_layer, "pin layers", f"{len(wrong_layer)} signal pins off their edge's layer "
                 f"({layers['north']} north and south, {layers['west']} west and east)" + such_as(wrong_layer))

    # Clock at the centre of its edge, measured along the edge
    clock = design["pins"].get("clk")
    if clock and clock["shapes"]:
        x1, y1, x2, y2 = (value / dbu for value in clock["shapes"][0][1])
        gaps = {"north": die[3] - y2, "south": y1 - die[1], "west": x1 - die[0], "east": die[2] - x2}
        edge = min(gaps, key=gaps.get)
        along, centre = ((x1 + x2) / 2, (die[0] + die[2]) / 2) if edge in ("north", "south") else ((y1 + y2) / 2, (die[1] + die[3]) / 2)
        found.expect(abs(along - centre) <= 1.0, "clock pin", f"clk on the {edge} edge at {along:.3f} um, edge centre {centre:.3f} um")
    else:
        found.expect(False, "clock pin", "no placed clk pin")


# ----------------------------------------------------------------------------
# Scan chains and enable
# ----------------------------------------------------------------------------

def check_scan(design, settings, library, args, found):
    components = design["components"]
    twins = tcl_list(settings["scan_twins"])
    plain, scan = set(twins[0::2]), set(twins[1::2])

    def kind(master):
        return master.split("_ASAP7")[0]

    flops = {name for name, (master, _) in components.items() if kind(master) in scan}
    spare = settings.get("spare_prefix")
    left = [name for name, (master, _) in components.items() if kind(master) in plain
            and not (spare and name.startswith(spare))]
    found.expect(not left, "scan swap", f"{len(left)} plain flip-flops left" + such_as(left))

    # Hardened blocks: their chain ports and enable from their own settings
    block_ports = {}
    for path in args.blocks or []:
        block = read_settings(path)
        master = re.search(r"flow/([^/]+)/settings\.tcl$", path)
        chains = [chain.split()[:2] for chain in tcl_list(block["scan_chains"])]
        block_ports[master.group(1) if master else path] = {"chains": chains, "enable": block["scan_enable"]}
    block_insts = {name: components[name][0] for name in components if components[name][0] in block_ports}
    chain_in = {}
    for name, master in block_insts.items():
        for scan_in, scan_out in block_ports[master]["chains"]:
            chain_in[(name, scan_in)] = scan_out

    # Net of each pin, the driver of each net and the loads on it
    net_of, driver, loads = {}, {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            master = components.get(inst, ("",))[0]
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))
            elif pin in library["outputs"].get(master, ()):
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    inverting = ("INV", "CKINV")
    passing = inverting + ("BUF", "HB")

    def fanout(net):
        """Every pin that the net reaches directly or through buffers and
        inverters, with the number of inversions on the way mod 2, and the
        buffers and inverters taken."""
        reached, taken, frontier, seen = [], [], [(net, False)], set()
        while frontier:
            current, inverted = frontier.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                master = components.get(inst, ("",))[0]
                if pin == "A" and master.startswith(passing) and (inst, "Y") in net_of:
                    taken.append(master)
                    frontier.append((net_of[(inst, "Y")], inverted != master.startswith(inverting)))
                else:
                    reached.append((inst, pin, inverted))
        return reached, taken

    def clock_port(flop):
        """Port behind a clock pin, through clock gates, buffers and inverters."""
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            master = components[inst][0]
            if master.startswith("ICG"):
                net = net_of.get((inst, "CLK"))
            elif master.startswith(passing):
                net = net_of.get((inst, "A"))
            else:
                return None
        return None

    def walk(source, sink):
        """Flops and block instances from a scan input to its scan output."""
        walked.append(source)
        net, order = design["pins"][source]["net"], []
        while True:
            reached, _ = fanout(net)
            steps = [(inst, pin) for inst, pin, _ in reached
                     if (pin == "SI" and inst in flops) or (inst, pin) in chain_in]
            if len(steps) != 1 or steps[0][0] in visited:
                ends = any(inst == "PIN" and pin == sink for inst, pin, _ in reached)
                return order, ends and not steps
            inst, pin = steps[0]
            visited.add(inst)
            order.append(inst)
            net = net_of.get((inst, "QN")) if inst in flops else net_of.get((inst, chain_in[(inst, pin)]))

    # Settings' chains: the level's own flops, by clock port or name pattern
    visited, walked = set(), []
    for chain in tcl_list(settings["scan_chains"]):
        source, sink, select = chain.split()[:3]
        order, reached = walk(source, sink)
        own = [inst for inst in order if inst in flops]
        others = [inst for inst in order if inst not in flops]
        if select in design["pins"]:
            strays = [inst for inst in own if clock_port(inst) != select]
            rule = f"on {select}"
        else:
            strays = [inst for inst in own if not fnmatch.fnmatchcase(inst, select)]
            rule = f"named {select}"
        found.expect(reached and not others and not strays, "scan chain",
                     f"{source} to {sink} through {len(own)} flops {rule}, {'reaches' if reached else 'does not reach'} {sink}"
                     + (f", {len(strays)} flops not {rule}" + such_as(strays) if strays else "")
                     + (f", {len(others)} blocks on it" if others else ""))

    # Chains through hardened blocks, in the RTL's order
    if "tile_master" in settings and settings["tile_master"] not in block_ports:
        found.expect(False, "scan chain", f"no settings of {settings['tile_master']} for the chains through it")
    for master, ports in block_ports.items():
        instances, chains = rtl_block_chains(args.rtl or [], master, ports["chains"])
        found.expect(set(instances) == set(name for name, cell in block_insts.items() if cell == master), "scan chain",
                     f"{len(instances)} instances of {master} in the RTL, {sum(cell == master for cell in block_insts.values())} placed")
        for source, rtl_order, sink, _, _ in chains:
            order, reached = walk(source, sink)
            found.expect(reached and order == rtl_order, "scan chain",
                         f"{source} to {sink} through {', '.join(order) or 'nothing'}, {'reaches' if reached else 'does not reach'} {sink}"
                         + ("" if order == rtl_order else f", RTL order {', '.join(rtl_order)}"))
    buses = {re.sub(r"\[\d+\]$", "", chain.split()[0]) for chain in tcl_list(settings["scan_chains"])}
    inputs = sorted(name for name in design["pins"] if re.sub(r"\[\d+\]$", "", name) in buses)
    unchecked = [name for name in inputs if name not in walked]
    found.expect(not unchecked, "scan chains", f"{len(inputs) - len(unchecked)} of {len(inputs)} scan inputs start a chain"
                 + such_as(unchecked))
    found.expect(visited == flops | set(block_insts), "scan chains",
                 f"{len(visited & flops)} of {len(flops)} scan flops and {len(visited & set(block_insts))} of {len(block_insts)} blocks on a chain")

    # Enable: true at every scan flop, clock gate and block, through repair's
    # buffers and inverters
    enable = settings["scan_enable"]
    if enable not in design["pins"]:
        found.expect(False, "scan enable", f"no port {enable}")
        return
    reached, taken = fanout(design["pins"][enable]["net"])
    polarity = {(inst, pin): inverted for inst, pin, inverted in reached}
    gates = {name for name, (master, _) in components.items() if master.startswith("ICG")}
    targets = [("flops", [(flop, "SE") for flop in sorted(flops)]),
               ("clock gates", [(gate, "SE") for gate in sorted(gates)]),
               ("blocks", [(name, block_ports[master]["enable"]) for name, master in sorted(block_insts.items())])]
    inverters = sum(master.startswith(inverting) for master in taken)
    for label, pins in targets:
        if not pins:
            continue
        missing = [f"{inst}/{pin}" for inst, pin in pins if (inst, pin) not in polarity]
        inverted = [f"{inst}/{pin}" for inst, pin in pins if polarity.get((inst, pin))]
        found.expect(not missing and not inverted, "scan enable",
                     f"{len(pins) - len(missing) - len(inverted)} of {len(pins)} {label} see {enable}, true, "
                     f"through {len(taken) - inverters} buffers and {inverters} inverters"
                     + (f", {len(missing)} not reached" + such_as(missing) if missing else "")
                     + (f", {len(inverted)} inverted" + such_as(inverted) if inverted else ""))


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

def check_spares(design, settings, library, found, used=(), final=True):
    """Spare clusters against the plan of the level's settings: complete,
    fixed, tied, in place by region, within reach of every register, out
    of the scan chains, and their share of the standard-cell area."""
    if "spare_prefix" not in settings:
        found.expect(False, "spares", "no spare plan in the settings")
        return
    prefix, flavour = settings["spare_prefix"], settings["spare_flavour"]
    rows = [row.split() for row in tcl_list(settings["spare_rows"])]
    sites = [site.split() for site in tcl_list(settings["spare_sites"])]
    reach = float(settings["spare_reach"])
    components, dbu, sizes = design["components"], design["dbu"], library["sizes"]
    twins = tcl_list(settings["scan_twins"])
    scan_masters = {twin + "_ASAP7_75t_" + suffix for twin in twins[1::2] for suffix in ("R", "L", "SL")}

    # Pins by net, drivers and the clock port behind a net
    net_of, driver, pins_of = {}, {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst.startswith(settings.get("spare_prefix", "\0")):
                pins_of.setdefault(inst, {})[pin] = net
            master = components.get(inst, ("",))[0]
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    driver[net] = ("PIN", pin)
            elif pin in library["outputs"].get(master, ()):
                driver[net] = (inst, pin)

    def clock_port(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            inst, pin = source
            if inst == "PIN":
                return pin
            master = components[inst][0]
            if master.startswith("ICG"):
                net = net_of.get((inst, "CLK"))
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                net = net_of.get((inst, "A"))
            else:
                return None
        return None

    spares = {name for name in components if name.startswith(prefix)}
    expected, complete, problems, centres = {}, {}, [], {}
    for number, (region, clock, x, y) in enumerate(sites, start=1):
        expected[region] = expected.get(region, 0) + 1
        cluster = f"{prefix}{number:02d}"
        boxes, ok = [], True
        for row_index, row in enumerate(rows):
            letter = "abcd"[row_index]
            tie = f"{cluster}_{letter}00"
            tie_net = net_of.get((tie, "L"))
            for index, short in enumerate(row):
                name = f"{cluster}_{letter}{index:02d}"
                master = f"{short}_ASAP7_75t_{flavour}"
                entry = components.get(name)
                if entry is None or entry[0] != master:
                    problems.append(f"{name} is {entry[0] if entry else 'missing'}, plan {master}")
                    ok = False
                    continue
                place = entry[1]
                if not place or place[0] not in ("FIXED", "COVER"):
                    problems.append(f"{name} not fixed")
                    ok = False
                    continue
                width, height = sizes[master]
                boxes.append((place[1] / dbu, place[2] / dbu, place[1] / dbu + width, place[2] / dbu + height))
                if name in used:
                    continue
                outputs = library["outputs"].get(master, set())
                for pin, net in pins_of.get(name, {}).items():
                    if pin in outputs:
                        # A high tie may feed the inputs of its cluster's
                        # spares that a change took
                        high_used = (short.startswith("TIEHI") and net == f"{cluster}_hi"
                                     and all(inst in used for inst, _ in design["nets"].get(net, []) if inst != name))
                        if not (index == 0 and net == tie_net) and not high_used:
                            problems.append(f"{name}/{pin} drives {net}")
                            ok = False
                    elif pin == "CLK":
                        if clock_port(net) != clock:
                            problems.append(f"{name}/CLK on {net}, not on {clock}")
                            ok = False
                    elif tie_net is None or net != tie_net:
                        problems.append(f"{name}/{pin} on {net}, not on its row's tie")
                        ok = False
                inputs = set(pins_of.get(name, {})) - outputs
                if not short.startswith("TIE") and not inputs:
                    problems.append(f"{name} has no tied input")
                    ok = False
            if tie_net is not None:
                strays = [f"{inst}/{pin}" for inst, pin in design["nets"].get(tie_net, [])
                          if not inst.startswith(f"{cluster}_{letter}")]
                if strays:
                    problems.append(f"{tie_net} reaches {', '.join(strays[:3])}")
                    ok = False
        if boxes:
            x0, y0 = min(b[0] for b in boxes), min(b[1] for b in boxes)
            x1, y1 = max(b[2] for b in boxes), max(b[3] for b in boxes)
            centres[cluster] = ((x0 + x1) / 2, (y0 + y1) / 2)
            off = ((x0 + x1) / 2 - float(x), (y0 + y1) / 2 - float(y))
            if (off[0] ** 2 + off[1] ** 2) ** 0.5 > 12.0 + 1e-6:
                problems.append(f"{cluster} stands {(off[0] ** 2 + off[1] ** 2) ** 0.5:.1f} um from its planned centre")
                ok = False
        if ok:
            complete[region] = complete.get(region, 0) + 1
    unknown = sorted(set(used) - spares)
    found.expect(not unknown, "spares", f"{len(used)} spares used by a change, {len(unknown)} of them not spares" + such_as(unknown))
    known = {f"{prefix}{number:02d}_" for number in range(1, len(sites) + 1)}
    strays = sorted(name for name in spares if name[:len(prefix) + 3] not in known)
    found.expect(not strays, "spares", f"{len(strays)} spare cells outside the plan" + such_as(strays))
    for region in sorted(expected):
        found.expect(complete.get(region, 0) == expected[region], "spares",
                     f"{complete.get(region, 0)} of {expected[region]} clusters complete, fixed and tied in the {region} region")
    found.expect(not problems, "spares", f"{len(problems)} faults in the clusters" + such_as(problems))

    # None in a chain: no spare is a scan flip-flop or is reached by a chain
    scanned = [name for name in spares if components[name][0] in scan_masters
               or any(pin in ("SI", "SE") for pin in pins_of.get(name, {}))]
    spare_flops = [name for name in spares if "DFF" in components[name][0]]
    found.expect(not scanned, "spares", f"{len(spare_flops)} spare flip-flops, {len(scanned)} of them scan cells or on a chain"
                 + such_as(scanned))

    # Reach from every register of the level to the nearest cluster centre,
    # and the area share, on the final layout only: before legalization
    # registers may stand over the macros, and the back end adds cells
    if not final:
        print("info: spares: reach and area share are judged on the final layout (check-spares)")
    registers = [name for name, (master, place) in components.items()
                 if place and name not in spares and re.match(r"(SDF|DFF|DHL|DLL)", master)]
    worst, worst_name = 0.0, None
    points = list(centres.values())
    for name in registers:
        master, place = components[name]
        width, height = sizes[master]
        x, y = place[1] / dbu + width / 2, place[2] / dbu + height / 2
        distance = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in points) if points else float("inf")
        if distance > worst:
            worst, worst_name = distance, name
    if final:
        found.expect(registers and worst <= reach, "spares",
                     f"every one of {len(registers)} registers within {worst:.1f} um of a cluster centre ({worst_name}), reach {reach:g} um")

    # Share of the standard-cell area
    cell_area = sum(sizes[master][0] * sizes[master][1] for name, (master, _) in components.items()
                    if master in sizes and master not in library["blocks"] and not master.startswith(("FILLER", "TAPCELL", "DECAP")))
    spare_area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in spares)
    share = spare_area / cell_area if cell_area else 0.0
    if not final:
        print(f"info: spares: {spare_area:.2f} um2, {share:.2%} of {cell_area:,.1f} um2 of standard cells in this layout")
        return
    found.expect(0.01 <= share <= 0.03, "spares",
                 f"{len(spares)} spare cells, {spare_area:.2f} um2, {share:.2%} of {cell_area:,.1f} um2 of standard cells, plan 1% to 3%")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to its floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="*", help="RTL of the level, for the chains through hardened blocks")
    parser.add_argument("--blocks", nargs="*", help="settings of the hardened blocks, for their scan ports")
    parser.add_argument("--max-channel", type=float, help="widest channel between tiles in um")
    parser.add_argument("--spares-only", action="store_true", help="the spare clusters alone, as on the final layout")
    parser.add_argument("--used", help="spares taken by a change, one name a line")
    args = parser.parse_args()
    try:
        return check(args)
    except (OSError, KeyError, ValueError, AttributeError, IndexError, subprocess.CalledProcessError) as error:
        print(f"FAIL: the check could not run: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
