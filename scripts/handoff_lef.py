#!/usr/bin/env python3
"""Keeps a block abstract's obstructions on the signal layers and checks its pins' layers."""

import re
import sys

SIGNAL_LAYERS = [f"Metal{number}" for number in range(1, 6)]
SUPPLY_LAYER = "TopMetal1"


def main():
    source, target = sys.argv[1:3]
    lines = open(source).read().splitlines()
    out = []
    pin = None
    pin_layers = {}
    supplies = set()
    in_obstruction = False
    keep_layer = True
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            pin_layers[pin] = set()
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif pin and words[:2] in (["USE", "POWER"], ["USE", "GROUND"]):
            supplies.add(pin)
        elif pin and words[:1] == ["LAYER"] and "RECT" not in line:
            pin_layers[pin].add(words[1])
        if words == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
            keep_layer = True
        elif in_obstruction and words[:1] == ["LAYER"]:
            keep_layer = words[1] in SIGNAL_LAYERS
        if in_obstruction and not keep_layer:
            continue
        out.append(line)

    faults = []
    if not supplies:
        faults.append("no supply pins")
    for name, layers in sorted(pin_layers.items()):
        allowed = {SUPPLY_LAYER} if name in supplies else set(SIGNAL_LAYERS)
        if not layers or not layers <= allowed:
            faults.append(f"pin {name} on {' '.join(sorted(layers)) or 'no layer'}")
    kept = sorted(set(re.findall(r"^\s*LAYER (\S+) ;", "\n".join(out[out.index("  OBS"):]), re.M))) \
        if "  OBS" in out else []
    if kept != SIGNAL_LAYERS:
        faults.append(f"obstructions on {' '.join(kept) or 'no layer'}")
    if faults:
        sys.exit("abstract: " + "; ".join(faults))
    open(target, "w").write("\n".join(out) + "\n")
    print(f"abstract: {len(pin_layers) - len(supplies)} signal pins, supplies {' '.join(sorted(supplies))} "
          f"on {SUPPLY_LAYER}, obstructions on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")


if __name__ == "__main__":
    main()
