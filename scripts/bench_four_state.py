#!/usr/bin/env python3
# ============================================================================
# bench_four_state.py    A level's bench runs in four-state simulation
# ============================================================================

# Sign-off runs the benches in two-state simulation, where every register,
# memory word and bench variable starts at some value. Here each bench run
# of the design description runs on the RTL in the four-state simulator
# from power-up: every register without a reset and every SRAM word starts
# unknown, so a record that depends on one of them ends unknown, and the
# bench's compare (!==) fails on it. A probe first shows that the simulator
# starts an unset variable unknown; a run passes only with its BENCH PASS
# line, no BENCH ERROR or BENCH FAIL line and exit status 0.

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

PROBE = """\
module four_state_probe;
  logic [3:0]   value;
  logic [127:0] memory [4];
  initial begin
    #1;
    $display("probe value %b word %0d", value, $isunknown(memory[1]));
    $finish;
  end
endmodule
"""


class CheckError(Exception):
    pass


def run(command, work, name, timeout):
    """Runs a command, keeps its command line and log, returns the log."""
    with open(os.path.join(work, f"{name}.cmd"), "w") as stream:
        stream.write(shlex.join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{name} ran past {timeout} s")
    log = result.stdout + result.stderr
    with open(os.path.join(work, f"{name}.log"), "w") as stream:
        stream.write(log)
    return result.returncode, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the RTL and bench files")
    parser.add_argument("--models", nargs="*", default=[], help="macro and cell models")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--period-ns", required=True, help="the core clock's period, as the bench reads it")
    parser.add_argument("--runs", nargs="*", default=[],
                        help="only the runs whose plusargs hold one of these words")
    parser.add_argument("--replace", nargs="*", default=[],
                        help="FILE=COPY: simulate COPY in place of FILE")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    try:
        with open(args.design) as stream:
            design = json.load(stream)
        level = design["top"]
        label = f"four-state bench {level}"
        bench = design["bench"]
        files = list(design["files"]) + list(bench["files"])
        for entry in args.replace:
            original, copy = entry.split("=", 1)
            if original not in files:
                raise CheckError(f"{original} is not a file of {args.design}")
            files[files.index(original)] = copy
        for path in files + args.models:
            if not os.path.isfile(path):
                raise CheckError(f"{path} cannot be read")
        runs = [words for words in bench["plusargs"]
                if not args.runs or any(word in words for word in args.runs)]
        if not runs:
            raise CheckError(f"no bench run of {args.design} matches {args.runs}")
        os.makedirs(args.work, exist_ok=True)
        simulator = shlex.split(args.simulator)
        timescale = ["--timescale", bench["timescale"]] if bench.get("timescale") else []

        # The simulator starts an unset variable and memory word unknown
        probe = os.path.join(args.work, "four_state_probe.sv")
        with open(probe, "w") as stream:
            stream.write(PROBE)
        status, log = run(simulator + ["-top", "four_state_probe", probe], args.work, "probe", args.timeout)
        match = re.search(r"^probe value (\S+) word (\d+)$", log, re.M)
        if status != 0 or not match:
            raise CheckError(f"the probe exited {status} without its line; see {args.work}/probe.log")
        if match[1] != "xxxx" or match[2] != "1":
            raise CheckError(f"the simulator starts an unset variable at {match[1]} and a memory word "
                             f"{'unknown' if match[2] == '1' else 'known'}, not unknown")

        # Each bench run from power-up
        failed = []
        for words in runs:
            name = "run." + re.sub(r"[^A-Za-z0-9_.]+", "_", words.replace("+", "").strip())
            command = simulator + timescale + ["-top", bench["top"]] + files + args.models + \
                shlex.split(words) + [f"+period_ns={args.period_ns}"]
            status, log = run(command, args.work, name, args.timeout)
            errors = len(re.findall(r"^BENCH (ERROR|FAIL)", log, re.M))
            passed = re.search(r"^BENCH PASS$", log, re.M) is not None
            verdict = "passed" if status == 0 and passed and not errors else "failed"
            print(f"  {words}: {verdict}, exit {status}, {errors} error lines ({name}.log)")
            if verdict == "failed":
                first = re.search(r"^BENCH (?:ERROR|FAIL).*$", log, re.M)
                failed.append(f"{words}: {first[0][:160] if first else 'no BENCH PASS line'}")
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL four-state bench: {error}")
        return 1

    if failed:
        print(f"FAIL {label}: {len(failed)} of {len(runs)} runs failed from power-up in four states; "
              + "; ".join(failed[:3]))
        return 1
    print(f"PASS {label}: {len(runs)} of {len(runs)} runs passed from power-up in four states, "
          "registers and memories unknown at the start")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL four-state bench: {type(error).__name__}: {error}")
        sys.exit(1)
