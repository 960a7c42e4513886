#!/usr/bin/env python3
# ============================================================================
# reset_known.py    Control outputs known after minimum-length resets
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

PORT = re.compile(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")
CONTROL = re.compile(r"(valid|ready|last|resp)$|^irq$|^scan_out$")


class CheckError(Exception):
    pass


def ports(path, top):
    """Ports of an ANSI module header, as (direction, width, name)."""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
    match = re.search(rf"\bmodule\s+{top}\b[^(]*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise CheckError(f"no ANSI header of module {top} in {path}")
    found = []
    for direction, high, low, name in PORT.findall(match.group(1)):
        width = abs(int(high) - int(low)) + 1 if high else 1
        found.append((direction, width, name))
    if not found:
        raise CheckError(f"module {top} in {path} has no ports that can be read")
    return found


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(top, port_list, clocks, resets, reset_ns, settle):
    controls = [name for direction, _, name in port_list if direction == "output" and CONTROL.search(name)]
    if not controls:
        raise CheckError(f"{top} has no control outputs")
    first = list(clocks)[0]
    lines = ["`timescale 1ns/1ps", "", "module reset_known_tb;", ""]
    for _, width, name in port_list:
        lines.append(f"  logic [{width - 1}:0] {name};")
    lines += ["", f"  {top} dut (.*);", "", "  int unknown;", "  string offenders;", ""]

    lines += ["  // Clocks, each with its own phase"]
    for index, (clock, period) in enumerate(clocks.items()):
        lines += ["  initial begin", f"    {clock} = 1'b0;", f"    #{0.1 * index + period / 2:.4f};",
                  f"    forever #{period / 2:.4f} {clock} = ~{clock};", "  end"]

    lines += ["", "  // Every control output, each half cycle of the first clock",
              "  task automatic sample(input string phase);"]
    for name in controls:
        lines += [f"    if ($isunknown({name})) begin",
                  "      unknown++;",
                  f'      if (offenders.len() < 200) offenders = {{offenders, " {name}@", phase}};',
                  "    end"]
    lines += ["  endtask", ""]

    lines += ["  task automatic watch(input string phase);",
              f"    repeat (2 * {settle}) begin",
              f"      @(edge {first});",
              "      #0.05 sample(phase);",
              "    end",
              "  endtask", ""]

    lines += ["  task automatic pulse(input string which);"]
    for reset in resets:
        lines.append(f'    if (which == "both" || which == "{reset}") {reset} = 1\'b0;')
    lines.append(f"    #{reset_ns:.4f};")
    lines += [f"    {reset} = 1'b1;" for reset in resets]
    lines += ["  endtask", ""]

    lines += ["  initial begin", "    unknown = 0;", '    offenders = "";']
    for direction, _, name in port_list:
        if direction != "input" or name in clocks:
            continue
        value = "'0" if name in resets else ("'1" if name.endswith("ready") else "'0")
        lines.append(f"    {name} = {value};")
    lines += ['    pulse("both");', '    watch("both");']
    for reset in resets:
        lines += [f'    pulse("{reset}");', f'    watch("{reset}");']
    samples = 2 * settle * (len(resets) + 1)
    lines += [f'    $display("reset check samples %0d unknown %0d:%s", {samples}, unknown, offenders);',
              '    $display("reset check ended");', "    $finish;", "  end", "", "endmodule"]
    return "\n".join(lines) + "\n", controls


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", help="design description with the RTL files")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="PORT=PERIOD_NS")
    parser.add_argument("--resets", nargs="+", required=True, help="PORT, active low")
    parser.add_argument("--cycles", nargs="+", type=int, required=True,
                        help="minimum reset length in cycles of each clock")
    parser.add_argument("--settle", type=int, default=64, help="cycles watched after each reset")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    label = f"reset known {args.top}"

    try:
        files = list(args.files)
        if args.design:
            with open(args.design) as stream:
                files += json.load(stream)["files"]
        clocks = {}
        for entry in args.clocks:
            port, period = entry.split("=")
            clocks[port] = float(period)
        if len(args.cycles) != len(clocks):
            raise CheckError("give one minimum reset length for each clock")
        reset_ns = max(cycles * period for cycles, period in zip(args.cycles, clocks.values()))

        header = [path for path in files if re.search(rf"\bmodule\s+{args.top}\b", open(path).read())]
        if len(header) != 1:
            raise CheckError(f"module {args.top} is in {len(header)} of the files")
        port_list = ports(header[0], args.top)
        missing = [name for name in list(clocks) + args.resets if name not in [port[2] for port in port_list]]
        if missing:
            raise CheckError(f"{args.top} has no port {missing[0]}")
        text, controls = testbench(args.top, port_list, clocks, args.resets, reset_ns, args.settle)
        print(f"{len(controls)} control outputs: {' '.join(controls)}")
        print(f"resets of {reset_ns:.3f} ns: both from an unknown start, then each alone")

        os.makedirs(args.work, exist_ok=True)
        bench = os.path.join(args.work, "reset_known_tb.sv")
        with open(bench, "w") as stream:
            stream.write(text)
        command = shlex.split(args.simulator) + files + args.models + [bench]
        with open(os.path.join(args.work, "command"), "w") as stream:
            stream.write(shlex.join(command) + "\n")
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        log = result.stdout + result.stderr
        with open(os.path.join(args.work, "simulation.log"), "w") as stream:
            stream.write(log)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL {label}: {error}")
        return 1
    except subprocess.TimeoutExpired:
        print(f"FAIL {label}: simulation ran past {args.timeout} s")
        return 1

    # Judgement
    match = re.search(r"^reset check samples (\d+) unknown (\d+):(.*)$", log, re.M)
    if result.returncode != 0 or not match or "reset check ended" not in log:
        print(f"FAIL {label}: simulation exited {result.returncode} without its result lines; "
              f"see {args.work}/simulation.log")
        return 1
    samples, unknown, offenders = int(match[1]), int(match[2]), match[3].split()
    if unknown:
        names = sorted({entry.split("@")[0] + " after " + entry.split("@")[1] for entry in offenders})
        print(f"FAIL {label}: {unknown} unknown values in {samples} samples of {len(controls)} outputs: "
              + ", ".join(names[:12]))
        return 1
    print(f"PASS {label}: {len(controls)} control outputs known in all {samples} samples "
          f"after resets of {reset_ns:.3f} ns")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL reset known: {type(error).__name__}: {error}")
        sys.exit(1)
