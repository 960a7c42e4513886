#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py    Placed design against floorplan and scan targets
# ============================================================================

import argparse
import re
import subprocess
import sys
import tomllib


# ----------------------------------------------------------------------------
# Inputs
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


def read_lef(paths):
    """Size of each macro, and the names of the blocks."""
    sizes, blocks, macro = {}, set(), None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"] and macro:
                blocks.add(macro)
    return sizes, blocks


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins and nets of a DEF file."""
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        words = stripped.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in re.findall(r"-?\d+", stripped)]
            design["die"] = numbers[:4]
        elif words[0] == "ROW":
            design.setdefault("rows", []).append((int(words[3]), int(words[4])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section:
            statement += " " + stripped
            if stripped.endswith(";"):
                parse_statement(design, section, statement.strip())
                statement = ""
    return design


def parse_statement(design, section, text):
    if not text.startswith("-"):
        return
    words = text.split()
    name = unescape(words[1])
    if section == "COMPONENTS":
        master = words[2]
        match = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        place = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
        design["components"][name] = (master, place)
    elif section == "PINS":
        net = re.search(r"\+ NET (\S+)", text).group(1)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        special = "+ SPECIAL" in text
        design["pins"][name] = {"net": unescape(net), "layers": [layer[0] for layer in layers],
                                "places": [(int(x), int(y)) for x, y in places], "special": special}
    elif section == "NETS":
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text)]
    elif section == "SPECIALNETS":
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW|\+ RECT|\+ POLYGON) (M\d+|V\d+)", text))


def synthesized_area(netlist, sizes):
    area = 0.0
    for line in open(netlist):
        match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s", line)
        if match and match.group(1) in sizes:
            width, height = sizes[match.group(1)]
            area += width * height
    return area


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
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else None


def check(args):
    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    design = read_def(args.def_file)
    sizes, blocks = read_lef(args.lef)
    found = Findings()
    dbu = design["dbu"]

    # Outline and utilization
    die = [value / dbu for value in design["die"]]
    row_height = sizes.get(settings.get("site"), (0, 0.27))[1]
    row_ys = sorted(y for _, y in design["rows"])
    row_xs = sorted(x for x, _ in design["rows"])
    core = [row_xs[0] / dbu, row_ys[0] / dbu, 0, row_ys[-1] / dbu + row_height]
    site_width = sizes[settings["site"]][0] if settings.get("site") in sizes else 0.054
    row_sites = max(int(re.search(r"DO (\d+)", line).group(1)) for line in open(args.def_file) if line.startswith("ROW "))
    core[2] = core[0] + row_sites * site_width
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_area = core_width * core_height

    target = float(settings["utilization"])
    start = synthesized_area(args.netlist, sizes) / core_area
    found.expect(abs(start - target) <= 0.01, "utilization",
                 f"synthesized cells fill {start:.1%} of the core, target {target:.0%}")
    aspect = core_height / core_width
    wanted_aspect = float(settings["aspect_ratio"])
    found.expect(abs(aspect / wanted_aspect - 1) <= 0.05, "aspect",
                 f"core {core_width:.2f} x {core_height:.2f} um, height over width {aspect:.3f}, target {wanted_aspect:g}")

    placed_area = 0.0
    for name, (master, place) in design["components"].items():
        if master in sizes:
            placed_area += sizes[master][0] * sizes[master][1]
    print(f"info: placed cells fill {placed_area / core_area:.1%} of the core")

    # Keep-outs: every cell inside the core, clear of the die margin
    margin = float(settings["core_margin"])
    found.expect(abs(core[0] - margin) < 1e-6 and abs(core[1] - margin) < 1e-6
                 and abs(die[2] - core[2] - margin) < 1e-6 and abs(die[3] - core[3] - margin) < 1e-6,
                 "keep-out", f"core {margin:g} um inside the die on every side")
    outside = []
    for name, (master, place) in design["components"].items():
        if not place or master not in sizes:
            continue
        x, y = place[1] / dbu, place[2] / dbu
        width, height = sizes[master]
        if place[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            outside.append(name)
    found.expect(not outside, "keep-out", f"{len(outside)} cells outside the core" + (f", such as {outside[0]}" if outside else ""))

    # Pin sides and layers
    edges = tcl_list(settings["pin_edges"])
    rules = list(zip(edges[0::2], edges[1::2]))
    top_layer = layer_number(settings["top_layer"])
    pin_layers = {settings["pin_layer"], settings.get("side_pin_layer", settings["pin_layer"])}
    wrong_edge, wrong_layer = [], []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        for x, y in pin["places"]:
            x, y = x / dbu, y / dbu
            edge = min((("north", die[3] - y), ("south", y - die[1]), ("west", x - die[0]), ("east", die[2] - x)), key=lambda pair: pair[1])[0]
            wanted = next((side for pattern, side in rules if re.fullmatch(pattern.replace("*", ".*"), name)), None)
            if wanted != edge:
                wrong_edge.append(f"{name} on {edge}")
        for layer in pin["layers"]:
            if layer not in pin_layers or layer_number(layer) > top_layer:
                wrong_layer.append(f"{name} on {layer}")
    found.expect(not wrong_edge, "pin sides", f"{len(wrong_edge)} signal pins off their edge" + (f", such as {wrong_edge[0]}" if wrong_edge else ""))
    found.expect(not wrong_layer, "pin layers", f"{len(wrong_layer)} signal pins off {' and '.join(sorted(pin_layers))}" + (f", such as {wrong_layer[0]}" if wrong_layer else ""))

    # Clock at the centre of its edge
    clock = design["pins"].get("clk")
    if clock:
        x = clock["places"][0][0] / dbu
        centre = (die[0] + die[2]) / 2
        found.expect(abs(x - centre) <= 1.0, "clock pin", f"clk at {x:.2f} um, edge centre {centre:.2f} um")

    # Supply pins and routing layers against the limits
    routing = limits.get("routing", {})
    found.expect(settings["top_layer"] == routing.get("top_layer"), "routing layers",
                 f"flow routes to {settings['top_layer']}, limit {routing.get('top_layer')}")
    supply_layers = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    found.expect(supply_layers == {settings["supply_pin_layer"]} and settings["supply_pin_layer"] == routing.get("top_supply_layer"),
                 "supply pins", f"on {sorted(supply_layers)}, setting {settings['supply_pin_layer']}, limit {routing.get('top_supply_layer')}")
    above = sorted(layer for layer in design["special_layers"] if layer.startswith("M") and layer_number(layer) > layer_number(routing.get("top_supply_layer", "M9")))
    found.expect(not above, "grid layers", f"supply wires above {routing.get('top_supply_layer')}: {above or 'none'}")

    # Macro orientation
    allowed = tcl_list(settings.get("macro_orientations", ""))
    orientations = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}
    allowed_def = {orientations.get(item, item) for item in allowed}
    macros = [(name, place) for name, (master, place) in design["components"].items() if master in blocks]
    wrong = [name for name, place in macros if not place or place[3] not in allowed_def or place[0] not in ("FIXED", "FIRM", "COVER")]
    found.expect(not wrong, "macros", f"{len(macros)} macros, {len(wrong)} misplaced or in another orientation" + (f", such as {wrong[0]}" if wrong else ""))

    # Scan chains
    check_chains(design, settings, found)

    for line in found.passes:
        print(f"pass: {line}")
    for line in found.faults:
        print(f"FAIL: {line}")
    print(f"{len(found.passes)} passed, {len(found.faults)} failed")
    return 1 if found.faults else 0


def check_chains(design, settings, found):
    twins = tcl_list(settings["scan_twins"])
    plain, scan = set(twins[0::2]), set(twins[1::2])

    def kind(master):
        return master.split("_ASAP7")[0]

    flops = {name for name, (master, _) in design["components"].items() if kind(master) in scan}
    left = [name for name, (master, _) in design["components"].items() if kind(master) in plain]
    found.expect(not left, "scan swap", f"{len(left)} plain flip-flops left" + (f", such as {left[0]}" if left else ""))

    # Net of each pin, and the pins on each net
    net_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            net_of[pin] = net
    for name, pin in design["pins"].items():
        net_of[("PIN", name)] = pin["net"]

    enable = settings["scan_enable"]
    enable_net = design["pins"][enable]["net"] if enable in design["pins"] else None

    # Buffers and inverters that repair may put on scan nets
    inverting = ("INV", "CKINV")
    passing = inverting + ("BUF", "HB")

    def loads(net, wanted):
        """Pins named wanted that the net reaches directly or through
        buffers and inverters, and each net reached with its inversion."""
        found, seen, frontier = [], {}, [(net, False)]
        for _ in range(12):
            following = []
            for current, inverted in frontier:
                if current is None or current in seen:
                    continue
                seen[current] = inverted
                for inst, pin in design["nets"].get(current, []):
                    master = design["components"].get(inst, ("",))[0]
                    if (inst, pin) == wanted or (wanted[0] == "*" and pin == wanted[1] and inst in flops):
                        found.append(inst)
                    elif pin == "A" and master.startswith(passing):
                        following.append((net_of.get((inst, "Y")), inverted != master.startswith(inverting)))
            frontier = following
        return found, seen

    visited = set()
    for chain in tcl_list(settings["scan_chains"]):
        source, sink = chain.split()[:2]
        net = design["pins"][source]["net"]
        order = []
        while True:
            members, _ = loads(net, ("*", "SI"))
            if len(members) != 1 or members[0] in visited:
                break
            visited.add(members[0])
            order.append(members[0])
            net = net_of.get((members[0], "QN"))
        _, nets = loads(net, ("PIN", sink))
        reached = design["pins"][sink]["net"] in nets
        found.expect(reached, "scan chain", f"{source} to {sink} through {len(order)} flops, {'reaches' if reached else 'does not reach'} {sink}")
        _, enabled = loads(enable_net, ("", ""))
        ungated = [flop for flop in order if enabled.get(net_of.get((flop, "SE")), True)]
        found.expect(not ungated, "scan enable", f"{len(ungated)} flops of the chain without {enable}, true, on SE")
    found.expect(visited == flops, "scan chains", f"{len(visited)} of {len(flops)} scan flops on a chain")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design to its floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        return check(args)
    except (OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL: the check could not run: {error!r}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
