#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib
from collections import defaultdict

WEST_STREAMS = ("eq", "ebin", "td", "err", "bin")
WEST_ORDER = ["eq_x", "ebin_x", "td_x", "err_x", "bin_x", "control", "bin_y", "err_y", "td_y", "ebin_y", "eq_y"]
HORIZONTAL = {"M2", "M4", "M6", "M8"}
SUPPLY_LAYERS = {"M1", "M2", "M9"}
ROW = 270
SITE = 54


def read_settings(path):
    settings = {}
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    for name, value in re.findall(r"^export\s+(\w+)\s*\?=\s*(.*)$", text, re.M):
        settings[name] = value.strip()
    return settings


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(map(int, die.groups()))
        self.rows = [tuple(map(int, row)) for row in
                     re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
        self.components = {}
        section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                              entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, status, int(x), int(y), orient)
            elif re.search(r"-\s+\S+\s+\S+", entry):
                name = re.search(r"-\s+(\S+)", entry).group(1)
                self.components[unescape(name)] = (None, "UNPLACED", 0, 0, "N")
        self.pins = {}
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for entry in section.split(";"):
            if re.search(r"USE (POWER|GROUND)", entry):
                continue
            match = re.search(r"-\s+(\S+)\s+\+ NET.*?LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?"
                              r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)
            if match:
                name, layer, *numbers = match.groups()
                self.pins[name] = (layer, int(numbers[4]), int(numbers[5]))
        self.nets = {}
        section = text[text.index("\nNETS"):text.index("END NETS")]
        self.signal_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section))
        for entry in section.split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                self.nets[unescape(match.group(1))] = [(unescape(inst), pin) for inst, pin in
                                                      re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry)]
        self.supply_layers = set()
        self.strap_layers = set()
        self.m9_straps = {}
        if "\nSPECIALNETS" in text:
            section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
            self.supply_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+) \d+", section))
            self.strap_layers = set(re.findall(
                r"(?:ROUTED|NEW) (M\d+) [1-9]\d* \+ SHAPE (?:STRIPE|FOLLOWPIN|RING) \( \S+ \S+ \) \( ", section))
            self.m9_straps = defaultdict(list)
            for entry in section.split(";"):
                net = re.search(r"-\s+(\S+)", entry)
                for width, x, y1, _, y2 in re.findall(
                        r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (-?\d+) \)", entry):
                    if net:
                        half = int(width) // 2
                        self.m9_straps[net.group(1)].append((int(x) - half, int(x) + half))

    def um(self, value):
        return value / self.dbu


def unescape(name):
    return name.replace("\\", "")


def macro_box(layout, masters, name):
    master, _, x, y, orient = layout.components[name]
    width, height, _ = masters[master]
    return x, y, x + width, y + height


def check(layout, settings, limits, chains_file, masters):
    faults = []
    notes = []
    margin = round(float(settings["CORE_MARGIN"]) * layout.dbu)
    core = (layout.die[0] + margin, layout.die[1] + margin, layout.die[2] - margin, layout.die[3] - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # outline
    aspect = core_height / core_width
    target_aspect = float(settings["CORE_ASPECT"])
    notes.append(f"core {layout.um(core_width):.2f} x {layout.um(core_height):.2f} um, aspect {aspect:.2f}")
    if abs(aspect - target_aspect) > 0.1 * target_aspect:
        faults.append(f"core aspect {aspect:.2f}, not near {target_aspect}")

    # utilization: cells, taps and macros over the core
    macros = {name: c for name, c in layout.components.items() if c[0] in masters and masters[c[0]][2] == "BLOCK"}
    used = 0
    for name, (master, status, *_) in layout.components.items():
        if master is None or status == "UNPLACED":
            faults.append(f"{name} is not placed")
            continue
        width, height, kind = masters[master]
        if kind == "BLOCK" or (kind.startswith("CORE") and "SPACER" not in kind):
            used += width * height
    utilization = 100 * used / (core_width * core_height)
    target = float(settings["CORE_UTILIZATION"])
    notes.append(f"utilization {utilization:.1f} pct, target {target:.0f}")
    if not target - 2 <= utilization <= target + 4:
        faults.append(f"utilization {utilization:.1f} pct outside {target - 2:.0f} to {target + 4:.0f}")

    # macros: orientation, grids, keep-outs
    halo = round(float(settings["MACRO_HALO"]) * layout.dbu)
    if len(macros) != 10:
        faults.append(f"{len(macros)} macros, expected 10")
    boxes = {}
    for name, (master, status, x, y, orient) in macros.items():
        boxes[name] = macro_box(layout, masters, name)
        if orient not in ("N", "FN"):
            faults.append(f"{name} orientation {orient}: pins on M4 need R0 or MY")
        if status != "FIXED":
            faults.append(f"{name} is {status}, not FIXED")
        if (x - core[0]) % SITE or (y - core[1]) % ROW:
            faults.append(f"{name} at ({layout.um(x)}, {layout.um(y)}) is off the site or row grid")
    middle_y = (core[1] + core[3]) / 2
    for name, box in boxes.items():
        centre_y = (box[1] + box[3]) / 2
        unit = re.split(r"[./]", name)[0]
        if unit.startswith(("u_tapf", "u_tapu", "u_ebuf")):
            north = unit.endswith("_x")
            if (centre_y > middle_y) != north:
                faults.append(f"{name} is in the wrong half")
        if unit.startswith("u_hist") and not box[1] - ROW * 100 < middle_y < box[3] + ROW * 100:
            faults.append(f"{name} is not in the centre group")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"{first} overlaps {second}")
    for row in layout.rows:
        x, y, count, _, step, _ = row
        row_box = (x, y, x + count * step, y + ROW)
        for name, box in boxes.items():
            kept = (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)
            if row_box[0] < kept[2] and kept[0] < row_box[2] and row_box[1] < kept[3] and kept[1] < row_box[3]:
                faults.append(f"a row at y={layout.um(y)} enters the keep-out of {name}")
                break

    # supply straps over each SRAM: two pairs of M9
    for name, box in boxes.items():
        counts = {net: sum(1 for x1, x2 in straps if min(x2, box[2]) - max(x1, box[0]) >= layout.dbu // 2)
                  for net, straps in layout.m9_straps.items()}
        if min(counts.get("VDD", 0), counts.get("VSS", 0)) < 2:
            faults.append(f"{name} has M9 straps {counts}, fewer than two pairs")

    # pins by edge and order
    die = layout.die
    west, east, north = [], [], []
    for name, (layer, x, y) in layout.pins.items():
        horizontal = layer in HORIZONTAL
        if name.startswith(tuple(f"{stream}_" for stream in WEST_STREAMS)):
            expected, edge = "west", west
        elif name.startswith("sym_"):
            expected, edge = "east", east
        else:
            expected, edge = "north", north
        side = "west" if x <= die[0] + layout.dbu else "east" if x >= die[2] - layout.dbu else \
            "north" if y >= die[3] - layout.dbu else "south"
        if side != expected:
            faults.append(f"pin {name} on the {side} edge, expected {expected}")
        elif horizontal != (expected in ("west", "east")):
            faults.append(f"pin {name} on {layer} across its edge")
        edge.append((name, x, y))
    groups = []
    for name, _, y in sorted(west, key=lambda pin: -pin[2]):
        match = re.match(r"^(eq|ebin|td|err|bin)_([xy])_[iq]\[", name)
        group = f"{match.group(1)}_{match.group(2)}" if match else "control"
        if not groups or groups[-1] != group:
            groups.append(group)
    if groups != WEST_ORDER:
        faults.append(f"west pins run {groups} from north to south")
    if east:
        centre = sum(y for _, _, y in east) / len(east)
        if abs(centre - (die[1] + die[3]) / 2) > 5 * layout.dbu:
            faults.append("the symbol pins are off the centre line")
    notes.append(f"pins west {len(west)} east {len(east)} north {len(north)}")

    # scan chains, followed through any buffers on the way
    chains = int(settings["SCAN_CHAINS"])
    flops = {name for name, c in layout.components.items() if c[0] and c[0].startswith("SDFH")}
    pin_net = {}
    loads = defaultdict(list)
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if pin in ("SI", "A") or inst == "PIN":
                loads[net].append((inst, pin))

    def is_buffer(inst):
        master = layout.components.get(inst, (None,))[0] or ""
        return master.startswith(("BUF", "HB", "INV", "CKINV"))

    def follow(net):
        scan_inputs, ports, frontier, visited = [], [], [net], {net}
        for _ in range(8):
            onward = []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    if pin == "SI":
                        scan_inputs.append(inst)
                    elif inst == "PIN" and pin.startswith("scan_out"):
                        ports.append(pin)
                    elif pin == "A" and is_buffer(inst):
                        output = pin_net.get((inst, "Y"))
                        if output and output not in visited:
                            visited.add(output)
                            onward.append(output)
            frontier = onward
        return scan_inputs, ports

    seen = set()
    lengths = []
    top = die[3]
    reach = 0.15 * (die[3] - die[1])
    for index in range(chains):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        ends = []
        while net is not None:
            scan_inputs, ends = follow(net)
            if ends or not scan_inputs:
                break
            if len(scan_inputs) > 1:
                faults.append(f"chain {index}: net {net} feeds {len(scan_inputs)} scan inputs")
                break
            flop = scan_inputs[0]
            if flop in seen:
                faults.append(f"chain {index}: {flop} is in a loop or in two chains")
                break
            seen.add(flop)
            chain.append(flop)
            net = pin_net.get((flop, "QN"))
        if not chain or ends != [f"scan_out[{index}]"]:
            last = chain[-1] if chain else f"scan_in[{index}]"
            faults.append(f"chain {index} does not reach scan_out[{index}]: it stops after {len(chain)} flops at {last}")
            continue
        lengths.append(len(chain))
        for end in (chain[0], chain[-1]):
            y = layout.components[end][3]
            if top - y > reach:
                faults.append(f"chain {index} ends at {end}, {layout.um(top - y):.0f} um from the north edge")
    if flops - seen:
        faults.append(f"{len(flops - seen)} scan flops are in no chain")
    if lengths:
        notes.append(f"chains {len(lengths)}, lengths {min(lengths)} to {max(lengths)}")
        if max(lengths) - min(lengths) > max(2, 0.02 * max(lengths)):
            faults.append(f"chain lengths differ: {min(lengths)} to {max(lengths)}")
    if chains_file:
        listed = sum(1 for line in open(chains_file) if line.strip())
        if listed != len(seen):
            faults.append(f"{chains_file} lists {listed} flops, the layout chains {len(seen)}")

    # routing layers
    low, high = settings["ROUTING_LAYERS"].split("-")
    top_signal = int(limits["routing"]["top_layer"][1:])
    if int(high[1:]) > top_signal:
        faults.append(f"signal layers reach {high}, above {limits['routing']['top_layer']}")
    if any(int(layer[1:]) > top_signal for layer in layout.signal_layers):
        faults.append(f"signal wires on {sorted(layout.signal_layers)}")
    top_supply = int(limits["routing"]["top_supply_layer"][1:])
    if any(int(layer[1:]) > top_supply for layer in layout.supply_layers):
        faults.append(f"supply metal on {sorted(layout.supply_layers)}, above {limits['routing']['top_supply_layer']}")
    if layout.strap_layers - SUPPLY_LAYERS:
        faults.append(f"supply straps on {sorted(layout.strap_layers - SUPPLY_LAYERS)}, which carry signals")
    notes.append(f"signal layers {low} to {high}, rails and straps on {' '.join(sorted(layout.strap_layers))}")
    return faults, notes


def read_masters(lef_paths):
    masters = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            masters[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000),
                             kind.group(1).strip() if kind else "CORE")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    with open(args.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    layout = Layout(args.layout)
    masters = read_masters(args.lef)
    if layout.dbu != 1000:
        sys.exit(f"FAIL: {layout.dbu} database units a micron, expected 1000")
    faults, notes = check(layout, settings, limits, args.chains, masters)
    for note in notes:
        print(note)
    for fault in faults[:40]:
        print(f"fault: {fault}")
    if len(faults) > 40:
        print(f"fault: {len(faults) - 40} more")
    print(f"floorplan check: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
