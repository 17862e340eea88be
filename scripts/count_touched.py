#!/usr/bin/env python3
"""Counts the instances that an ECO added, removed, resized or moved against the frozen layout."""

import argparse
import math
import re
import sys

# Fill, decap and tap cells are laid anew in every round and are no part of the base.
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_|tap")


def components(path):
    """{name: (master, x, y, orient)} of the DEF's COMPONENTS, fill, decaps and taps left out."""
    found = {}
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry.extend(line.split())
            if not entry or entry[-1] != ";":
                continue
            name, master = entry[1], entry[2]
            if not NOT_COUNTED.search(master):
                place = None
                for at, word in enumerate(entry):
                    if word in ("PLACED", "FIXED", "COVER"):
                        place = (int(entry[at + 2]), int(entry[at + 3]), entry[at + 5])
                if place is None:
                    sys.exit(f"{path}: {name} is not placed")
                found[name] = (master, *place)
            entry = []
    if not inside or not found:
        sys.exit(f"{path}: no COMPONENTS section")
    return found


def changes(before, after):
    touched = {}
    for name, (master, x, y, orient) in after.items():
        if name not in before:
            touched[name] = "added"
        elif master != before[name][0]:
            touched[name] = "resized"
        elif (x, y, orient) != before[name][1:]:
            touched[name] = "moved"
    for name in before:
        if name not in after:
            touched[name] = "removed"
    return touched


def summary(label, touched, base):
    kinds = {kind: sum(1 for value in touched.values() if value == kind)
             for kind in ("added", "removed", "resized", "moved")}
    text = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
    share = 100.0 * len(touched) / base
    print(f"{label}: {len(touched)} touched ({share:.2f}% of the base): {text}")


parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="DEF of the frozen database")
parser.add_argument("--layout", required=True, help="DEF of the round")
parser.add_argument("--previous", help="DEF of the round before, for the round's own count")
parser.add_argument("--limit-percent", type=float, default=3.0)
parser.add_argument("--list", help="file for the touched instances, one a line")
parser.add_argument("--frozen-except", help="TOML file for the start cells that moved or went")
args = parser.parse_args()

frozen = components(args.frozen)
layout = components(args.layout)
base = len(frozen)
limit = math.floor(args.limit_percent * base / 100.0)
print(f"base {base} instances without fill, decaps and taps")
print(f"limit {limit} touched ({args.limit_percent}% of the base)")

if args.previous:
    summary("round", changes(components(args.previous), layout), base)
touched = changes(frozen, layout)
summary("total", touched, base)
if args.list:
    with open(args.list, "w") as handle:
        for name in sorted(touched):
            handle.write(f"{touched[name]} {name}\n")

# Sign-off's frozen placement fails every start cell that moved or went, resized cells
# too, so those are listed for it by the names it prints, without the DEF's escapes.
if args.frozen_except:
    names = sorted(name.replace("\\", "") for name in frozen
                   if name not in layout or layout[name][1:] != frozen[name][1:])
    with open(args.frozen_except, "w") as handle:
        handle.write("# start cells that the ECO moved or removed, from scripts/count_touched.py\n")
        handle.write("[frozen]\nexcept = [\n")
        handle.writelines(f'    "{name}",\n' for name in names)
        handle.write("]\n")

if len(touched) > limit:
    print(f"TOUCHED FAIL {len(touched)} over the limit of {limit}")
    sys.exit(1)
print(f"TOUCHED PASS {len(touched)} of at most {limit}")
