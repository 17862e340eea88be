#!/usr/bin/env python3
"""Floorplan and scan check of a placed hamadan_fde DEF."""

import argparse
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
LEFS = [
    f"{PLATFORM}/lef/sg13g2_stdcell.lef",
    f"{PLATFORM}/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    f"{KIT}/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp_\d+$")
FIRST_STAGE = re.compile(r"(^|\.)meta(\[\d+\])?\$")
PIN_SIDES = [
    (re.compile(r"s_axis_"), "west"),
    (re.compile(r"m_axis_"), "east"),
    (re.compile(r"(h\w+|irq|clk_dsp|dsp_rst_n)(\[\d+\])?$"), "north"),
    (re.compile(r"(scan_\w+|test_mode)(\[\d+\])?$"), "south"),
]


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def is_macro(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_filler(self):
        return self.kind.startswith("CORE SPACER") or "fill" in self.name or "decap" in self.name

    @property
    def is_repeater(self):
        return re.match(r"sg13g2_(buf|inv|dlygate)", self.name) is not None

    @property
    def is_register(self):
        return re.match(r"sg13g2_s?df", self.name) is not None


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters[words[1]] = Master(words[1])
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.directions = {}
        self.nets = {}
        self.signal_layers = set()
        self.supply_layers = set()
        section = None
        lines = open(path).read().splitlines()
        body = []
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section, body = words[0], []
                elif words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(n) / self.units for n in re.findall(r"-?\d+", line)]
                    self.die = numbers[:4]
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                getattr(self, "read_" + section.lower())(body)
                section = None
            else:
                body.append(line)

    def read_components(self, body):
        for text in statements(body):
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, status, float(x) / self.units, float(y) / self.units, orient)
            else:
                name, master = text.split()[1:3]
                self.components[unescape(name)] = (master, "UNPLACED", 0.0, 0.0, "N")

    def read_pins(self, body):
        for text in statements(body):
            name = unescape(text.split()[1])
            use = re.search(r"\+ USE (\w+)", text)
            layer = re.search(r"\+ LAYER (\w+)", text)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if use and use.group(1) in ("POWER", "GROUND"):
                if layer:
                    self.supply_layers.add(layer.group(1))
                continue
            point = (float(place.group(1)) / self.units, float(place.group(2)) / self.units) if place else None
            self.pins[name] = (layer.group(1) if layer else None, point)
            self.directions[name] = re.search(r"\+ DIRECTION (\w+)", text).group(1)

    def read_nets(self, body):
        for text in statements(body):
            name = unescape(text.split()[1])
            head = text.split("+")[0]
            self.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.signal_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))

    def read_specialnets(self, body):
        for text in statements(body):
            self.supply_layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))


class Checker:
    def __init__(self, design, masters, settings):
        self.design = design
        self.masters = masters
        self.settings = settings
        self.faults = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        for net, connections in design.nets.items():
            for inst, pin in connections:
                self.pin_net[(inst, pin)] = net
                if inst == "PIN":
                    if design.directions.get(pin) == "OUTPUT":
                        self.loads[net].append((inst, pin))
                    else:
                        self.driver[net] = (inst, pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def fault(self, text):
        self.faults.append(text)

    def master(self, inst):
        return self.masters[self.design.components[inst][0]]

    def direction(self, inst, pin):
        return self.master(inst).pins.get(pin, "INPUT")

    def box(self, inst):
        master = self.master(inst)
        _, _, x, y, orient = self.design.components[inst]
        width, height = (master.height, master.width) if orient in ("E", "W", "FE", "FW") else (master.width, master.height)
        return (x, y, x + width, y + height)

    def macros(self):
        return [name for name, item in self.design.components.items() if self.masters[item[0]].is_macro]

    def core(self):
        rows = self.design.rows
        return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)

    # utilization: placed standard cells over the core area outside the macros
    def utilization(self, low, high):
        x0, y0, x1, y1 = self.core()
        macro_area = 0.0
        for name in self.macros():
            a0, b0, a1, b1 = self.box(name)
            macro_area += max(0.0, min(a1, x1) - max(a0, x0)) * max(0.0, min(b1, y1) - max(b0, y0))
        cells = 0.0
        for name, (master, status, *_) in self.design.components.items():
            cell = self.masters[master]
            if cell.is_macro or cell.is_filler:
                continue
            if status == "UNPLACED":
                self.fault(f"cell {name} is not placed")
            cells += cell.width * cell.height
        share = 100.0 * cells / ((x1 - x0) * (y1 - y0) - macro_area)
        print(f"utilization {share:.1f}% ({cells / 1e6:.3f} mm2 of cells, {macro_area / 1e6:.3f} mm2 of macros)")
        if share > high:
            self.fault(f"utilization {share:.1f}% is above {high:.1f}%")
        if share < low:
            self.fault(f"utilization {share:.1f}% is below {low:.1f}%")

    def macro_rules(self, halo):
        boxes = []
        for name in self.macros():
            master, status, _, _, orient = self.design.components[name]
            if orient not in ("N", "FS"):
                self.fault(f"macro {name} is placed {orient}, not R0 or MX")
            if status not in ("FIXED", "FIRM"):
                self.fault(f"macro {name} is {status}, not fixed")
            boxes.append((name, self.box(name)))
        for name, (master, status, *_) in self.design.components.items():
            if self.masters[master].is_macro or status == "UNPLACED":
                continue
            c0, d0, c1, d1 = self.box(name)
            for macro, (a0, b0, a1, b1) in boxes:
                if c0 < a1 + halo - 1e-3 and c1 > a0 - halo + 1e-3 and d0 < b1 + halo - 1e-3 and d1 > b0 - halo + 1e-3:
                    self.fault(f"cell {name} lies in the halo of {macro}")
        print(f"macros {len(boxes)}, halo {halo} um")

    def pin_rules(self):
        x0, y0, x1, y1 = self.design.die
        macro_boxes = [self.box(name) for name in self.macros()]
        core = self.core()
        for name, (layer, point) in sorted(self.design.pins.items()):
            side = next((side for pattern, side in PIN_SIDES if pattern.match(name)), None)
            if side is None:
                self.fault(f"pin {name} has no side in the plan")
                continue
            if point is None:
                self.fault(f"pin {name} is not placed")
                continue
            x, y = point
            found = min((abs(x - x0), "west"), (abs(x1 - x), "east"), (abs(y - y0), "south"), (abs(y1 - y), "north"))[1]
            if found != side:
                self.fault(f"pin {name} is on the {found} edge, not {side}")
            if layer not in METALS[:5]:
                self.fault(f"pin {name} is on {layer}")
            # a pin opposite a macro that touches the core edge is not in a gap
            for a0, b0, a1, b1 in macro_boxes:
                if side in ("north", "south") and a0 - 1e-3 < x < a1 + 1e-3:
                    edge = b1 if side == "north" else b0
                    if abs(edge - (core[3] if side == "north" else core[1])) < 1.0:
                        self.fault(f"pin {name} faces a macro instead of a gap")
                if side in ("west", "east") and b0 - 1e-3 < y < b1 + 1e-3:
                    edge = a0 if side == "west" else a1
                    if abs(edge - (core[0] if side == "west" else core[2])) < 1.0:
                        self.fault(f"pin {name} faces a macro instead of a gap")
        print(f"pins {len(self.design.pins)}")

    def layer_rules(self, top):
        allowed = METALS[: METALS.index(top) + 1]
        for layer in sorted(self.design.signal_layers - set(allowed)):
            self.fault(f"signal wiring on {layer}")
        if "TopMetal2" in self.design.supply_layers:
            self.fault("the power grid uses TopMetal2")
        print(f"signal layers up to {top}")

    # tracing through buffers, inverters and clock gates
    def reach(self, net):
        """Sinks behind net through repeaters, with the number of inversions."""
        found = []
        todo = [(net, 0)]
        while todo:
            net, inverted = todo.pop()
            for inst, pin in self.loads[net]:
                if inst != "PIN" and self.master(inst).is_repeater:
                    for out, direction in self.master(inst).pins.items():
                        if direction == "OUTPUT" and (inst, out) in self.pin_net:
                            flip = self.master(inst).name.startswith("sg13g2_inv")
                            todo.append((self.pin_net[(inst, out)], inverted ^ flip))
                else:
                    found.append((inst, pin, inverted))
        return found

    def clock_root(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        inverted = False
        while net is not None:
            source, pin = self.driver.get(net, (None, None))
            if source == "PIN":
                return pin, inverted
            if source is None:
                return None, inverted
            master = self.master(source)
            if master.name.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
                net = self.pin_net.get((source, "CLK"))
            elif master.is_repeater:
                inverted ^= master.name.startswith("sg13g2_inv")
                net = self.pin_net.get((source, "A"))
            else:
                return f"{source}/{pin}", inverted
        return None, inverted

    def scan_rules(self, chains_dsp):
        flops = {name for name, item in self.design.components.items() if SCAN_FLOP.match(item[0])}
        for name, item in self.design.components.items():
            if self.masters[item[0]].is_register and not SCAN_FLOP.match(item[0]):
                self.fault(f"register {name} ({item[0]}) is no scan flop")
        seen = set()
        lengths = defaultdict(list)
        for index in range(chains_dsp + 1):
            port = f"scan_in[{index}]"
            net = self.pin_net.get(("PIN", port))
            chain = []
            clocks = set()
            while net is not None:
                sinks = [s for s in self.reach(net) if s[1] == "SCD" or (s[0] == "PIN" and s[1].startswith("scan_out"))]
                if len(sinks) != 1:
                    self.fault(f"chain {index}: {len(sinks)} scan successors after {chain[-1] if chain else port}")
                    break
                inst, pin, _ = sinks[0]
                if inst == "PIN":
                    if pin != f"scan_out[{index}]":
                        self.fault(f"chain {index} ends at {pin}")
                    break
                if inst in seen:
                    self.fault(f"chain {index}: {inst} is on two chains")
                    break
                seen.add(inst)
                if chain and FIRST_STAGE.search(chain[-1]):
                    # hold repair may put buffers between the two stages
                    stage_loads = self.reach(self.pin_net.get((chain[-1], "Q")))
                    if (inst, "D", 0) not in stage_loads:
                        self.fault(f"chain {index}: first stage {chain[-1]} is not followed by the stage it feeds")
                chain.append(inst)
                root, inverted = self.clock_root(inst)
                clocks.add((root, inverted))
                net = self.pin_net.get((inst, "Q"))
            if not chain:
                self.fault(f"chain {index} holds no register")
                continue
            if len(clocks) != 1:
                self.fault(f"chain {index} crosses clocks {sorted(clocks, key=str)}")
            if FIRST_STAGE.search(chain[-1]):
                self.fault(f"chain {index} ends on the synchronizer stage {chain[-1]}")
            clock, inverted = sorted(clocks, key=str)[0]
            if inverted:
                self.fault(f"chain {index} is clocked on the falling edge of {clock}")
            lengths[clock].append((index, len(chain)))
        for name in sorted(flops - seen)[:10]:
            self.fault(f"scan flop {name} is on no chain")
        dsp = [n for _, n in lengths.get("clk_dsp", [])]
        hclk = [n for _, n in lengths.get("hclk", [])]
        if len(dsp) != chains_dsp or len(hclk) != 1:
            self.fault(f"{len(dsp)} chains on clk_dsp and {len(hclk)} on hclk")
        if dsp and max(dsp) - min(dsp) > 2:
            self.fault(f"clk_dsp chains are not balanced: {min(dsp)} to {max(dsp)} registers")
        print(f"scan chains: clk_dsp {dsp}, hclk {hclk}, {len(seen)} of {len(flops)} scan flops")


def read_settings(path):
    text = open(path).read()
    values = dict(re.findall(r"^set (\w+) (\S+)", text, re.M))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    # the outline is sized for 62% with clock trees and repair buffers placed
    parser.add_argument("--min-utilization", type=float, default=61.0)
    parser.add_argument("--max-utilization", type=float, default=63.0)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(LEFS)
    design = Design(args.def_file)
    checker = Checker(design, masters, settings)

    top = settings["signal_layers"].split("-")[1]
    if METALS.index(top) > METALS.index("Metal5"):
        checker.fault(f"the flow routes signals up to {top}")
    for script in sorted(os.listdir("flow")):
        if script.endswith(".tcl"):
            for line in open(os.path.join("flow", script)):
                if "set_routing_layers" in line and "$signal_layers" not in line:
                    checker.fault(f"flow/{script} sets routing layers of its own: {line.strip()}")

    checker.utilization(args.min_utilization, args.max_utilization)
    checker.macro_rules(float(settings["macro_halo"]))
    checker.pin_rules()
    checker.layer_rules("Metal5")
    checker.scan_rules(int(settings["scan_chains_dsp"]))

    for text in checker.faults[:50]:
        print("FAULT", text)
    if checker.faults:
        print(f"floorplan check failed: {len(checker.faults)} faults")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
