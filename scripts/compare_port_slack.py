#!/usr/bin/env python3
# ============================================================================
# compare_port_slack.py    Port slack of two constraint sets compared
# ============================================================================

import argparse
import sys


def fail(label, text):
    print(f"FAIL {label}: {text}")
    sys.exit(1)


def read_slacks(path, label):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(label, f"{path} cannot be read ({error.strerror})")
    if not lines or lines[0].split("\t") != ["port", "direction", "setup", "hold"]:
        fail(label, f"{path} has no header line")
    slacks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(label, f"{path}:{number} cannot be parsed: {line!r}")
        port, direction, setup, hold = fields
        values = []
        for text in (setup, hold):
            if text == "none":
                values.append(None)
                continue
            try:
                values.append(float(text))
            except ValueError:
                fail(label, f"{path}:{number} cannot be parsed: {line!r}")
        slacks[port] = (direction, *values)
    if not slacks:
        fail(label, f"{path} lists no port")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Compare the worst slack of every port")
    parser.add_argument("--label", required=True)
    parser.add_argument("--reference", required=True, help="slacks with the design constraints")
    parser.add_argument("--candidate", required=True, help="slacks with the stand-alone constraints")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    arguments = parser.parse_args()
    label = arguments.label

    reference = read_slacks(arguments.reference, label)
    candidate = read_slacks(arguments.candidate, label)
    if set(reference) != set(candidate):
        only = sorted(set(reference) ^ set(candidate))
        fail(label, f"{len(only)} ports are in one list only, such as {only[0]}")

    worst = 0.0
    differences = []
    timed = 0
    for port in sorted(reference):
        for side, index in (("setup", 1), ("hold", 2)):
            design = reference[port][index]
            alone = candidate[port][index]
            if (design is None) != (alone is None):
                differences.append((float("inf"), port, side, design, alone))
                continue
            if design is None:
                continue
            timed += 1
            gap = abs(design - alone)
            worst = max(worst, gap)
            if gap > arguments.tolerance:
                differences.append((gap, port, side, design, alone))
    if not timed:
        fail(label, "no port has a slack in both lists")

    if differences:
        differences.sort(reverse=True)
        for gap, port, side, design, alone in differences[:10]:
            print(f"  {port:32} {side:5}  design {design}  stand-alone {alone}")
        fail(label, f"{len(differences)} port slacks differ by more than "
             f"{arguments.tolerance} ps, the first shown above")
    print(f"PASS {label}: {len(reference)} ports, {timed} slacks, "
          f"largest difference {worst:.3f} ps")


if __name__ == "__main__":
    main()
