#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py    Induction miter of the core against one mutant
# ============================================================================

# The mutant reads the design's registers, except those that the proof
# names as exempt, so its next values and outputs are compared in every
# state that the proof's invariants allow. Each job assumes all assertions
# one step back, which keeps the solver's queries small. Only a pass of
# every job's base case and induction passes; anything else fails.

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

CLOCK_GATE = "ICGx1_ASAP7_75t_R"
MACRO      = "fakeram_256x128"

# The kit's clock gate and the SRAM macro, read as black boxes
STUBS = f"""\
(* blackbox *)
module {CLOCK_GATE} (output GCLK, input ENA, input SE, input CLK);
endmodule
(* blackbox *)
module {MACRO} (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
                output [127:0] rd_out);
endmodule
"""


class ProofError(Exception):
    pass


def run(command, work, name, timeout):
    """Runs a command in work and keeps its command line and log. A run past
    its time is ended with every process that it started."""
    with open(os.path.join(work, f"{name}.cmd"), "w") as stream:
        stream.write(shlex.join(command) + "\n")
    with open(os.path.join(work, f"{name}.log"), "w") as stream:
        process = subprocess.Popen(command, cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ProofError(f"{name} ran past {timeout} s")
    with open(os.path.join(work, f"{name}.log")) as stream:
        return status, stream.read()


def port_name(name):
    return re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def binary(value):
    return format(value, "032b")


# ----------------------------------------------------------------------------
# One copy of the core
# ----------------------------------------------------------------------------

def elaborate(files, top, work, name, timeout):
    stubs = os.path.join(work, "stubs.sv")
    with open(stubs, "w") as stream:
        stream.write(STUBS)
    netlist = os.path.join(work, f"{name}.elaborated.json")
    script = (f"read_slang --ignore-assertions {stubs} {' '.join(files)} --top {top}; "
              f"hierarchy -top {top}; proc; flatten; opt_clean; write_json {netlist}")
    status, _ = run(["yosys", "-q", "-p", script], work, f"{name}_elaborate", timeout)
    if status != 0 or not os.path.exists(netlist):
        raise ProofError(f"elaboration of the {name} failed, see {work}/{name}_elaborate.log")
    with open(netlist) as stream:
        return json.load(stream)


def prepare(design, top, name, nets, exempt=None):
    """Turns gated clocks into load enables, cuts the macros at their pins
    and brings out every register's value and next value. With exempt, the
    logic reads every other register from an input."""
    module = design["modules"][top]
    cells = module["cells"]
    ports = module["ports"]
    netnames = module["netnames"]
    used = [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits]
    used += [bit for net in netnames.values() for bit in net["bits"]]
    next_bit = 1 + max(bit for bit in used if isinstance(bit, int))

    # A gated register loads when ENA or SE is high
    enables = {}
    for cell_name, cell in list(cells.items()):
        if cell["type"] != CLOCK_GATE:
            continue
        pins = cell["connections"]
        cells[cell_name + ".enable"] = {
            "hide_name": 0, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": binary(0), "B_SIGNED": binary(0), "A_WIDTH": binary(1),
                           "B_WIDTH": binary(1), "Y_WIDTH": binary(1)},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": pins["ENA"], "B": pins["SE"], "Y": [next_bit]},
        }
        enables[pins["GCLK"][0]] = (pins["CLK"][0], next_bit)
        next_bit += 1
        del cells[cell_name]
    if any(clock in enables for clock, _ in enables.values()):
        raise ProofError(f"{name}: a gated clock feeds another clock gate")

    registers = {}
    for cell_name, cell in cells.items():
        pins = cell["connections"]
        for pin, bits in pins.items():
            if pin != "CLK" and cell["port_directions"].get(pin) == "input" and set(bits) & set(enables):
                raise ProofError(f"{name}: {cell_name} reads a gated clock as data")
        if "CLK" not in pins:
            continue
        if cell["type"] not in ("$dff", "$dffe"):
            raise ProofError(f"{name}: register {cell_name} of type {cell['type']} is not modelled")
        if pins["CLK"][0] in enables:
            if cell["type"] != "$dff":
                raise ProofError(f"{name}: gated register {cell_name} has an enable of its own")
            clock, enable = enables[pins["CLK"][0]]
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = binary(1)
            cell["port_directions"]["EN"] = "input"
            pins["CLK"] = [clock]
            pins["EN"] = [enable]
        elif pins["CLK"][0] != ports["clk"]["bits"][0]:
            raise ProofError(f"{name}: register {cell_name} runs on a clock other than clk")
        registers[cell_name.removeprefix("$driver$")] = cell_name

    # Macro read data becomes an input, every other macro pin an output
    macros = 0
    for cell_name, cell in list(cells.items()):
        if cell["type"] != MACRO:
            continue
        for pin, bits in cell["connections"].items():
            if pin != "clk":
                direction = "output" if cell["port_directions"][pin] == "input" else "input"
                ports["macro_" + port_name(cell_name) + "_" + pin] = {"direction": direction, "bits": bits}
        del cells[cell_name]
        macros += 1
    if any(not cell["type"].startswith("$") for cell in cells.values()):
        raise ProofError(f"{name}: a black box other than the clock gate and the macro is left")

    core_ports = {port: dict(fields) for port, fields in ports.items()}
    widths = {}
    for register, cell_name in registers.items():
        pins = cells[cell_name]["connections"]
        value = pins["Q"]
        following = pins["D"]
        if cells[cell_name]["type"] == "$dffe":
            following = list(range(next_bit, next_bit + len(value)))
            next_bit += len(value)
            cells[cell_name + ".next"] = {
                "hide_name": 0, "type": "$mux", "attributes": {}, "parameters": {"WIDTH": binary(len(value))},
                "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
                "connections": {"A": value, "B": pins["D"], "S": pins["EN"], "Y": following},
            }
        ports["x_" + port_name(register)] = {"direction": "output", "bits": following}
        if exempt is not None and register not in exempt:
            ports["s_" + port_name(register)] = {"direction": "input", "bits": value}
            del cells[cell_name]
        else:
            ports["r_" + port_name(register)] = {"direction": "output", "bits": value}
        widths[register] = len(value)

    net_widths = {}
    for net in nets:
        if net not in netnames:
            raise ProofError(f"{name}: no net {net} in the flattened core")
        ports["n_" + port_name(net)] = {"direction": "output", "bits": netnames[net]["bits"]}
        net_widths[net] = len(netnames[net]["bits"])

    design["modules"] = {name: module}
    return core_ports, widths, net_widths, len(enables), macros


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------

def harness(core_ports, registers, gate_registers, nets, exempt, properties, free_scan):
    inputs = [(port, len(fields["bits"])) for port, fields in core_ports.items() if fields["direction"] == "input"]
    outputs = [(port, len(fields["bits"])) for port, fields in core_ports.items() if fields["direction"] == "output"]
    held = {"clk", "rst_n"} | (set() if free_scan else {"scan_en"})

    lines = ["module harness ("]
    lines.append(",\n".join(["  input wire clk", "  input wire rst_in"]
                            + [f"  input wire [{width - 1}:0] {port}" for port, width in inputs if port not in held]))
    lines += [");", ""]
    lines.append("  reg started = 1'b0;")
    lines.append("  always @(posedge clk) started <= 1'b1;")
    lines.append("  wire rst_n = rst_in & started;")
    if not free_scan:
        lines.append("  wire scan_en = 1'b0;")
    lines.append("")

    for side in ("gold", "gate"):
        own = registers if side == "gold" else gate_registers
        observed = outputs + [("x_" + port_name(register), width) for register, width in own.items()]
        observed += [("r_" + port_name(register), width) for register, width in own.items()
                     if side == "gold" or register in exempt]
        if side == "gold":
            observed += [("n_" + port_name(net), width) for net, width in nets.items()]
        connections = [f"    .{port}({port})" for port, _ in inputs]
        if side == "gate":
            connections += [f"    .s_{port_name(register)}(gold_r_{port_name(register)})"
                            for register in gate_registers if register not in exempt]
        for port, width in observed:
            lines.append(f"  wire [{width - 1}:0] {side}_{port};")
            connections.append(f"    .{port}({side}_{port})")
        lines.append(f"  {side} u_{side} (\n" + ",\n".join(connections) + "\n  );")
        lines.append("")

    lines.append("  always @* begin")
    lines.append("    if (!started) begin")
    for register in sorted(exempt):
        lines.append(f"      assume (gold_r_{port_name(register)} == gate_r_{port_name(register)});")
    lines.append("    end")
    for port, _ in outputs:
        lines.append(f"    assert (gold_{port} == gate_{port});")
    for register in gate_registers:
        if register not in exempt:
            lines.append(f"    assert (gold_x_{port_name(register)} == gate_x_{port_name(register)});")
    lines.append("  end")
    lines.append("")
    lines.append(properties)
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def split_job(model, goals):
    """Keeps the goal assertions and assumes every assertion one step back,
    through a register that loads their conjunction."""
    design = json.loads(json.dumps(model))
    module = design["modules"]["harness"]
    cells = module["cells"]
    used = [bit for cell in cells.values() for bits in cell["connections"].values() for bit in bits]
    used += [bit for net in module["netnames"].values() for bit in net["bits"]]
    next_bit = 1 + max(bit for bit in used if isinstance(bit, int))

    def gate(kind, inputs):
        nonlocal next_bit
        output = next_bit
        next_bit += 1
        pins = dict(zip("AB", inputs))
        parameters = {"Y_WIDTH": binary(1)}
        for pin in pins:
            parameters[f"{pin}_WIDTH"] = binary(1)
            parameters[f"{pin}_SIGNED"] = binary(0)
        cells[f"$split${output}"] = {
            "hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
            "port_directions": {**{pin: "input" for pin in pins}, "Y": "output"},
            "connections": {**{pin: [bit] for pin, bit in pins.items()}, "Y": [output]},
        }
        return output

    holds = []
    for name, cell in list(cells.items()):
        if cell["type"] != "$check" or cell["parameters"]["FLAVOR"] != "assert":
            continue
        holds.append(gate("$or", [gate("$not", [cell["connections"]["EN"][0]]), cell["connections"]["A"][0]]))
        if name not in goals:
            del cells[name]
    every = holds[0]
    for bit in holds[1:]:
        every = gate("$and", [every, bit])

    # Free in the first step, so that it constrains no state there
    held = next_bit
    cells["$split$held"] = {
        "hide_name": 1, "type": "$dff", "attributes": {},
        "parameters": {"CLK_POLARITY": binary(1), "WIDTH": binary(1)},
        "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
        "connections": {"CLK": module["ports"]["clk"]["bits"], "D": [every], "Q": [held]},
    }
    template = next(cell for cell in model["modules"]["harness"]["cells"].values() if cell["type"] == "$check")
    cells["$split$assume"] = {
        "hide_name": 1, "type": "$check", "attributes": {},
        "parameters": {**template["parameters"], "FLAVOR": "assume"},
        "port_directions": dict(template["port_directions"]),
        "connections": {"A": [held], "EN": ["1"], "TRG": [], "ARGS": []},
    }
    return design


# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

def prove(args, proof, work):
    with open(args.design) as stream:
        files = [os.path.abspath(path) for path in json.load(stream)["files"]]

    # Mutated copy: the proof's own line, or a copy given on the command line
    mutant = proof["mutant"]
    source = os.path.abspath(mutant["file"])
    if args.replace:
        original, copy = args.replace.split("=", 1)
        source = os.path.abspath(original)
        mutated = os.path.abspath(copy)
    else:
        with open(source) as stream:
            text = stream.read().split("\n")
        if text[mutant["line"] - 1].strip() != mutant["original"]:
            raise ProofError(f"{mutant['file']}:{mutant['line']} is not '{mutant['original']}'")
        text[mutant["line"] - 1] = text[mutant["line"] - 1].replace(mutant["original"], mutant["mutated"])
        mutated = os.path.join(work, os.path.basename(source))
        with open(mutated, "w") as stream:
            stream.write("\n".join(text))
    if source not in files:
        raise ProofError(f"{source} is not a file of the design")
    mutant_files = [mutated if file == source else file for file in files]

    top = proof["top"]
    nets = proof.get("nets", [])
    exempt = set(proof.get("exempt", []))
    gold = elaborate(files, top, work, "design", args.timeout)
    gate = elaborate(mutant_files, top, work, "mutant", args.timeout)
    gold_ports, registers, widths, gates, macros = prepare(gold, top, "gold", nets)
    gate_ports, gate_registers, _, _, _ = prepare(gate, top, "gate", [], exempt)

    # A register that the mutant no longer reads is removed with its logic
    if gold_ports.keys() != gate_ports.keys() or not gate_registers.items() <= registers.items():
        raise ProofError("the mutant's ports or registers differ from the design's")
    if not exempt <= gate_registers.keys():
        raise ProofError(f"exempt registers not found: {sorted(exempt - gate_registers.keys())}")
    for side, design in (("gold", gold), ("gate", gate)):
        with open(os.path.join(work, f"{side}.json"), "w") as stream:
            json.dump(design, stream)
    with open(proof["properties"]) as stream:
        properties = stream.read()
    with open(os.path.join(work, "harness.v"), "w") as stream:
        stream.write(harness(gold_ports, registers, gate_registers, widths, exempt, properties,
                             args.free_scan_enable))

    # The RTL's x constants (reads past the end of an array) become 0 in both
    # copies, and a net that the harness names without declaring is an error.
    script = ("read_json gold.json; read_json gate.json; read_verilog -formal -noautowire harness.v; "
              "hierarchy -top harness; proc; flatten; setundef -zero; opt; check -assert; write_json model.json")
    status, _ = run(["yosys", "-q", "-p", script], work, "model", args.timeout)
    if status != 0:
        raise ProofError(f"model build failed, see {work}/model.log")
    with open(os.path.join(work, "model.json")) as stream:
        model = json.load(stream)
    checks = sorted(name for name, cell in model["modules"]["harness"]["cells"].items()
                    if cell["type"] == "$check" and cell["parameters"]["FLAVOR"] == "assert")
    if not checks:
        raise ProofError("the model has no assertion")

    count = len(checks) if args.each else min(proof.get("jobs", 1), len(checks))
    groups = [checks[index::count] for index in range(count)]
    depth = proof["depth"]
    for index, group in enumerate(groups):
        with open(os.path.join(work, f"job{index}.json"), "w") as stream:
            json.dump(split_job(model, group), stream)
        with open(os.path.join(work, f"job{index}.sby"), "w") as stream:
            stream.write(f"[options]\nmode prove\ndepth {depth}\n\n"
                         f"[engines]\nsmtbmc yices\n\n"
                         f"[script]\nread_json job{index}.json\nprep -top harness\n\n"
                         f"[files]\njob{index}.json\n")

    with open(os.path.join(work, "harness.v")) as stream:
        source_lines = stream.read().split("\n")

    def prove_job(index):
        try:
            status, log = run(["sby", "-f", f"job{index}.sby"], work, f"job{index}", args.timeout)
        except ProofError as error:
            return "TIMEOUT", str(error)
        summary = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
        if not summary:
            return "ERROR", f"no result in {work}/job{index}.log"
        result = summary[-1][0] if status == 0 or summary[-1][0] != "PASS" else "ERROR"
        failed = re.findall(r"Assert failed in harness: harness\.v:(\d+)", log)
        if not failed:
            return result, ""
        line = int(failed[0])
        return result, f"at harness.v:{line} '{source_lines[line - 1].strip()[:160]}'"

    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        results = list(pool.map(prove_job, range(len(groups))))
    with open(os.path.join(work, "jobs.txt"), "w") as stream:
        for index, (result, detail) in enumerate(results):
            stream.write(f"job{index} {result} {len(groups[index])} {detail}\n")

    facts = (f"{len(gate_registers)} registers shared or related, {gates} clock gates, {macros} macros cut, "
             f"{len(checks)} assertions in {len(groups)} jobs, induction depth {depth}")
    missed = [(index, result, detail) for index, (result, detail) in enumerate(results) if result != "PASS"]
    if not missed:
        return "PASS", f"the mutant equals the design ({facts})"
    index, result, detail = missed[0]
    detail = f", first failed {detail}" if detail else ""
    return "FAIL", (f"{len(missed)} of {len(groups)} jobs not proved, job{index} ended {result}{detail} "
                    f"({facts}), see {work}/jobs.txt")


def main():
    parser = argparse.ArgumentParser(description="Induction miter of the core against one mutant")
    parser.add_argument("--design", required=True, help="design description with the RTL file list")
    parser.add_argument("--proof", required=True, help="proof description (TOML)")
    parser.add_argument("--replace", help="FILE=COPY, a mutated copy in place of the proof's own line")
    parser.add_argument("--free-scan-enable", action="store_true", help="leave scan_en free")
    parser.add_argument("--each", action="store_true", help="one job for each assertion")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each step and each job")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    name = os.path.splitext(os.path.basename(args.proof))[0]
    work = os.path.abspath(args.work)
    try:
        with open(args.proof, "rb") as stream:
            proof = tomllib.load(stream)
        if os.path.isdir(work):
            shutil.rmtree(work)
        os.makedirs(work)
        verdict, detail = prove(args, proof, work)
    except (ProofError, OSError, KeyError, ValueError) as error:
        verdict, detail = "FAIL", f"{type(error).__name__}: {error}"
    print(f"{verdict} mutant proof {name}: {detail}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
