#!/usr/bin/env python3
# ============================================================================
# correlation.py    Flow against sign-off slack on the worst paths
# ============================================================================

import argparse
import statistics
import sys
from pathlib import Path


def read_table(path):
    if not path.exists():
        sys.exit(f"FAIL correlation: no table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "endpoint\tslack_ps":
        sys.exit(f"FAIL correlation: {path} has no header")
    slacks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            slacks[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            sys.exit(f"FAIL correlation: {path}:{number} cannot be read: {line}")
    if not slacks:
        sys.exit(f"FAIL correlation: {path} lists no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--near", type=float, default=40.0,
                        help="also compare global route on every endpoint within this many ps "
                             "of the routed layout's worst slack")
    arguments = parser.parse_args()

    print(f"Correlation of {arguments.level} on the worst {arguments.count} endpoints "
          "of the reference, slack differences in ps")
    print(f"{'corner':<7} {'timed':<9} {'against':<9} {'mean':>7} {'min':>7} {'max':>7} {'endpoints':>10}")
    pairs = (("router", "signoff"), ("flow", "signoff"), ("groute", "routed"))
    for corner in ("SS", "FF"):
        for name, against in pairs:
            reference = read_table(arguments.folder / f"{against}_{corner}.tsv")
            worst = sorted(reference, key=reference.get)[:arguments.count]
            table = read_table(arguments.folder / f"{name}_{corner}.tsv")
            common = [end for end in worst if end in table]
            if len(common) < len(worst) // 2:
                sys.exit(f"FAIL correlation: {name} at {corner} times only {len(common)} "
                         f"of the worst {len(worst)} endpoints of {against}")
            differences = [table[end] - reference[end] for end in common]
            print(f"{corner:<7} {name:<9} {against:<9} {statistics.mean(differences):+7.2f} "
                  f"{min(differences):+7.2f} {max(differences):+7.2f} {len(common):>10}")

    # The margin of global route rests on the most that it reads better than
    # the routed layout where the routed slack is near its worst.
    print()
    print(f"Global route against routed on the endpoints within {arguments.near:g} ps of the "
          "routed worst slack, in ps")
    print(f"{'corner':<7} {'routed worst':>12} {'groute worst':>12} {'mean':>7} {'min':>7} "
          f"{'max':>7} {'endpoints':>10}")
    for corner in ("SS", "FF"):
        reference = read_table(arguments.folder / f"routed_{corner}.tsv")
        table = read_table(arguments.folder / f"groute_{corner}.tsv")
        floor = min(reference.values())
        near = [end for end in reference if reference[end] < floor + arguments.near and end in table]
        if not near:
            sys.exit(f"FAIL correlation: global route at {corner} times none of the routed "
                     "layout's endpoints near its worst slack")
        differences = [table[end] - reference[end] for end in near]
        print(f"{corner:<7} {floor:>+12.2f} {min(table.values()):>+12.2f} "
              f"{statistics.mean(differences):+7.2f} {min(differences):+7.2f} "
              f"{max(differences):+7.2f} {len(near):>10}")


if __name__ == "__main__":
    main()
