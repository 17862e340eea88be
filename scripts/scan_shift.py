#!/usr/bin/env python3
"""Traces the scan chains of a hamadan_fde netlist and writes their lengths for the shift simulation."""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def read_drivers(path):
    """Maps each net to the buffer, inverter or scan flop that drives it."""
    drivers = {}
    flops = []
    with open(path) as handle:
        text = handle.read()
    for master, name, body in INSTANCE.findall(text):
        if SCAN_FLOP.match(master):
            kind = "flop"
            flops.append(name)
        elif BUFFER.match(master):
            kind = "buffer"
        elif INVERTER.match(master):
            kind = "inverter"
        else:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for output in ("X", "Y", "Q", "Q_N"):
            if output in pins:
                drivers[pins[output]] = (kind, name, output, pins)
    for target, source in ASSIGN.findall(text):
        drivers[target] = ("assign", target, "", {"A": source})
    return drivers, flops


def trace(drivers, index):
    """Walks chain index back from scan_out to scan_in and returns its registers and polarity."""
    start = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    registers = []
    inverted = False
    seen = set()
    while net != start:
        if net in seen:
            raise ValueError(f"chain {index} loops at {net}")
        seen.add(net)
        if net not in drivers:
            raise ValueError(f"chain {index} is cut at {net} after {len(registers)} registers from scan_out")
        kind, name, output, pins = drivers[net]
        if kind == "flop":
            registers.append(name)
            inverted ^= output == "Q_N"
            net = pins.get("SCD", "")
        else:
            inverted ^= kind == "inverter"
            net = pins.get("A", "")
    registers.reverse()
    return registers, inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--plusargs", required=True, help="file of +length and +inverted arguments")
    args = parser.parse_args()

    drivers, flops = read_drivers(args.netlist)
    faults = []
    on_chain = {}
    plusargs = []
    for index in range(args.chains):
        try:
            registers, inverted = trace(drivers, index)
        except ValueError as fault:
            faults.append(str(fault))
            continue
        for register in registers:
            if register in on_chain:
                faults.append(f"{register} is on chains {on_chain[register]} and {index}")
            on_chain[register] = index
        polarity = ", inverting" if inverted else ""
        print(f"chain {index:2d}: {len(registers)} registers{polarity}")
        plusargs.append(f"+length{index}={len(registers)} +inverted{index}={int(inverted)}")

    missing = [flop for flop in flops if flop not in on_chain]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, for example {missing[0]}")
    print(f"{len(on_chain)} of {len(flops)} scan flops on {args.chains} chains")

    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    for fault in faults:
        print(f"FAULT {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
