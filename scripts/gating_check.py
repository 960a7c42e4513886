#!/usr/bin/env python3
# ============================================================================
# gating_check.py    Tile bench runs with the pair gating assertions
# ============================================================================

# Each run simulates the tile's RTL and bench with the gating checker bound
# into the tile. A run passes with exit status 0, its BENCH PASS line, no
# BENCH ERROR or BENCH FAIL line, no GATING FAIL line, and the checker's
# summary with no failure and one line for each of its covers. The check
# passes when every run passes and every cover is hit in some run.

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

COVER_LINE   = re.compile(r"^GATING COVER (\w+) (\d+)$")
SUMMARY_LINE = re.compile(r"^GATING SUMMARY covers (\d+) failures (\d+) live_pairs (\d+) "
                          r"out_pairs (\d+) cycles (\d+)$")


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


def judge(status, log):
    """Returns the run's problems, its cover hits and its summary figures."""
    problems = []
    hits = {}
    summary = None
    for line in log.splitlines():
        if line.startswith("GATING COVER"):
            match = COVER_LINE.match(line)
            if not match or match[1] in hits:
                problems.append(f"unparsed line '{line[:80]}'")
            else:
                hits[match[1]] = int(match[2])
        elif line.startswith("GATING SUMMARY"):
            match = SUMMARY_LINE.match(line)
            if not match or summary is not None:
                problems.append(f"unparsed line '{line[:80]}'")
            else:
                summary = [int(field) for field in match.groups()]
        elif line.startswith("GATING") and "GATING FAIL" not in line:
            problems.append(f"unparsed line '{line[:80]}'")

    failures = [line.split("GATING FAIL", 1)[1].strip() for line in log.splitlines() if "GATING FAIL" in line]
    if failures:
        problems.append(f"{len(failures)} assertion failures, first: {failures[0][:160]}")
    if status != 0:
        problems.append(f"exit {status}")
    if not re.search(r"^BENCH PASS$", log, re.M):
        problems.append("no BENCH PASS line")
    bench_errors = re.findall(r"^BENCH (?:ERROR|FAIL).*$", log, re.M)
    if bench_errors:
        problems.append(bench_errors[0][:120])
    if summary is None:
        problems.append("no checker summary line")
    else:
        covers, failed = summary[0], summary[1]
        if failed != len(failures):
            problems.append(f"checker counts {failed} failures, the log shows {len(failures)}")
        if covers != len(hits):
            problems.append(f"checker has {covers} covers, the log lists {len(hits)}")
    return problems, hits, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the RTL and bench files")
    parser.add_argument("--bind", required=True, help="the checker, bound into the design's top")
    parser.add_argument("--models", nargs="*", default=[], help="cell models")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--period-ns", required=True, help="the core clock's period, as the bench reads it")
    parser.add_argument("--runs", nargs="+", required=True, help="plusargs of each run, one string a run")
    parser.add_argument("--replace", nargs="*", default=[], help="FILE=COPY: simulate COPY in place of FILE")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args()

    try:
        with open(args.design) as stream:
            design = json.load(stream)
        label = f"gating {design['top']}"
        bench = design["bench"]
        files = list(design["files"]) + list(bench["files"]) + [args.bind]
        for entry in args.replace:
            original, copy = entry.split("=", 1)
            if original not in files:
                raise CheckError(f"{original} is not a file of {args.design}")
            files[files.index(original)] = copy
        for path in files + args.models:
            if not os.path.isfile(path):
                raise CheckError(f"{path} cannot be read")
        for words in args.runs:
            for directory in re.findall(r"\+cases=(\S+)", words):
                if not os.path.isdir(directory):
                    raise CheckError(f"case folder {directory} of run '{words}' does not exist")
        os.makedirs(args.work, exist_ok=True)
        simulator = shlex.split(args.simulator)
        timescale = ["--timescale", bench["timescale"]] if bench.get("timescale") else []

        # Each run
        failed = []
        totals = {}
        names = []
        for words in args.runs:
            name = "run." + re.sub(r"[^A-Za-z0-9_.]+", "_", words.replace("+", "").strip())
            command = simulator + timescale + ["-top", bench["top"]] + files + args.models + \
                shlex.split(words) + [f"+period_ns={args.period_ns}"]
            status, log = run(command, args.work, name, args.timeout)
            problems, hits, summary = judge(status, log)
            if not names:
                names = list(hits)
            elif hits and list(hits) != names:
                problems.append(f"covers {list(hits)} differ from the first run's {names}")
            for cover, count in hits.items():
                totals[cover] = totals.get(cover, 0) + count
            pairs = f"{summary[2]} live and {summary[3]} out pairs" if summary else "no summary"
            verdict = "failed" if problems else "passed"
            print(f"  {words}: {verdict}, exit {status}, {pairs} ({name}.log)")
            print("    covers " + (", ".join(f"{cover} {count}" for cover, count in hits.items()) or "none"))
            if problems:
                failed.append(f"{words}: " + "; ".join(problems[:3]))
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL gating check: {error}")
        return 1

    print("  covers over all runs: " + ", ".join(f"{cover} {count}" for cover, count in totals.items()))
    missed = [cover for cover, count in totals.items() if count == 0]
    if failed or missed or not totals:
        reasons = failed[:3] + ([f"covers never hit: {', '.join(missed)}"] if missed else []) + \
            ([] if totals else ["no run listed the checker's covers"])
        print(f"FAIL {label}: {len(failed)} of {len(args.runs)} runs failed; " + "; ".join(reasons))
        return 1
    print(f"PASS {label}: {len(args.runs)} of {len(args.runs)} runs passed with no assertion failed, "
          f"{len(totals)} of {len(totals)} covers hit")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL gating check: {type(error).__name__}: {error}")
        sys.exit(1)
