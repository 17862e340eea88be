#!/usr/bin/env python3
"""Reads sign-off's slack and electrical checks of one round of the 120 MHz closure.

    close_status.py DIR              the misses of one run, for the next round
    close_status.py --summary DIR... one line a round

DIR is the --out folder of `signoff run ... --only slack,electrical`. A miss of either
check, listed in signoff/pending (open) or not, is the next round's work and is only
listed. The run itself must have worked:
a missing or unreadable report, a check that did not run, a slack check without its
setup, recovery and hold items, or a corner without its SPEF ends with exit 1.
"""

import argparse
import json
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
NEEDED_ITEMS = ["setup/func/slow_1p08V_125C", "recovery/func/slow_1p08V_125C",
                "hold/func/slow_1p08V_125C", "hold/func/fast_1p32V_m40C"]


class RunFault(Exception):
    pass


def read_run(folder):
    report_path = folder / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        raise RunFault(f"{report_path}: {error}")
    checks = report.get("checks", {})
    for name in ("slack", "electrical"):
        check = checks.get(name)
        if not isinstance(check, dict) or check.get("status") not in ("pass", "fail", "open"):
            raise RunFault(f"{report_path}: the {name} check did not run")
        if not check.get("items"):
            raise RunFault(f"{report_path}: the {name} check has no items")
    items = {item["name"]: item for item in checks["slack"]["items"]}
    for name in NEEDED_ITEMS:
        if name not in items:
            raise RunFault(f"{report_path}: no item {name} in the slack check")
    for corner in CORNERS:
        spef = folder / "parasitics" / f"{corner}.spef"
        if not spef.is_file():
            raise RunFault(f"{spef}: missing")
    misses = [(name, item["name"], item.get("text", ""))
              for name in ("slack", "electrical")
              for item in checks[name]["items"] if item.get("status") != "pass"]
    return report.get("figures", {}), items, misses


def slack_of(item):
    text = item.get("text", "")
    try:
        return float(text.split()[0])
    except (IndexError, ValueError):
        raise RunFault(f"unparsed slack item {item['name']}: {text!r}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--summary", action="store_true")
    parser.add_argument("folders", nargs="+", type=Path)
    args = parser.parse_args()
    try:
        if args.summary:
            print(f"{'run':<18}{'setup':>10}{'recovery':>10}{'hold slow':>11}{'hold fast':>11}  misses")
            for folder in args.folders:
                _, items, misses = read_run(folder)
                values = [slack_of(items[name]) for name in NEEDED_ITEMS]
                print(f"{folder.name:<18}" + "".join(f"{value:>10.3f} " for value in values)
                      + f" {len(misses)}")
        else:
            (folder,) = args.folders
            figures, _, misses = read_run(folder)
            for check, name, text in misses:
                print(f"miss {check} {name}: {text}")
            print(f"{folder}: {len(misses)} misses; setup {figures.get('setup_slack_ns')} ns, "
                  f"hold {figures.get('hold_slack_ns')} ns")
    except RunFault as fault:
        print(f"CLOSE STATUS FAULT: {fault}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
