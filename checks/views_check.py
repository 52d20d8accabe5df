#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile

STA_TIMEOUT = 600

STA_DUMP = r"""
read_liberty {%s}
set cells [get_lib_cells */%s]
if {[llength $cells] != 1} { puts "cells [llength $cells]"; exit 1 }
set cell [lindex $cells 0]
proc dump_port {port} {
    puts "port [$port name] [get_property $port direction] [get_property $port is_clock]"
}
foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} { dump_port [$members next] }
        $members finish
    } else {
        dump_port $port
    }
}
foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    set from [expr {$from eq "NULL" ? "-" : [$from name]}]
    puts "arc $from [[$arcs to] name] [join [$arcs role] _]"
}
puts "end"
"""


class Findings:
    def __init__(self):
        self.count = 0

    def fail(self, view, text):
        self.count += 1
        print(f"FAIL {view}: {text}")


def pin_shapes(entry):
    """(layer, rect) of each port of a DEF pin, placed."""
    shapes = set()
    for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not place:
            continue
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            raise ValueError(f"pin orientation {orient} is not handled")
        for layer, *corner in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x0, y0, x1, y1 = map(int, corner)
            shapes.add((layer, (x + x0, y + y0, x + x1, y + y1)))
    return shapes


def read_def(path, macros):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    x0, y0, x1, y1 = map(int, corners)
    ports, supplies, shapes = {}, {}, {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for entry in section.split(";")[1:]:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        name = name.group(1).replace("\\", "")
        shapes[name] = pin_shapes(entry)
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = use.group(1)
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
        layer = re.search(r"\+ LAYER (\S+)", entry).group(1)
        ports[name] = (direction, layer)
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    pattern = r"^\s*-\s+(\S+)\s+(%s)\s" % "|".join(map(re.escape, macros))
    instances = {name.replace("\\", ""): master for name, master in re.findall(pattern, components, re.M)}
    return dbu, (x1 - x0, y1 - y0), ports, supplies, instances, shapes


def check_lef(path, design, dbu, die, ports, supplies, findings):
    text = open(path).read()
    macro = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (design, design), text, re.M | re.S)
    if not macro:
        findings.fail("lef", f"no MACRO {design}")
        return
    body = macro.group(1)

    # outline
    if not re.search(r"^\s*CLASS BLOCK\s*;", body, re.M):
        findings.fail("lef", "CLASS is not BLOCK")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)\s*;", body, re.M)
    if not size:
        findings.fail("lef", "no SIZE")
        return
    width, height = (round(float(value) * dbu) for value in size.groups())
    if (width, height) != die:
        findings.fail("lef", f"SIZE {size.group(1)} by {size.group(2)} against the die {die[0] / dbu} by {die[1] / dbu}")
    if not re.search(r"^\s*OBS\b", body, re.M):
        findings.fail("lef", "no obstructions")

    # pins
    pins = {}
    for name, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", block)
        use = re.search(r"USE (\w+)", block)
        shapes = layer_shapes(block, dbu)
        layers = sorted({layer for layer, _ in shapes})
        rects = [rect for _, rect in shapes]
        pins[name] = (direction.group(1).lower() if direction else None, use.group(1) if use else "SIGNAL",
                      layers, rects, shapes)
    for name, (direction, layer) in sorted(ports.items()):
        if name not in pins:
            findings.fail("lef", f"port {name} is missing")
            continue
        pin_direction, _, layers, rects, _ = pins[name]
        if pin_direction != direction:
            findings.fail("lef", f"port {name} is {pin_direction}, the layout has {direction}")
        if layer not in layers:
            findings.fail("lef", f"port {name} is on {' '.join(layers) or 'no layer'}, the layout has {layer}")
        if not rects:
            findings.fail("lef", f"port {name} has no shape")
        elif not all(0 <= x0 and 0 <= y0 and x1 <= width and y1 <= height for x0, y0, x1, y1 in rects):
            findings.fail("lef", f"port {name} lies outside the outline")
        elif not any(x0 == 0 or y0 == 0 or x1 == width or y1 == height for x0, y0, x1, y1 in rects):
            findings.fail("lef", f"port {name} does not reach the edge")
    for name, (_, use, *_) in sorted(pins.items()):
        if use not in ("POWER", "GROUND") and name not in ports:
            findings.fail("lef", f"pin {name} is no port of the layout")
    for name, use in sorted(supplies.items()):
        if name not in pins or pins[name][1] != use or not pins[name][3]:
            findings.fail("lef", f"supply {name} has no {use.lower()} pin with shapes")
    print(f"lef: {len(pins)} pins, {width / dbu} by {height / dbu} um")
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = layer_shapes(obstructions.group(1), dbu) if obstructions else set()
    return {name: pin[4] for name, pin in pins.items()}, {name: pin[1] for name, pin in pins.items()}, obstructions


def layer_shapes(text, dbu):
    """(layer, rect) of every RECT, in database units."""
    shapes, layer = set(), None
    for keyword, value in re.findall(r"\b(LAYER|RECT)\s+([^;]*);", text):
        if keyword == "LAYER":
            layer = value.split()[0]
        else:
            shapes.add((layer, tuple(round(float(number) * dbu) for number in value.split()[-4:])))
    return shapes


def area(rects):
    """Area covered by the union of rects."""
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y0, y1) for x0, y0, x1, y1 in rects if x0 <= left and x1 >= right)
        covered, top = 0, None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        total += covered * (right - left)
    return total


def overlap(first, second):
    """Area where two sets of rects overlap."""
    pieces = []
    for a in first:
        for b in second:
            x0, y0, x1, y1 = max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])
            if x0 < x1 and y0 < y1:
                pieces.append((x0, y0, x1, y1))
    return area(pieces)


def read_layer_map(path):
    """GDS layer and datatype of each LEF layer's pin shapes, from the technology's layer map."""
    pins = {}
    for name, layer, datatype in re.findall(r"'(\w+)\.PIN\s*:\s*(\d+)/(\d+)'", open(path).read()):
        pins[(int(layer), int(datatype))] = name
    return pins


def read_gds_pins(path, layer_map, design, dbu, findings):
    """(layer, rect) of the pin shapes of each net in the top cell, named by their property 1."""
    try:
        import klayout.db as kdb
    except ImportError as error:
        findings.fail("gds", f"no GDS reader: {error}")
        return None
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(design)
    if top is None:
        findings.fail("gds", f"no cell {design} in {path}")
        return None
    scale = layout.dbu * dbu
    pins = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = layer_map.get((info.layer, info.datatype))
        if layer is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            name = shape.property(1)
            if not shape.is_box() or name is None:
                findings.fail("gds", f"pin shape {shape} on {layer} is no named box")
                continue
            rect = tuple(round(value * scale) for value in (box.left, box.bottom, box.right, box.top))
            pins.setdefault(str(name), set()).add((layer, rect))
    return pins


def show(shapes, dbu):
    return ", ".join(f"{layer} {' '.join(f'{value / dbu:g}' for value in rect)}" for layer, rect in sorted(shapes)[:3]) \
        + (" ..." if len(shapes) > 3 else "") if shapes else "nothing"


def check_pin_shapes(lef_pins, def_pins, gds_pins, dbu, findings):
    for name in sorted(set(lef_pins) | set(def_pins) | set(gds_pins or {})):
        lef = lef_pins.get(name, set())
        for view, shapes in (("DEF", def_pins.get(name, set())), ("GDS", (gds_pins or {}).get(name, set()))):
            if view == "GDS" and gds_pins is None:
                continue
            if lef != shapes:
                findings.fail("lef", f"pin {name} has {show(lef - shapes, dbu)} where the {view} has {show(shapes - lef, dbu)}")
    print(f"pins: {len(lef_pins)} pins with the shapes of the DEF" + ("" if gds_pins is None else " and the GDS"))


def check_pin_edges(lef_pins, uses, die, edge_layers, findings):
    width, height = die
    for name, shapes in sorted(lef_pins.items()):
        if uses[name] in ("POWER", "GROUND"):
            continue
        for layer, (x0, y0, x1, y1) in sorted(shapes):
            edges = [edge for edge, touches in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                                ("north", y1 == height)) if touches]
            allowed = {edge_layers.get(edge) for edge in edges}
            if layer not in allowed:
                findings.fail("lef", f"pin {name} is on {layer} at the {' and '.join(edges) or 'inside'}"
                                     f"{' edge' if edges else ''}, where pins are on {' or '.join(sorted(filter(None, allowed))) or 'no layer'}")


def check_straps(lef_pins, uses, supplies, layer, width, pitch, dbu, findings):
    straps = []
    for name, use in sorted(supplies.items()):
        if uses.get(name) != use:
            findings.fail("lef", f"supply {name} has USE {uses.get(name)}, not {use}")
        for shape_layer, rect in lef_pins.get(name, set()):
            if shape_layer != layer:
                findings.fail("lef", f"supply {name} has a shape on {shape_layer}, not {layer}")
            straps.append((rect[0], rect[2], name))
    straps.sort()
    for x0, x1, name in straps:
        if x1 - x0 != width:
            findings.fail("lef", f"strap {name} at x {x0 / dbu:g} is {(x1 - x0) / dbu:g} um wide, not {width / dbu:g}")
    for (x0, _, first), (x1, _, second) in zip(straps, straps[1:]):
        if first == second or x1 - x0 != pitch:
            findings.fail("lef", f"straps {first} at x {x0 / dbu:g} and {second} at x {x1 / dbu:g} do not alternate "
                                 f"at {pitch / dbu:g} um")
    print(f"straps: {len(straps)} on {layer}, {width / dbu:g} um wide, alternating every {pitch / dbu:g} um")


def check_obstructions(obstructions, lef_pins, supplies, die, blocked, supply_layer, free, findings):
    outline = (0, 0, *die)
    whole = die[0] * die[1]
    by_layer = {}
    for layer, rect in obstructions:
        by_layer.setdefault(layer, []).append(rect)
    for layer in blocked:
        if area(by_layer.get(layer, [])) != whole:
            findings.fail("lef", f"{layer} is not obstructed over the whole block")
    straps = [rect for name in supplies for layer, rect in lef_pins.get(name, set()) if layer == supply_layer]
    rects = by_layer.get(supply_layer, [])
    if overlap(rects, straps):
        findings.fail("lef", f"the {supply_layer} obstruction covers the supply pins")
    if area(rects + straps) != whole or any(not overlap([rect], [outline]) for rect in rects):
        findings.fail("lef", f"{supply_layer} is not obstructed outside the supply pins")
    for layer in free:
        if layer in by_layer:
            findings.fail("lef", f"{layer} is obstructed, but must stay free for the top")
    print(f"obstructions: {' '.join(blocked)} whole, {supply_layer} outside {len(straps)} supply pins, "
          f"{' '.join(free)} free")


KINDS = {
    ("required", "max"): "input setup",
    ("required", "min"): "input hold",
    ("arrival", "max"): "clock to output, late",
    ("arrival", "min"): "clock to output, early",
    ("latency", "max"): "clock insertion, late",
    ("latency", "min"): "clock insertion, early",
}


def read_port_times(path):
    times = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            for edge in ("rise", "fall"):
                for side in ("min", "max"):
                    times[(row["port"], row["kind"], edge, side)] = float(row[f"{edge}_{side}"])
    return times


def check_port_times(corner, block_path, model_path, tolerance, findings):
    view = f"lib {corner}"
    try:
        block, model = read_port_times(block_path), read_port_times(model_path)
    except (OSError, KeyError, ValueError) as error:
        findings.fail(view, f"port times unreadable: {error}")
        return
    if not block:
        findings.fail(view, f"no port times in {block_path}")
    worst = {}
    for key in sorted(set(block) | set(model)):
        port, kind, edge, side = key
        if key not in block or key not in model:
            findings.fail(view, f"{port} {kind} {edge} {side} is timed in only one of block and model")
            continue
        difference = model[key] - block[key]
        label = KINDS[(kind, side)]
        if abs(difference) > abs(worst.get(label, (0,))[0]):
            worst[label] = (difference, port, edge)
        if abs(difference) > tolerance:
            findings.fail(view, f"{label} of {port} ({edge}) is {model[key]:.2f} ps in the model and "
                                f"{block[key]:.2f} in the block, beyond {tolerance:g} ps")
    for label in KINDS.values():
        difference, port, edge = worst.get(label, (0.0, "-", "-"))
        print(f"{view}: {label}, worst {difference:+.2f} ps at {port} ({edge})")


def check_scan_table(path, stitch_path, findings):
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table]
        stitched = {}
        with open(stitch_path) as table:
            for line in table:
                chain, position, flop = line.rstrip("\n").split("\t")
                stitched.setdefault(int(chain), {})[int(position)] = flop.replace("\\", "")
    except (OSError, ValueError) as error:
        findings.fail("scan", f"tables unreadable: {error}")
        return
    found = {}
    for row in rows:
        try:
            found[int(row["chain"])] = row
            int(row["length"]), int(row["inversions"])
        except (KeyError, ValueError):
            findings.fail("scan", f"row {row} is incomplete")
    for chain in sorted(set(found) | set(stitched)):
        if chain not in found or chain not in stitched:
            findings.fail("scan", f"chain {chain} is in only one of the table and the stitch")
            continue
        row, flops = found[chain], stitched[chain]
        if sorted(flops) != list(range(len(flops))):
            findings.fail("scan", f"chain {chain} has gaps in the stitch table")
            continue
        expected = {"scan_in": f"scan_in[{chain}]", "scan_out": f"scan_out[{chain}]", "length": str(len(flops)),
                    "first_flop": flops[0], "last_flop": flops[len(flops) - 1]}
        for field, value in expected.items():
            if row.get(field) != value:
                findings.fail("scan", f"chain {chain} has {field} {row.get(field)}, the stitch has {value}")
        if int(row["inversions"]) < int(row["length"]):
            findings.fail("scan", f"chain {chain} has {row['inversions']} inversions, fewer than its flops")
    print(f"scan: {len(found)} chains, {sum(len(flops) for flops in stitched.values())} flops in the stitch")


def read_liberty_in_sta(path, design, findings, view):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(STA_DUMP % (os.path.abspath(path), design))
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=STA_TIMEOUT)
    except (OSError, subprocess.TimeoutExpired) as error:
        findings.fail(view, f"sta did not run: {error}")
        return None
    finally:
        os.unlink(script.name)
    lines = result.stdout.splitlines()
    errors = [line for line in lines + result.stderr.splitlines() if re.match(r"(Error|Warning)\b", line)]
    if result.returncode != 0 or "end" not in lines or errors:
        findings.fail(view, f"sta could not read it (exit {result.returncode})")
        for line in (errors or lines + result.stderr.splitlines())[-10:]:
            print(f"    {line}")
        return None
    ports, arcs = {}, set()
    for line in lines:
        fields = line.split()
        if fields[:1] == ["port"]:
            ports[fields[1]] = (fields[2], fields[3] == "1")
        elif fields[:1] == ["arc"]:
            arcs.add((fields[1], fields[2], fields[3]))
    return ports, arcs


def check_liberty(path, design, clock, ports, findings, view):
    read = read_liberty_in_sta(path, design, findings, view)
    if read is None:
        return
    pins, arcs = read
    for name, (direction, _) in sorted(ports.items()):
        if name not in pins:
            findings.fail(view, f"port {name} is missing")
        elif pins[name][0] != direction:
            findings.fail(view, f"port {name} is {pins[name][0]}, the layout has {direction}")
    for name in sorted(set(pins) - set(ports)):
        findings.fail(view, f"pin {name} is no port of the layout")
    clocks = sorted(name for name, (_, is_clock) in pins.items() if is_clock)
    if clocks != [clock]:
        findings.fail(view, f"clock pins are {' '.join(clocks) or 'none'}, not {clock}")

    # arcs against the clock
    for name, (direction, _) in sorted(pins.items()):
        if name == clock:
            continue
        if direction == "input":
            for role in ("setup", "hold"):
                if (clock, name, role) not in arcs:
                    findings.fail(view, f"input {name} has no {role} arc")
        elif direction == "output" and (clock, name, "Reg_Clk_to_Q") not in arcs:
            findings.fail(view, f"output {name} has no clock-to-output arc")
    roles = sorted({role for _, _, role in arcs})
    print(f"{view}: {len(pins)} pins, {len(arcs)} arcs ({', '.join(roles)})")


def clock_to_output(path):
    """Least clock-to-output delay of each output at the smallest load, from the Liberty text."""
    delays = {}
    text = open(path).read()
    for chunk in re.split(r'\n\s*pin\s*\(\s*"?', text)[1:]:
        name = re.match(r'[^"\)]+', chunk).group(0)
        for arc in re.split(r"\btiming\s*\(\s*\)", chunk)[1:]:
            if re.search(r"timing_type\s*:\s*rising_edge\s*;", arc):
                for table in re.findall(r'cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([-\d.e]+)', arc):
                    delays[name] = min(delays.get(name, float("inf")), float(table))
    return delays


def check_corners(slow, fast, findings):
    slow_delays, fast_delays = clock_to_output(slow), clock_to_output(fast)
    for name in sorted(set(slow_delays) & set(fast_delays)):
        if fast_delays[name] >= slow_delays[name]:
            findings.fail("corners", f"output {name} is not faster at the fast corner "
                                     f"({fast_delays[name]} against {slow_delays[name]})")
    if slow_delays and fast_delays:
        ratio = max(fast_delays[name] / slow_delays[name] for name in slow_delays if name in fast_delays)
        print(f"corners: {len(slow_delays)} outputs, fast clock-to-output at most {ratio:.2f} of slow")


def check_netlist(path, design, ports, instances, findings):
    text = open(path).read()
    module = re.search(r"^module %s\b(.*?)^endmodule" % design, text, re.M | re.S)
    if not module:
        findings.fail("netlist", f"no module {design}")
        return
    body = module.group(1)
    declared = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);",
                                              body, re.M):
        for name in re.split(r"\s*,\s*", names.strip()):
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    declared[f"{name}[{bit}]"] = direction
            else:
                declared[name] = direction
    for name, (direction, _) in sorted(ports.items()):
        if declared.get(name) != direction:
            findings.fail("netlist", f"port {name} is {declared.get(name, 'missing')}, the layout has {direction}")
    placed = {name.replace("\\", ""): master for master, name in re.findall(r"^\s*(\w+)\s+(\S+)\s*\(", body, re.M)}
    for name, master in sorted(instances.items()):
        if placed.get(name) != master:
            findings.fail("netlist", f"macro {name} ({master}) is not instantiated")
    print(f"netlist: {len(declared)} port bits, {len(placed)} instances, {len(instances)} macros")


def check_spef(path, design, findings):
    nets = 0
    named = False
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if fields[:1] == ["*DESIGN"]:
                named = fields[1:] == [f'"{design}"']
            elif fields[:1] == ["*D_NET"]:
                nets += 1
    if not named:
        findings.fail("spef", f"{path} does not describe {design}")
    if not nets:
        findings.fail("spef", f"{path} has no nets")
    print(f"spef: {os.path.basename(path)} with {nets} nets")


def main():
    parser = argparse.ArgumentParser(description="check the hand-off views against the layout")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout the views came from")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs="+", required=True, metavar="CORNER=FILE", help="slowest corner first")
    parser.add_argument("--netlist")
    parser.add_argument("--spef", nargs="*", default=[])
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--gds", help="GDS of the block, whose pin shapes the LEF must repeat")
    parser.add_argument("--layer-map", help="technology file (.lyt) with the GDS layers of pin shapes")
    parser.add_argument("--edge-layers", nargs="*", default=[], metavar="EDGE=LAYER")
    parser.add_argument("--blocked", nargs="*", default=[], help="layers obstructed over the whole block")
    parser.add_argument("--supply-layer", help="layer of the supply pins, obstructed around them")
    parser.add_argument("--free", nargs="*", default=[], help="layers that must carry no obstruction")
    parser.add_argument("--strap-width", type=float, help="um")
    parser.add_argument("--strap-pitch", type=float, help="um between straps of one supply")
    parser.add_argument("--port-times", nargs="*", default=[], metavar="CORNER=BLOCK,MODEL")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps between model and block")
    parser.add_argument("--scan-table")
    parser.add_argument("--stitch-table")
    args = parser.parse_args()

    findings = Findings()
    dbu, die, ports, supplies, instances, def_pins = read_def(args.layout, args.macros)
    if not ports:
        findings.fail("def", f"no ports in {args.layout}")
    if args.clock not in ports:
        findings.fail("def", f"no port {args.clock}")
    print(f"layout: {len(ports)} signal ports, {len(supplies)} supplies, {len(instances)} macros, die {die[0] / dbu} by {die[1] / dbu} um")

    abstract = check_lef(args.lef, args.design, dbu, die, ports, supplies, findings)
    if abstract:
        lef_pins, uses, obstructions = abstract
        gds_pins = None
        if args.gds:
            gds_pins = read_gds_pins(args.gds, read_layer_map(args.layer_map), args.design, dbu, findings)
            if gds_pins is None:
                gds_pins = {}
        check_pin_shapes(lef_pins, def_pins, gds_pins, dbu, findings)
        if args.edge_layers:
            check_pin_edges(lef_pins, uses, die, dict(entry.split("=", 1) for entry in args.edge_layers), findings)
        if args.supply_layer:
            check_straps(lef_pins, uses, supplies, args.supply_layer, round(args.strap_width * dbu),
                         round(args.strap_pitch * dbu / 2), dbu, findings)
            check_obstructions(obstructions, lef_pins, supplies, die, args.blocked, args.supply_layer, args.free,
                               findings)
    libraries = [entry.split("=", 1) for entry in args.lib]
    for corner, path in libraries:
        check_liberty(path, args.design, args.clock, ports, findings, f"lib {corner}")
    for (_, slow), (_, fast) in zip(libraries, libraries[1:]):
        check_corners(slow, fast, findings)
    if args.netlist:
        check_netlist(args.netlist, args.design, ports, instances, findings)
    for path in args.spef:
        check_spef(path, args.design, findings)
    for entry in args.port_times:
        corner, paths = entry.split("=", 1)
        check_port_times(corner, *paths.split(","), args.tolerance, findings)
    if args.scan_table or args.stitch_table:
        check_scan_table(args.scan_table, args.stitch_table, findings)

    if findings.count:
        print(f"views: {findings.count} findings")
        return 1
    print("views: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
