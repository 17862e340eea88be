#!/usr/bin/env python3
"""Slack and load of sign-off against the flow's timer, on the flow's and on sign-off's parasitics."""

import argparse
import re
import statistics
import sys
from pathlib import Path

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
END_LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)")
PATH_LINE = re.compile(r"^\s*\d+\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[0-9.]+ [\^v] (\S+) \(sg13g2")


def signoff_slacks(out_dir, corner, side):
    """Worst slack of each endpoint from sign-off's facts of the functional mode."""
    facts = Path(out_dir) / "timing" / "func" / corner / "sta.tsv"
    kinds = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}[side]
    slacks = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side or fields[2] not in kinds:
            continue
        pin, slack = fields[5], float(fields[4])
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"no {side} slacks in {facts}")
    return slacks


def flow_slacks(report):
    """Worst slack of each endpoint of clk_dsp in a report of the flow's timer."""
    slacks = {}
    group = None
    for line in Path(report).read_text().splitlines():
        if " group " in line:
            group = line.split()[-1]
        match = END_LINE.match(line)
        if match and group == "clk_dsp":
            pin, slack = match.group(1), float(match.group(4))
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"no endpoints in {report}")
    return slacks


def signoff_loads(out_dir):
    """Load of each driver pin on sign-off's worst setup paths, in fF."""
    report = Path(out_dir) / "timing" / "func" / SLOW / "setup.rpt"
    loads = {}
    for line in report.read_text().splitlines():
        match = PATH_LINE.match(line)
        if match:
            loads[match.group(2)] = float(match.group(1))
    limit_report = Path(out_dir) / "timing" / "func" / SLOW / "max_capacitance.rpt"
    worst = None
    for line in limit_report.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and "/" in fields[0]:
            loads[fields[0]] = float(fields[2])
            worst = worst or fields[0]
    return loads, worst


def flow_loads(report):
    loads = {}
    for line in Path(report).read_text().splitlines():
        pin, _, capacitance = line.split()
        loads[pin] = 1000.0 * max(float(value) for value in capacitance.split("-"))
    return loads


def pick(args):
    loads, worst = signoff_loads(args.signoff)
    data = sorted((pin for pin in loads if not pin.startswith("clkbuf")), key=lambda pin: -loads[pin])
    chosen = ([worst] if worst else []) + [pin for pin in data if pin != worst]
    Path(args.output).write_text("\n".join(chosen[:5]) + "\n")


def cell(value, digits):
    return "--" if value is None else f"{value:+.{digits}f}" if digits == 3 else f"{value:.1f}"


def table(args):
    rows = []
    spread = []
    for label, corner, side, name in (("setup, slow", SLOW, "max", "setup_slow_ends.txt"),
                                      ("hold, fast", FAST, "min", "hold_fast_ends.txt")):
        signoff = signoff_slacks(args.signoff, corner, side)
        own = flow_slacks(Path(args.own) / name)
        spef = flow_slacks(Path(args.spef) / name)
        for pin in sorted(signoff, key=signoff.get)[:args.count]:
            rows.append((label, pin, cell(signoff[pin], 3), cell(spef.get(pin), 3), cell(own.get(pin), 3)))
        for flow, parasitics in ((spef, "sign-off's SPEF"), (own, "own extraction")):
            common = [pin for pin in flow if pin in signoff]
            gaps = [flow[pin] - signoff[pin] for pin in common]
            spread.append((label, parasitics, len(common), statistics.mean(gaps), min(gaps), max(gaps)))
    loads, _ = signoff_loads(args.signoff)
    own = flow_loads(Path(args.own) / "loads.txt")
    spef = flow_loads(Path(args.spef) / "loads.txt")
    for pin in Path(args.pins).read_text().split():
        rows.append(("load (fF)", pin, cell(loads.get(pin), 1), cell(spef.get(pin), 1), cell(own.get(pin), 1)))

    header = ("Check", "Endpoint or driver", "Sign-off", "Flow, sign-off SPEF", "Flow, own")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    print("flow minus sign-off over the flow's worst endpoints found in both:")
    for label, parasitics, count, mean, low, high in spread:
        print(f"  {label:12} {parasitics:16} {count:5} endpoints, mean {mean:+.4f} ns, from {low:+.4f} to {high:+.4f} ns")


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="out folder of a sign-off slack run")
parser.add_argument("--pick", metavar="FILE", dest="output", help="write the five driver pins to compare")
parser.add_argument("--own", help="flow's reports on its own extraction")
parser.add_argument("--spef", help="flow's reports on sign-off's SPEF")
parser.add_argument("--pins", help="driver pins written by --pick")
parser.add_argument("--count", type=int, default=5, help="endpoints of each check")
arguments = parser.parse_args()
if arguments.output:
    pick(arguments)
elif arguments.own and arguments.spef and arguments.pins:
    table(arguments)
else:
    parser.error("give --pick FILE, or --own, --spef and --pins")
