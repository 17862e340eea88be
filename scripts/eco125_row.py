#!/usr/bin/env python3
"""One row of the 125 MHz ECO's run table, from a round's sign-off, count and proof."""

import argparse
import json
import re
import sys
from pathlib import Path


def slack_item(report, name):
    for item in report["checks"].get("slack", {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    sys.exit(f"sign-off has no slack item {name}")


parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True, help="first cell of the row, such as 'trial 1'")
parser.add_argument("--signoff", required=True, help="out folder of the round's sign-off run")
parser.add_argument("--touched", required=True, help="log of scripts/count_touched.py")
parser.add_argument("--proof", required=True, help="log of the round's equivalence run")
args = parser.parse_args()

report = json.loads((Path(args.signoff) / "report.json").read_text())
figures = report["figures"]
setup = figures["setup_slack_func_slow_1p08V_125C_ns"]
missed = re.search(r"by ([0-9.]+) ns in all", slack_item(report, "setup/func/slow_1p08V_125C"))
tns = -float(missed.group(1)) if missed else 0.0
hold_slow = figures["hold_slack_func_slow_1p08V_125C_ns"]
hold_fast = figures["hold_slack_func_fast_1p32V_m40C_ns"]

touched = Path(args.touched).read_text()
counts = {label: int(count) for label, count in re.findall(r"^(round|total): (\d+) touched", touched, re.M)}
share = re.search(r"^total: \d+ touched \(([0-9.]+)% of the base\)", touched, re.M)
if "round" not in counts or not share:
    sys.exit(f"{args.touched} is no log of scripts/count_touched.py")

proof = Path(args.proof).read_text()
verdict = re.search(r"Verdict: ([A-Z-]+)", proof)
if not verdict:
    sys.exit(f"{args.proof} has no verdict")

failed = [name for name, check in report["checks"].items() if check["status"] != "pass"]
outcome = f"{report['verdict']} ({', '.join(failed)})" if failed else report["verdict"]
print(f"{args.label} | {setup:+.3f} | {tns:.2f} | {hold_slow:+.3f} | {hold_fast:+.3f} | "
      f"{counts['round']} | {counts['total']} | {share.group(1)}% | {verdict.group(1).lower()} | {outcome}")
