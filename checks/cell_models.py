#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# flop outputs change 10 ps after the edge, because the models have no delay and a flop behind
# a clock gate or buffer could otherwise take the new value of the flop that drives it
FLOP_DELAY_NS = 0.010

CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:L|SL|R))\b")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def used_cells(netlist):
    cells = set()
    with open(netlist) as text:
        for line in text:
            match = CELL.match(line.strip())
            if match:
                cells.add(match.group(1))
    return cells


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(name for name, _ in MODULE.findall(Path(path).read_text(errors="replace")))
    return names


def kit_ports(kit_dir):
    ports = {}
    for path in sorted(Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        text = path.read_text(errors="replace")
        for match in MODULE.finditer(text):
            name = match.group(1)
            body = text[match.end():text.find("endmodule", match.end())]
            order = [port.strip() for port in match.group(2).split(",") if port.strip()]
            directions = {}
            for direction, names in DIRECTION.findall(body):
                for port in names.split(","):
                    directions[port.strip()] = direction
            ports[name] = [(directions.get(port), port) for port in order]
    return ports


def main():
    parser = argparse.ArgumentParser(description="simulation wrappers for the LVT and SLVT cells of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--have", nargs="*", default=[], help="model files whose modules need no wrapper")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells = used_cells(args.netlist)
    if not cells:
        sys.exit(f"{args.netlist}: no ASAP7 cells found")
    have = defined_modules(args.have)
    ports = kit_ports(args.kit)
    if not ports:
        sys.exit(f"{args.kit}: no RVT cell models found")

    # the kit has verilog models of its RVT cells only, so each LVT or SLVT cell
    # becomes a wrapper of the same name around its RVT twin
    missing = []
    wrappers = []
    for cell in sorted(cells - have):
        if cell.endswith("_R"):
            if cell not in ports:
                missing.append(cell)
            continue
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in ports or any(direction is None for direction, _ in ports[twin]):
            missing.append(cell)
            continue
        names = [port for _, port in ports[twin]]
        flop_outputs = [port for direction, port in ports[twin]
                        if direction == "output" and port in ("Q", "QN") and "CLK" in names]
        lines = [f"module {cell} ({', '.join(names)});"]
        lines += [f"  {direction} {port};" for direction, port in ports[twin]]
        lines += [f"  wire {port}_cell;" for port in flop_outputs]
        connections = ", ".join(f".{port}({port}_cell)" if port in flop_outputs else f".{port}({port})"
                                for port in names)
        lines.append(f"  {twin} u_twin ({connections});")
        lines += [f"  assign #{FLOP_DELAY_NS} {port} = {port}_cell;" for port in flop_outputs]
        lines.append("endmodule")
        wrappers.append("\n".join(lines))

    if missing:
        sys.exit("no kit model for: " + " ".join(missing))
    Path(args.output).write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(wrappers) + "\n")
    print(f"{len(wrappers)} cell wrappers for {len(cells)} cell types in {args.output}")


if __name__ == "__main__":
    main()
