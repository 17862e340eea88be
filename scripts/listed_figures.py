#!/usr/bin/env python3
"""Holds the clock report's skew to the figure that its row in signoff/pending gives.

    listed_figures.py LOG STATUS      the clock report's log and exit status

A row's reason begins with its figure, as in "0.650 ns of clk_dsp skew ...". The report
passes with skew faults alone, each on a clock with a row clock-report:skew:CLOCK whose
figure the skew does not exceed. Any other fault, a report that did not run to its end,
or a row without a figure fails.
"""

import argparse
import re
import sys
from pathlib import Path


class Miss(Exception):
    pass


def figure_of(text, where):
    words = text.split()
    try:
        if words[1] != "ns":
            raise ValueError
        return float(words[0])
    except (IndexError, ValueError):
        raise Miss(f"{where} gives no figure in ns first: {text!r}")


def listed_skews(pending):
    skews = {}
    for line in pending.read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith("clock-report:skew:"):
            skews[words[0].split(":", 2)[2]] = figure_of(words[1] if len(words) > 1 else "", words[0])
    return skews


def judge_clock(log, status, pending):
    try:
        lines = log.read_text().splitlines()
    except OSError as error:
        raise Miss(f"{log}: {error}")
    faults = [line.removeprefix("FAULT ") for line in lines if line.startswith("FAULT ")]
    if status == 0 and not faults and "clock and utilization report passed" in lines:
        return ["clock report passed"]
    ending = f"clock and utilization report: {len(faults)} faults"
    if status != 1 or not faults or ending not in lines:
        raise Miss(f"{log}: the report did not run to its end (exit {status}, {len(faults)} faults)")
    skews = listed_skews(pending)
    found = []
    for fault in faults:
        match = re.fullmatch(r"(\S+) skew ([0-9.]+) ns is above [0-9.]+ ns", fault)
        if not match:
            raise Miss(f"{log}: {fault}")
        clock, skew = match[1], float(match[2])
        if clock not in skews:
            raise Miss(f"{log}: {fault}, and {pending} lists no skew of {clock}")
        if skew > skews[clock]:
            raise Miss(f"{log}: {fault}, over the listed {skews[clock]:.3f} ns")
        found.append(f"listed {clock} skew {skew:.3f} ns, within the listed {skews[clock]:.3f} ns")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("log", type=Path)
    parser.add_argument("status", type=int)
    args = parser.parse_args()
    try:
        lines = judge_clock(args.log, args.status, args.pending)
    except Miss as miss:
        print(f"LISTED FIGURES FAIL: {miss}")
        return 1
    for line in lines:
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
