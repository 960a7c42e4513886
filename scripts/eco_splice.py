#!/usr/bin/env python3
# ============================================================================
# eco_splice.py    Routed ECO nets spliced into the patched DEF
# ============================================================================

# The router's session routes the touched nets with every other net held as
# special wiring. Its DEF gives each touched net's statement, which takes
# the place of that net's statement in the patched DEF; vias that the router
# made and the patched DEF lacks join its VIAS section. Nothing else of the
# patched DEF changes.

import argparse
import re
import sys


class SpliceError(ValueError):
    pass


def section(text, name):
    """Start and end offsets of a DEF section's body, after its header line."""
    match = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not match or not end or end.start() < match.end():
        raise SpliceError(f"no {name} section")
    return match, end


def statements(body):
    """Each '- name ... ;' statement of a section body by name, in order."""
    found = {}
    for match in re.finditer(r"^\s*- (\S+)\s.*?;\s*$", body, re.M | re.S):
        found[match.group(1)] = match.group(0)
    return found


def main():
    parser = argparse.ArgumentParser(description="Splices routed ECO nets into the patched DEF.")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="touched nets, one name a line")
    parser.add_argument("--again", help="nets routed once more, one a line, taken from --routed-again")
    parser.add_argument("--routed-again", help="DEF of the second routing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        patched = open(args.patched).read()
        routed = open(args.routed).read()
        names = [line.strip() for line in open(args.nets) if line.strip()]
        if not names:
            raise SpliceError(f"{args.nets} names no net")

        # Touched nets' statements from the router's DEF
        header, end = section(routed, "NETS")
        routed_nets = statements(routed[header.end():end.start()])
        again = [line.strip() for line in open(args.again) if line.strip()] if args.again else []
        if again:
            second = open(args.routed_again).read()
            second_header, second_end = section(second, "NETS")
            second_nets = statements(second[second_header.end():second_end.start()])
            for name in again:
                if name not in second_nets:
                    raise SpliceError(f"net {name} is not in the second routing's DEF")
                routed_nets[name] = second_nets[name]
            routed = routed + second
        header, end = section(patched, "NETS")
        body = patched[header.end():end.start()]
        patched_nets = statements(body)
        escaped = {name: re.sub(r"([\[\]])", r"\\\1", name) for name in names}
        replaced = 0
        for name in names:
            key = name if name in routed_nets else escaped[name]
            if key not in routed_nets or key not in patched_nets:
                raise SpliceError(f"net {name} is not in both DEFs")
            if "ROUTED" not in routed_nets[key]:
                raise SpliceError(f"net {name} has no routing in the router's DEF")
            statement = routed_nets[key]
            body = body.replace(patched_nets[key], statement, 1)
            replaced += 1
        patched = patched[:header.end()] + body + patched[end.start():]

        # Vias that the router made
        added = 0
        if re.search(r"^VIAS \d+ ;", routed, re.M):
            via_header, via_end = section(routed, "VIAS")
            routed_vias = statements(routed[via_header.end():via_end.start()])
            used = set()
            for name in names:
                key = name if name in routed_nets else escaped[name]
                used |= set(re.findall(r"[^\s()]+", routed_nets[key]))
            via_header, via_end = section(patched, "VIAS")
            patched_vias = statements(patched[via_header.end():via_end.start()])
            missing = [name for name in routed_vias if name not in patched_vias and name in used]
            if missing:
                count = int(via_header.group(1)) + len(missing)
                insert = "".join(routed_vias[name].rstrip("\n") + "\n" for name in missing)
                patched = (patched[:via_header.start()] + f"VIAS {count} ;\n"
                           + patched[via_header.end():via_end.start()] + insert + patched[via_end.start():])
                added = len(missing)
        open(args.out, "w").write(patched)
        print(f"{replaced} nets spliced, {added} vias added, into {args.out}")
        return 0
    except (OSError, SpliceError) as error:
        print(f"FAIL: the routed nets could not be spliced: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
