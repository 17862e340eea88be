#!/usr/bin/env python3
"""WNS, TNS and failing endpoints by path class, from the flow's summary reports of failing paths."""

import argparse
import re
import sys
from pathlib import Path

CLASSES = ("SRAM read", "multipliers", "read-back", "ports", "others")
LINE = re.compile(r"^(\S+) \((\S+)\)\s+(\S+) \((\S+)\)\s+(-?[0-9.]+)$")


def path_class(start, start_kind, end, end_kind):
    if start_kind == "input" or end_kind == "output":
        return "ports"
    if ".u_macro/" in start:
        return "SRAM read"
    if end.startswith("u_regs.rdata"):
        return "read-back"
    if "multiplier" in start or "multiplier" in end:
        return "multipliers"
    return "others"


def failing(report):
    """Worst slack and class of each failing endpoint."""
    text = Path(report).read_text()
    if "Startpoint" not in text and "No paths found" not in text:
        sys.exit(f"{report} is no summary report of paths")
    ends = {}
    for line in text.splitlines():
        match = LINE.match(line.strip())
        if not match:
            continue
        start, start_kind, end, end_kind, slack = match.groups()
        slack = float(slack)
        if slack < 0 and (end not in ends or slack < ends[end][0]):
            ends[end] = (slack, path_class(start, start_kind, end, end_kind))
    return ends


parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="LABEL=FILE, a summary report of failing paths")
args = parser.parse_args()

print(f"{'check':12} {'class':12} {'WNS (ns)':>9} {'TNS (ns)':>10} {'failing':>8}")
for item in args.reports:
    label, _, report = item.partition("=")
    if not report:
        sys.exit(f"give LABEL=FILE, not {item}")
    ends = failing(report)
    for name in CLASSES + ("all",):
        slacks = [slack for slack, kind in ends.values() if name in (kind, "all")]
        worst = f"{min(slacks):+.4f}" if slacks else "--"
        print(f"{label:12} {name:12} {worst:>9} {sum(slacks):+10.4f} {len(slacks):8}")
