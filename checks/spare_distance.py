#!/usr/bin/env python3
"""Distance from every placed cell to the nearest spare of each kind, and the threshold of every spare."""

import argparse
import re
import sys
from collections import Counter

import numpy

SPARE = re.compile(r"^spare_(\d{2,3})_([a-z][a-z0-9]*)_(\d+)$")
# well taps go with the fill: they hold no logic, so no change ever needs a spare next to one
FILL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?[\d.]+)\s+(-?[\d.]+)\s*\)\s*([NSEW]|F[NSEW])\b")
ROTATED = {"E", "W", "FE", "FW"}
CHUNK = 1 << 21


def read_masters(lef_paths):
    masters = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            if size:
                masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return masters


def read_components(path):
    dbu = None
    components = []
    inside = False
    found = False
    statement = []
    for line in open(path):
        if not inside:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = found = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        statement.append(line)
        if ";" not in line:
            continue
        text = "".join(statement)
        statement = []
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
        if not head:
            continue
        place = PLACEMENT.search(text)
        name = head.group(1).replace("\\", "")
        if place:
            components.append((name, head.group(2), float(place.group(1)), float(place.group(2)), place.group(3)))
        else:
            components.append((name, head.group(2), None, None, None))
    return dbu, components if found else None


def nearest(cells, spares):
    best = numpy.full(len(cells), numpy.inf)
    step = max(1, CHUNK // max(1, len(spares)))
    for start in range(0, len(cells), step):
        block = cells[start:start + step]
        distance = (numpy.abs(block[:, None, 0] - spares[None, :, 0]) +
                    numpy.abs(block[:, None, 1] - spares[None, :, 1]))
        best[start:start + step] = distance.min(axis=1)
    return best


def check(args):
    faults = []
    dbu, components = read_components(args.layout)
    if components is None:
        return [f"no COMPONENTS section in {args.layout}"]
    if not dbu:
        return [f"no UNITS DISTANCE MICRONS in {args.layout}"]
    masters = read_masters(args.lef)

    # sort components into spares and cells
    spares = []
    cells = []
    cell_names = []
    unknown = {}
    unplaced = []
    placed = 0
    for name, master, x, y, orient in components:
        if FILL.match(master):
            continue
        if master not in masters:
            unknown[master] = unknown.get(master, 0) + 1
            continue
        width, height, kind = masters[master]
        if kind.startswith("BLOCK"):
            continue
        if x is None:
            unplaced.append(name)
            continue
        placed += 1
        if orient in ROTATED:
            width, height = height, width
        centre = (x / dbu + width / 2, y / dbu + height / 2)
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                faults.append(f"spare name {name} does not parse")
                continue
            spares.append((name, match.group(2), master, match.group(1), *centre))
            if master.rsplit("_", 1)[-1] != args.vt:
                faults.append(f"spare {name} is {master}, not of threshold {args.vt}")
        else:
            cells.append(centre)
            cell_names.append(name)
    for master, count in sorted(unknown.items()):
        faults.append(f"master {master} of {count} components is in no LEF")
    if unplaced:
        faults.append(f"{len(unplaced)} cells are not placed, {unplaced[0]} first")
    if not cells:
        faults.append(f"no standard cell to check in {args.layout}")

    # nearest spare of each kind
    clusters = {int(spare[3]) for spare in spares}
    share = 100 * len(spares) / placed if placed else 0
    print(f"spare clusters {len(clusters)}, spares {len(spares)} ({share:.2f}% of {placed:,} placed cells)")
    thresholds = Counter(spare[2].rsplit("_", 1)[-1] for spare in spares)
    print("spare thresholds " + ", ".join(f"{vt} {count}" for vt, count in sorted(thresholds.items())))
    print(f"{'kind':<8}{'spares':<8}{'worst_um':<10}worst_cell")
    positions = numpy.array(cells).reshape(-1, 2)
    for kind in args.kinds:
        points = numpy.array([spare[4:] for spare in spares if spare[1] == kind]).reshape(-1, 2)
        if not len(points):
            print(f"{kind:<8}{0:<8}{'-':<10}-")
            faults.append(f"no spare of kind {kind}")
            continue
        if not len(positions):
            print(f"{kind:<8}{len(points):<8}{'-':<10}-")
            continue
        distance = nearest(positions, points)
        worst = int(distance.argmax())
        print(f"{kind:<8}{len(points):<8}{distance[worst]:<10.1f}{cell_names[worst]}")
        over = int((distance > args.max_distance).sum())
        if over:
            cells_have = "cell has" if over == 1 else "cells have"
            faults.append(f"{over} {cells_have} no {kind} within {args.max_distance:.1f} um, "
                          f"worst {distance[worst]:.1f} um at {cell_names[worst]}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="a placed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--kinds", nargs="+", required=True)
    parser.add_argument("--max-distance", type=float, default=20.0, help="um, Manhattan between centres")
    parser.add_argument("--vt", required=True, help="threshold suffix of every spare's master")
    args = parser.parse_args()

    faults = check(args)
    for fault in faults[:40]:
        print(f"fault: {fault}")
    if len(faults) > 40:
        print(f"fault: {len(faults) - 40} more")
    if faults:
        print("spare distance: FAIL")
        return 1
    print("spare distance: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
