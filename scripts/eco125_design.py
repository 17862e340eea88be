#!/usr/bin/env python3
"""Writes the design file of the 125 MHz stepping from design.json.

    eco125_design.py DESIGN BENCH_DIR OUT

clk_dsp gets the 8.0 ns period and target, and the testbench files are taken from
BENCH_DIR, the copy of tb/ with the patches of eco/ applied. Everything else is the
120 MHz design's.
"""

import json
import sys
from pathlib import Path


def main():
    design_path, bench_dir, out_path = sys.argv[1:4]
    design = json.loads(Path(design_path).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_dsp"]
    if len(clocks) != 1:
        sys.exit(f"{design_path}: expected one clk_dsp entry, found {len(clocks)}")
    clocks[0]["period_ns"] = 8.0
    clocks[0]["target_ns"] = 8.0
    files = []
    for name in design["bench"]["files"]:
        copy = Path(bench_dir) / Path(name).name
        if not name.startswith("tb/") or not copy.is_file():
            sys.exit(f"{name}: no copy in {bench_dir}")
        files.append(str(copy))
    design["bench"]["files"] = files
    Path(out_path).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
