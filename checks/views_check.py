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


def read_def(path, macros):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    x0, y0, x1, y1 = map(int, corners)
    ports, supplies = {}, {}
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for entry in section.split(";")[1:]:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name.group(1)] = use.group(1)
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
        layer = re.search(r"\+ LAYER (\S+)", entry).group(1)
        ports[name.group(1).replace("\\", "")] = (direction, layer)
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    pattern = r"^\s*-\s+(\S+)\s+(%s)\s" % "|".join(map(re.escape, macros))
    instances = {name.replace("\\", ""): master for name, master in re.findall(pattern, components, re.M)}
    return dbu, (x1 - x0, y1 - y0), ports, supplies, instances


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
        layers = re.findall(r"LAYER (\S+)", block)
        rects = [tuple(round(float(value) * dbu) for value in rect)
                 for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", block)]
        pins[name] = (direction.group(1).lower() if direction else None, use.group(1) if use else "SIGNAL",
                      layers, rects)
    for name, (direction, layer) in sorted(ports.items()):
        if name not in pins:
            findings.fail("lef", f"port {name} is missing")
            continue
        pin_direction, _, layers, rects = pins[name]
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
    for name, (_, use, _, _) in sorted(pins.items()):
        if use not in ("POWER", "GROUND") and name not in ports:
            findings.fail("lef", f"pin {name} is no port of the layout")
    for name, use in sorted(supplies.items()):
        if name not in pins or pins[name][1] != use or not pins[name][3]:
            findings.fail("lef", f"supply {name} has no {use.lower()} pin with shapes")
    print(f"lef: {len(pins)} pins, {width / dbu} by {height / dbu} um")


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
    args = parser.parse_args()

    findings = Findings()
    dbu, die, ports, supplies, instances = read_def(args.layout, args.macros)
    if not ports:
        findings.fail("def", f"no ports in {args.layout}")
    if args.clock not in ports:
        findings.fail("def", f"no port {args.clock}")
    print(f"layout: {len(ports)} signal ports, {len(supplies)} supplies, {len(instances)} macros, die {die[0] / dbu} by {die[1] / dbu} um")

    check_lef(args.lef, args.design, dbu, die, ports, supplies, findings)
    libraries = [entry.split("=", 1) for entry in args.lib]
    for corner, path in libraries:
        check_liberty(path, args.design, args.clock, ports, findings, f"lib {corner}")
    for (_, slow), (_, fast) in zip(libraries, libraries[1:]):
        check_corners(slow, fast, findings)
    if args.netlist:
        check_netlist(args.netlist, args.design, ports, instances, findings)
    for path in args.spef:
        check_spef(path, args.design, findings)

    if findings.count:
        print(f"views: {findings.count} findings")
        return 1
    print("views: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
