#!/usr/bin/env python3
# ============================================================================
# ir_sum.py    Tile and top static IR drop by rail
# ============================================================================

import argparse
import json
import re
import sys
import tomllib


class CheckError(Exception):
    pass


def drops(path):
    """Drop in percent of each supply net from one level's sign-off report."""
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CheckError(f"{path} has no ir check (not run)")
    found = {}
    for item in check.get("items", []):
        net = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not net:
            continue
        value = re.match(r"\s*([-\d.eE+]+) %", item.get("text", ""))
        if not value:
            raise CheckError(f"{path}: {item['name']} gives no drop: {item.get('text', '')}")
        found[net.group(1)] = float(value.group(1))
    if not found:
        raise CheckError(f"{path}: the ir check gives no drop for any net")
    return found


def share(path):
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    value = limits.get("limits", {}).get("ir_drop_pct")
    if value is None:
        raise CheckError(f"{path} sets no ir_drop_pct")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--tile-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--total", type=float, default=3.0)
    args = parser.parse_args()
    label = "ir sum"

    try:
        tile_share = share(args.tile_limits)
        top_share = share(args.top_limits)
        levels = {}
        errors = []
        for name, path in (("tile", args.tile_report), ("top", args.top_report)):
            try:
                levels[name] = drops(path)
            except (CheckError, OSError, ValueError) as error:
                errors.append(str(error))
        if errors:
            raise CheckError("; ".join(errors))
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    # Table
    rails = sorted(set(levels["tile"]) | set(levels["top"]))
    print(f"{'rail':<8}{'tile %':>10}{'top %':>10}{'total %':>10}")
    failures = []
    worst = 0.0
    for rail in rails:
        tile = levels["tile"].get(rail)
        top = levels["top"].get(rail)
        if tile is None or top is None:
            failures.append(f"{rail} has no drop at the {'tile' if tile is None else 'top'}")
            continue
        total = tile + top
        worst = max(worst, total)
        print(f"{rail:<8}{tile:>10.3f}{top:>10.3f}{total:>10.3f}")
        if tile > tile_share:
            failures.append(f"{rail} tile {tile:.3f}% over its {tile_share:g}%")
        if top > top_share:
            failures.append(f"{rail} top {top:.3f}% over its {top_share:g}%")
        if total > args.total:
            failures.append(f"{rail} total {total:.3f}% over {args.total:g}%")

    if failures:
        print(f"FAIL {label}: " + "; ".join(failures))
        return 1
    print(f"PASS {label}: worst rail {worst:.3f}% of {args.total:g}% "
          f"(tile share {tile_share:g}%, top share {top_share:g}%)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL ir sum: {type(error).__name__}: {error}")
        sys.exit(1)
