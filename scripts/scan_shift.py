#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

BUFFERS = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTERS = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------

def is_scan_flop(inst):
    return "SI" in inst.pins and "SE" in inst.pins


def next_stops(nets, net, ports, blocks):
    """Chain elements reached from a net through buffers and inverters."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ports:
            stops.append(("port", current, inverted))
        for inst, pin, _ in nets.on(current):
            if is_scan_flop(inst) and pin == "SI":
                stops.append(("flop", inst, inverted))
            elif inst.master in blocks and pin == "scan_in":
                stops.append(("block", inst, inverted))
            elif pin == "A" and BUFFERS.match(inst.master):
                pending.append((nets.find(netlist.pin_net(inst, "Y")), inverted))
            elif pin == "A" and INVERTERS.match(inst.master):
                pending.append((nets.find(netlist.pin_net(inst, "Y")), inverted ^ 1))
    return stops


def trace_chains(module, blocks):
    """Length and polarity of each chain from scan_in[c] to scan_out[c]."""
    nets = netlist.Nets(module)
    inputs = module.bits("scan_in")
    outputs = [nets.find(bit) for bit in module.bits("scan_out")]
    if "scan_in" not in module.directions or len(inputs) != len(outputs):
        raise ChainError(f"{module.name}: scan_in and scan_out missing or of different widths")

    chains = []
    visited = set()
    for index, (start, end) in enumerate(zip(reversed(inputs), reversed(outputs))):
        net = nets.find(start)
        length = 0
        polarity = 0
        members = 0
        while True:
            stops = next_stops(nets, net, set(outputs), blocks)
            if len(stops) != 1:
                names = ", ".join(stop[1] if stop[0] == "port" else stop[1].name for stop in stops) or "nothing"
                raise ChainError(f"chain {index}: after {length} flops the chain reaches {names}")
            kind, where, inverted = stops[0]
            polarity ^= inverted
            if kind == "port":
                if where != end:
                    raise ChainError(f"chain {index}: ends at {where}, not at {end}")
                break
            if where.name in visited:
                raise ChainError(f"chain {index}: {where.name} is reached twice")
            visited.add(where.name)
            members += 1
            if kind == "flop":
                length += 1
                polarity ^= 1
                net = nets.find(netlist.pin_net(where, "QN"))
            else:
                block_length, block_polarity = blocks[where.master]
                length += block_length
                polarity ^= block_polarity
                net = nets.find(netlist.pin_net(where, "scan_out"))
        chains.append({"length": length, "polarity": polarity, "members": members})

    loose = [inst.name for inst in module.instances if is_scan_flop(inst) and inst.name not in visited]
    if loose:
        raise ChainError(f"{len(loose)} scan flops are on no chain, such as {loose[0]}")
    return chains


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(module, chains, clocks, high, extra):
    total = max(chain["length"] for chain in chains) + extra
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name in module.ports:
        lines.append(f"  logic [{module.width(name) - 1}:0] {name};")
    lines += ["", f"  {module.name} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for name in module.ports))
    lines += ["  );", ""]

    count = len(chains)
    lines += [
        f"  localparam int CHAINS = {count};",
        f"  localparam int TOTAL  = {total};",
        f"  int length   [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
        f"  bit polarity [CHAINS] = '{{{', '.join(str(chain['polarity']) for chain in chains)}}};",
        "  bit sent [CHAINS][TOTAL];",
        "  int compared [CHAINS];",
        "  int wrong [CHAINS];",
        "  int unknown [CHAINS];",
        "  int first_wrong [CHAINS];",
        "  logic [31:0] state [CHAINS];",
        "",
        "  // Shift clocks at 100 MHz",
        "  initial begin",
    ]
    lines += [f"    {clock} = 1'b0;" for clock in clocks]
    lines += ["    forever begin", "      #5;"]
    lines += [f"      {clock} = ~{clock};" for clock in clocks]
    lines += ["    end", "  end", ""]

    lines += ["  // Other inputs held, resets inactive", "  initial begin"]
    for name in module.ports:
        if module.directions.get(name) != "input" or name in clocks or name == "scan_in":
            continue
        value = "'1" if name in high or name == "scan_en" else "'0"
        lines.append(f"    {name} = {value};")
    lines += ["    scan_in = '0;", "  end", ""]

    lines += [
        "  // Pattern in at each falling edge, output read just before it",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      state[chain] = 32'h1234_5679 + 32'h9e37_79b9 * chain;",
        "      compared[chain] = 0;",
        "      wrong[chain] = 0;",
        "      unknown[chain] = 0;",
        "      first_wrong[chain] = -1;",
        "    end",
        "    for (int cycle = 0; cycle < TOTAL; cycle++) begin",
        f"      @(negedge {clocks[0]});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= length[chain]) begin",
        "          compared[chain]++;",
        "          if ($isunknown(scan_out[chain])) begin",
        "            unknown[chain]++;",
        "          end else if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ polarity[chain])) begin",
        "            wrong[chain]++;",
        "          end",
        "          if ((scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ polarity[chain])) && first_wrong[chain] < 0) begin",
        "            first_wrong[chain] = cycle;",
        "          end",
        "        end",
        "        state[chain] = state[chain] ^ (state[chain] << 13);",
        "        state[chain] = state[chain] ^ (state[chain] >> 17);",
        "        state[chain] = state[chain] ^ (state[chain] << 5);",
        "        sent[chain][cycle] = state[chain][0];",
        "        scan_in[chain] = state[chain][0];",
        "      end",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        '      $display("chain %0d length %0d compared %0d wrong %0d unknown %0d first %0d",',
        "               chain, length[chain], compared[chain], wrong[chain], unknown[chain], first_wrong[chain]);",
        "    end",
        '    $display("scan shift ended");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--high", nargs="*", default=["rst_n", "aresetn"])
    parser.add_argument("--extra", type=int, default=200)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    label = f"scan shift {args.top}"

    try:
        os.makedirs(args.work, exist_ok=True)
        blocks = {}
        block_files = []
        for entry in args.block:
            name, path = entry.split("=", 1)
            block = netlist.read(path)[name]
            block_chains = trace_chains(block, {})
            if len(block_chains) != 1:
                raise ChainError(f"block {name} has {len(block_chains)} chains, not one")
            blocks[name] = (block_chains[0]["length"], block_chains[0]["polarity"])
            block_files.append(os.path.join(args.work, f"{name}.v"))
            netlist.one_flavour(path, block_files[-1])
            print(f"block {name}: one chain of {blocks[name][0]} flops, polarity {blocks[name][1]}")

        module = netlist.read(args.netlist)[args.top]
        chains = trace_chains(module, blocks)
        for index, chain in enumerate(chains):
            print(f"chain {index}: {chain['length']} flops in {chain['members']} elements, polarity {chain['polarity']}")

        design = os.path.join(args.work, f"{args.top}.v")
        netlist.one_flavour(args.netlist, design)
        bench = os.path.join(args.work, "scan_shift_tb.sv")
        with open(bench, "w") as stream:
            stream.write(testbench(module, chains, args.clocks, args.high, args.extra))
        cells = netlist.cell_models(args.cells)

        command = shlex.split(args.simulator) + [bench, design] + block_files + args.models + cells
        with open(os.path.join(args.work, "command"), "w") as stream:
            stream.write(shlex.join(command) + "\n")
        result = subprocess.run(command, cwd=os.getcwd(), capture_output=True, text=True, timeout=args.timeout)
        log = result.stdout + result.stderr
        with open(os.path.join(args.work, "simulation.log"), "w") as stream:
            stream.write(log)
    except (ChainError, netlist.NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {label}: {error}")
        return 1
    except subprocess.TimeoutExpired:
        print(f"FAIL {label}: simulation ran past {args.timeout} s")
        return 1

    # Judgement
    found = {int(match[0]): tuple(map(int, match[1:])) for match in
             re.findall(r"^chain (\d+) length (\d+) compared (\d+) wrong (\d+) unknown (\d+) first (-?\d+)", log, re.M)}
    failures = []
    if result.returncode != 0 or "scan shift ended" not in log:
        failures.append(f"simulation exited {result.returncode} without its closing line; see {args.work}/simulation.log")
    for index, chain in enumerate(chains):
        if index not in found:
            failures.append(f"chain {index} has no result line")
            continue
        length, compared, wrong, unknown, first = found[index]
        print(f"chain {index}: {compared} bits compared after {length} cycles, {wrong} wrong, {unknown} unknown")
        if length != chain["length"]:
            failures.append(f"chain {index} was simulated with {length} flops, not {chain['length']}")
        elif compared < args.extra or wrong or unknown:
            failures.append(f"chain {index} shifted {wrong + unknown} of {compared} bits wrongly, first at cycle {first}")

    flops = sum(chain["length"] for chain in chains)
    if failures:
        print(f"FAIL {label}: " + "; ".join(failures))
        return 1
    plural = "s" if len(chains) > 1 else ""
    print(f"PASS {label}: {flops} flops on {len(chains)} chain{plural}, each pattern out after exactly its length")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL scan shift: {type(error).__name__}: {error}")
        sys.exit(1)
