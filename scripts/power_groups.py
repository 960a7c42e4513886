#!/usr/bin/env python3
# ============================================================================
# power_groups.py    Power at TT by stage group and unit
# ============================================================================

import argparse
import csv
import glob
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

LABEL = "power groups"
PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*\n", re.M)
CLOCK_TREE = "clock tree (buffers, inverters, ICGs)"
UNREACHED = "logic reaching no register"
OTHER = "other registers"
OTHER_PORTS = "other outputs (scan)"

# Register groups of the tile, by instance name: the stage table of the
# specification, section 3.1, then the side lines of the RTL
TILE_GROUPS = [
    ("stage 0, beat registers and decode", r"beat_"),
    ("stage 1, held j, slot select, differences", r"u_slots\.(held_|select_|difference_)"),
    ("stage 2, narrowing", r"u_geometry\.pair_"),
    ("stage 3, squares", r"u_geometry\.square_"),
    ("stage 4, r2 + EPS2, argument u", r"u_geometry\.(softened_sum|fraction_r2|r2_)"),
    ("stage 5, cutoff, leading one, fraction t", r"u_soft\.normalized_"),
    ("stages 6-19, softened term", r"u_soft\.gen_horner"),
    ("stages 10-19, correction", r"u_correct\."),
    ("stages 19-22, kernel", r"u_kernel\."),
    ("stages 22-25, force products", r"u_force\."),
    ("stage 26, accumulators", r"u_accumulate\.(ring|reaction)"),
    ("difference delay line", r"u_difference_delay\."),
    ("argument delay", r"u_argument_delay\."),
    ("flag delay, valid and live chains", r"(u_flag_delay\.|valid_chain|live_chain)"),
    ("slots and drains", r"(u_slots\.(active_|shadow_|gen_shadow)|u_accumulate\.(gen_drain|drain_)|drain_line)"),
    ("configuration", r"(rc2|eps2|shift|ushift|pexp|fscale|coef\d)\["),
    ("result register", r"res_"),
    ("reset register", r"reset_n"),
]

# Units of the top, by instance name: the units table of the specification,
# section 4.1, then the core's own registers and the reset distribution
TOP_GROUPS = [
    ("register file", r"u_regfile\."),
    ("crossings", r"(u_cdc\.|u_reset_sync\.)"),
    ("scheduler", r"u_core\.u_(plan|pass|pairs|run)\."),
    ("particle intake", r"u_core\.u_intake\."),
    ("banks (logic)", r"u_core\.u_banks\."),
    ("broadcast trunks", r"u_core\.gen_row\[\d+\]\.u_trunk\."),
    ("reduction chains", r"u_core\.u_(reduce_north|reduce_south|join)\."),
    ("read-modify-write", r"u_core\.u_(rmw|wbline)\."),
    ("force output", r"u_core\.u_(readout|force_out)\."),
    ("core's own registers", r"u_core\."),
    ("reset distribution", r"(core_rst_n|tile_rst_n)"),
]

# Output ports and block pins as endpoints
TOP_PORTS = [("register file", r"(s_axi_|irq)"), ("scheduler", r"creq_"), ("particle intake", r"part_"),
             ("force output", r"force_")]
TILE_PORTS = [("result register", r"res_")]
TILE_PINS = [("broadcast trunks", r"bc_"), ("reset distribution", r"rst_n")]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

def cell_views(folder):
    """Output pins and sequential flag of each cell model, by RVT name."""
    views = {}
    for path in netlist.cell_models(folder):
        with open(path) as stream:
            text = re.sub(r"//[^\n]*", "", stream.read())
        for name, body in re.findall(r"\bmodule\s+(\w+)\s*(?:\([^)]*\))?\s*;(.*?)\bendmodule", text, re.S):
            outputs = set()
            for names in re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body):
                outputs.update(item.strip() for item in names.split(","))
            views[name] = (outputs, bool(re.search(r"\baltos_(dff|latch)", body)))
    if not views:
        raise CheckError(f"no cell model in {folder}")
    return views


def block_outputs(path):
    """Output ports of a behavioural model with ANSI ports."""
    with open(path) as stream:
        text = stream.read()
    return set(re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", text))


def read_module(path, top, work):
    """The top module of a netlist, read without its physical cells."""
    with open(path) as stream:
        text = PHYSICAL.sub("", stream.read())
    copy = os.path.join(work, os.path.basename(path) + ".logic.v")
    with open(copy, "w") as stream:
        stream.write(text)
    modules = netlist.read(copy)
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    return modules


def group_of(name, rules, fallback):
    for group, pattern in rules:
        if re.match(pattern, name):
            return group
    return fallback


# ----------------------------------------------------------------------------
# Groups of every instance
# ----------------------------------------------------------------------------

def classify(module, views, blocks, clocks, register_rules, port_rules, pin_rules):
    """Share of each group in each instance.

    Registers and macros take the group of their name. Clock-tree cells are
    those on the clock nets from the clock ports to the registers' clocks.
    Every other cell is combinational and shares its power among the groups
    of the registers that its output reaches first, through combinational
    cells only, in proportion to the count of such registers in each group.
    An ICG's enable reaches the registers that the ICG clocks.
    """
    nets = netlist.Nets(module)
    kinds = {}
    outputs = {}
    for inst in module.instances:
        master = netlist.FLAVOURS.sub("_ASAP7_75t_R", inst.master)
        if inst.master in blocks:
            kinds[inst.name] = "macro"
            outputs[inst.name] = blocks[inst.master]
        elif master in views:
            pins, sequential = views[master]
            kinds[inst.name] = "icg" if master.startswith("ICG") else "register" if sequential else "logic"
            outputs[inst.name] = pins
        else:
            raise CheckError(f"no model of cell {inst.master} ({inst.name})")
    instances = {inst.name: inst for inst in module.instances}

    def output_nets(inst):
        return [nets.find(bit) for pin in outputs[inst.name] for bit in inst.pins.get(pin, [])]

    def loads(net):
        return [(inst, pin) for inst, pin, _ in nets.on(net) if pin not in outputs[inst.name]]

    # Clock tree
    tree = set()
    pending = [nets.find(bit) for port in clocks for bit in module.bits(port)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads(net):
            kind = kinds[inst.name]
            inputs = [name for name in inst.pins if name not in outputs[inst.name]]
            if (kind == "logic" and len(inputs) == 1) or (kind == "icg" and pin == "CLK"):
                tree.add(inst.name)
                pending += output_nets(inst)
            elif kind == "logic":
                raise CheckError(f"{inst.name} ({inst.master}) takes a clock net on its pin {pin}")

    def gated(icg):
        """Registers and macros clocked through an ICG."""
        found = set()
        pending = output_nets(icg)
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for inst, pin in loads(net):
                if inst.name in tree:
                    pending += output_nets(inst)
                elif kinds[inst.name] in ("register", "macro"):
                    found.add(("register", inst.name))
        return found

    # Endpoints
    register_group = {}
    for inst in module.instances:
        if kinds[inst.name] in ("register", "macro"):
            register_group[inst.name] = group_of(inst.name, register_rules, OTHER)
    index = {}
    masks = {}

    def endpoint(key, group):
        if key not in index:
            index[key] = len(index)
            masks[group] = masks.get(group, 0) | (1 << index[key])
        return 1 << index[key]

    gates = {}
    direct = {}
    successors = {}
    logic = [inst for inst in module.instances if kinds[inst.name] == "logic" and inst.name not in tree]
    ports = {}
    for port in module.ports:
        if module.directions.get(port) == "output":
            for bit in module.bits(port):
                ports.setdefault(nets.find(bit), []).append(bit)
    for inst in logic:
        bits = 0
        following = set()
        for net in output_nets(inst):
            for bit in ports.get(net, []):
                bits |= endpoint(("port", bit), group_of(bit, port_rules, OTHER_PORTS))
            for load, pin in loads(net):
                kind = kinds[load.name]
                if kind == "logic" and load.name not in tree:
                    following.add(load.name)
                elif kind == "icg":
                    if load.name not in gates:
                        gates[load.name] = 0
                        for key in gated(load):
                            gates[load.name] |= endpoint(key, register_group[key[1]])
                    bits |= gates[load.name]
                elif kind == "macro" and load.master == "srf_tile":
                    bits |= endpoint(("pin", load.name, pin), group_of(pin, pin_rules, OTHER_PORTS))
                elif kind in ("register", "macro"):
                    bits |= endpoint(("register", load.name), register_group[load.name])
        direct[inst.name] = bits
        successors[inst.name] = following

    # Reverse topological order over the combinational cells
    order = []
    incoming = {name: 0 for name in direct}
    for name, following in successors.items():
        for target in following:
            incoming[target] += 1
    ready = [name for name, count in incoming.items() if count == 0]
    while ready:
        name = ready.pop()
        order.append(name)
        for target in successors[name]:
            incoming[target] -= 1
            if incoming[target] == 0:
                ready.append(target)
    if len(order) != len(direct):
        raise CheckError(f"{len(direct) - len(order)} combinational cells on loops")
    reached = {}
    for name in reversed(order):
        bits = direct[name]
        for target in successors[name]:
            bits |= reached[target]
        reached[name] = bits

    # Shares
    shares = {}
    for inst in module.instances:
        kind = kinds[inst.name]
        if inst.name in tree or kind == "icg":
            shares[inst.name] = {CLOCK_TREE: 1.0}
        elif kind in ("register", "macro"):
            shares[inst.name] = {register_group[inst.name]: 1.0}
        else:
            counts = {group: (reached[inst.name] & mask).bit_count() for group, mask in masks.items()}
            total = sum(counts.values())
            if total == 0:
                shares[inst.name] = {UNREACHED: 1.0}
            else:
                shares[inst.name] = {group: count / total for group, count in counts.items() if count}
    others = sorted(name for name, group in register_group.items() if group == OTHER and kinds[name] == "register")
    return shares, others, len(tree)


# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

def read_power(path):
    """Total power of each instance, in mW."""
    with open(path) as stream:
        return {row["instance"]: float(row["total_w"]) * 1e3 for row in csv.DictReader(stream, delimiter="\t")}


def by_group(shares, power, label):
    """Power of each group, and the part of it from cells split between groups."""
    sums = {}
    split = 0.0
    missing = [name for name in shares if name not in power]
    if missing:
        raise CheckError(f"{label}: {len(missing)} instances of the netlist have no power, such as {missing[0]}")
    for name, value in power.items():
        if name not in shares:
            if value != 0.0:
                raise CheckError(f"{label}: {name} has {value:.6f} mW and is not a logic cell of the netlist")
            continue
        for group, share in shares[name].items():
            sums[group] = sums.get(group, 0.0) + share * value
        if len(shares[name]) > 1:
            split += value
    if abs(sum(sums.values()) - sum(power.values())) > 1e-6 * max(1.0, sum(power.values())):
        raise CheckError(f"{label}: groups add up to {sum(sums.values()):.4f} mW, instances {sum(power.values()):.4f}")
    print(f"{label}: {sum(power.values()):.3f} mW, of which {split:.3f} mW in cells that reach several groups")
    return sums


def write_table(path, header, rows):
    with open(path, "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(widths[0]) if column == 0 else cell.rjust(widths[column])
                        for column, cell in enumerate(row)))
    print(f"table: {path}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-bench", required=True, help="instances.tsv of the tile's own workload")
    parser.add_argument("--engine", required=True, help="folder of the engine power run")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-instances", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    views = cell_views(args.cells)
    sram = os.path.splitext(os.path.basename(args.sram_model))[0]

    # Tile
    tile_modules = read_module(args.tile_netlist, "srf_tile", args.work)
    tile = tile_modules["srf_tile"]
    shares, others, tree = classify(tile, views, {}, ["clk"], TILE_GROUPS, TILE_PORTS, [])
    print(f"tile: {len(tile.instances)} cells, {tree} on the clock tree, "
          f"{len(others)} registers in no group{': ' + ' '.join(others[:8]) if others else ''}")
    bench = by_group(shares, read_power(args.tile_bench), args.tile_bench)
    workloads = {}
    for path in sorted(glob.glob(os.path.join(args.engine, "timer", "u_tile*", "instances.tsv"))):
        workloads[os.path.basename(os.path.dirname(path))] = by_group(shares, read_power(path), path)
    if not workloads:
        raise CheckError(f"no tile of the top's workload in {args.engine}/timer")
    names = sorted(workloads, key=lambda name: int(re.sub(r"\D", "", name) or 0))

    groups = [group for group, _ in TILE_GROUPS] + [OTHER, OTHER_PORTS, CLOCK_TREE, UNREACHED]
    header = ["group", "bench_mw", "bench_pct", "workload_sum_mw", "workload_mean_mw", "workload_pct"] + \
        [f"{name}_mw" for name in names]
    rows = []
    bench_total = sum(bench.values())
    workload_total = sum(sum(values.values()) for values in workloads.values())
    for group in groups + ["total"]:
        if group == "total":
            first = bench_total
            each = [sum(workloads[name].values()) for name in names]
        else:
            first = bench.get(group, 0.0)
            each = [workloads[name].get(group, 0.0) for name in names]
        if group in (OTHER, OTHER_PORTS, UNREACHED) and first == 0.0 and not any(each):
            continue
        rows.append([group, f"{first:.3f}", f"{100.0 * first / bench_total:.1f}", f"{sum(each):.3f}",
                     f"{sum(each) / len(each):.3f}", f"{100.0 * sum(each) / workload_total:.1f}"]
                    + [f"{value:.3f}" for value in each])
    write_table(os.path.join(args.work, "tile_groups.tsv"), header, rows)

    # Top
    macros = {}
    for path in args.config:
        with open(path, "rb") as stream:
            macros.update(tomllib.load(stream).get("power", {}).get("macro_mw", {}))
    blocks = {"srf_tile": {name for name, kind in tile.directions.items() if kind == "output"},
              sram: block_outputs(args.sram_model)}
    top_modules = read_module(args.top_netlist, "srf_top", args.work)
    top = top_modules["srf_top"]
    shares, others, tree = classify(top, views, blocks, ["clk", "aclk"], TOP_GROUPS, TOP_PORTS, TILE_PINS)
    tiles = [inst.name for inst in top.instances if inst.master == "srf_tile"]
    srams = [inst.name for inst in top.instances if inst.master == sram]

    # The macros' own power apart; the logic into them stays with their unit.
    for name in tiles:
        shares[name] = {"tiles": 1.0}
    for name in srams:
        shares[name] = {"SRAMs (Liberty)": 1.0}
    print(f"top: {len(top.instances)} cells, {tree} on the clock trees, {len(srams)} SRAMs, {len(tiles)} tiles, "
          f"{len(others)} registers in no group{': ' + ' '.join(others[:8]) if others else ''}")
    units = by_group(shares, read_power(args.top_instances), args.top_instances)
    units["SRAMs (configured figure)"] = len(srams) * macros.get(sram, 0.0)
    units["tiles"] = len(tiles) * macros["srf_tile"]

    engine_table = os.path.join(args.engine, "engine_power.tsv")
    measured = None
    if os.path.isfile(engine_table):
        with open(engine_table) as stream:
            measured = sum(float(row["total_mw"]) for row in csv.DictReader(stream, delimiter="\t")
                           if re.fullmatch(r"u_tile\d+", row["part"]))

    header = ["unit", "signoff_mw", "signoff_pct", "with_workload_tiles_mw"]
    rows = []
    total = sum(units.values())
    order = [group for group, _ in TOP_GROUPS] + [OTHER, OTHER_PORTS, CLOCK_TREE, UNREACHED, "SRAMs (Liberty)",
                                                   "SRAMs (configured figure)", "tiles", "total"]
    for group in order:
        value = total if group == "total" else units.get(group, 0.0)
        if group in (OTHER, OTHER_PORTS, UNREACHED) and value == 0.0:
            continue
        if measured is None:
            alternative = ""
        elif group == "tiles":
            alternative = f"{measured:.3f}"
        elif group == "total":
            alternative = f"{total - units['tiles'] + measured:.3f}"
        else:
            alternative = f"{value:.3f}"
        label = f"tiles ({len(tiles)} x {macros['srf_tile']} mW configured)" if group == "tiles" else group
        rows.append([label, f"{value:.3f}", f"{100.0 * value / total:.1f}", alternative])
    write_table(os.path.join(args.work, "top_units.tsv"), header, rows)
    print(f"PASS {LABEL}: tile {bench_total:.2f} mW on its bench, {workload_total:.2f} mW in {len(names)} tiles "
          f"under the top's workload; top {total:.2f} mW as sign-off counts it")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, netlist.NetlistError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {LABEL}: {error}")
        sys.exit(1)
