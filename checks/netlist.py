"""Structural Verilog netlist reader for the project's own netlist checks."""

import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUT_PREFIXES = ("rd_out", "rdata_out")

_instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
_connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


def read(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text
    cells = []
    for match in _instance.finditer(body):
        master, inst, pins = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        connections = {pin: clean(net) for pin, net in _connection.findall(pins)}
        cells.append((master, clean(inst), connections))
    return cells


def output_ports(path):
    text = open(path).read()
    ports = set()
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", text, re.M):
        names = [clean(n) for n in match.group(4).split(",")]
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            for name in names:
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
        else:
            ports.update(names)
    return ports


def is_output(master, pin):
    if pin in OUTPUT_PINS:
        return True
    return master.startswith("fake") and pin.startswith(MACRO_OUTPUT_PREFIXES)
