#!/usr/bin/env python3
"""Places clusters of spare cells in the free row space of a placed layout, for changes in metal alone."""

import argparse
import bisect
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

from eco_patch import read_lefs

ROTATED = {"E", "W", "FE", "FW"}

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BLOCKAGE = re.compile(r"^\s*-\s+PLACEMENT\b.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        site, x, y, orient, count, step = match.groups()
        rows.append((int(y), int(x), int(x) + int(count) * int(step), orient, int(step)))
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    components = []
    for statement in text[start:end].split(";")[1:]:
        match = COMPONENT.match(" ".join(statement.split()))
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x), int(y), orient))
    if not components:
        raise SystemExit(f"plan_spares: no placed components in {path}")
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for statement in section.group(1).split(";") if section else []:
        match = BLOCKAGE.match(" ".join(statement.split()))
        if match:
            blockages.append(tuple(int(value) for value in match.groups()))
    return units, rows, components, blockages


# free runs: stretches of each row that no cell, macro or placement blockage covers
# Soft blockages count too, since they keep the macros' pin channels open.
def free_runs(rows, components, blockages, sizes, units):
    row_ys = sorted({y for y, left, right, orient, step in rows})
    covered = defaultdict(list)

    def cover(left, bottom, right, top):
        for y in row_ys[bisect.bisect_left(row_ys, bottom):bisect.bisect_left(row_ys, top)]:
            covered[y].append((left, right))

    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if orient in ROTATED:
            width, height = height, width
        cover(x, y, x + round(width * units), y + round(height * units))
    for left, bottom, right, top in blockages:
        cover(left, bottom, right, top)

    runs = defaultdict(list)
    for y, left, right, orient, step in rows:
        start = left
        for cell_left, cell_right in sorted(covered[y]):
            if cell_right <= start or cell_left >= right:
                continue
            if cell_left > start:
                runs[y].append([start, cell_left])
            start = max(start, cell_right)
        if start < right:
            runs[y].append([start, right])
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="KIND:MASTER:COUNT of one cluster")
    parser.add_argument("--vt", required=True, help="suffix of the spares' masters")
    parser.add_argument("--lattice", type=float, required=True, help="cluster spacing in um")
    parser.add_argument("--distance", type=float, required=True, help="largest distance to each kind in um")
    parser.add_argument("--plan", required=True, type=Path)
    args = parser.parse_args()

    _, blocks, sizes = read_lefs(args.lef)
    units, rows, components, blockages = read_def(args.def_file)
    row_height = round(min(height for width, height in sizes.values()) * units)
    row_orient = {y: orient for y, left, right, orient, step in rows}
    row_origin = {}
    for y, left, right, orient, step in rows:
        row_origin[y] = min(left, row_origin.get(y, left))
    site = rows[0][4]

    cluster_cells = []
    for item in args.cells:
        kind, master, count = item.split(":")
        master = f"{master}_ASAP7_75t_{args.vt}"
        if master not in sizes:
            raise SystemExit(f"plan_spares: no LEF size for {master}")
        cluster_cells += [(kind, index, master) for index in range(int(count))]
    kinds = sorted({kind for kind, index, master in cluster_cells})
    # widest first, so the flop finds its stretch nearest the target
    cluster_cells.sort(key=lambda cell: -sizes[cell[2]][0])

    # cells that need spares near them: every standard cell
    logic = [(x + sizes[master][0] * units / 2, y + sizes[master][1] * units / 2)
             for name, master, x, y, orient in components if master not in blocks]
    logic = numpy.array(logic)
    macros = [(x, y, x + sizes[master][0] * units, y + sizes[master][1] * units)
              for name, master, x, y, orient in components if master in blocks]

    runs = free_runs(rows, components, blockages, sizes, units)
    row_ys = numpy.array(sorted(runs))

    def position(left, right, width, target_x, origin):
        if right - left < width:
            return None
        x = min(max(target_x - width / 2, left), right - width)
        x = origin + round((x - origin) / site) * site
        return int(min(max(x, left), right - width))

    def place_cell(master, target_x, target_y):
        width = round(sizes[master][0] * units)
        best = None
        reach = 0
        base = int(row_ys[numpy.abs(row_ys + row_height / 2 - target_y).argmin()])
        while best is None or reach * row_height < best[0]:
            for y in (base - reach * row_height, base + reach * row_height) if reach else (base,):
                for run in runs.get(y, []):
                    x = position(run[0], run[1], width, target_x, row_origin[y])
                    if x is None:
                        continue
                    cost = abs(x + width / 2 - target_x) + abs(y + row_height / 2 - target_y)
                    if best is None or cost < best[0]:
                        best = (cost, run, x, y)
            reach += 1
            if reach > 400:
                raise SystemExit(f"plan_spares: no free stretch for {master} near {target_x} {target_y}")
        cost, run, x, y = best
        runs[y].remove(run)
        if x > run[0]:
            runs[y].append([run[0], x])
        if x + width < run[1]:
            runs[y].append([x + width, run[1]])
        return x, y

    def add_cluster(target_x, target_y):
        for kind, index, master in cluster_cells:
            x, y = place_cell(master, target_x, target_y)
            yield kind, index, master, x, y

    plan = []
    clusters = 0

    def build(target_x, target_y):
        nonlocal clusters
        number = clusters
        clusters += 1
        for kind, index, master, x, y in add_cluster(target_x, target_y):
            plan.append((number, f"spare_{number:02d}_{kind}_{index}", kind, master, x, y, row_orient[y]))

    def in_macro(x, y):
        return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in macros)

    # a diamond lattice, whose squares turned by 45 degrees cover the plane in Manhattan distance
    spacing = args.lattice * units
    left, right = logic[:, 0].min(), logic[:, 0].max()
    bottom, top = logic[:, 1].min(), logic[:, 1].max()
    columns = int((right - left) // (2 * spacing)) + 1
    lines = int((top - bottom) // spacing) + 1
    x_offset = left + ((right - left) - (columns - 1) * 2 * spacing) / 2 - spacing / 2
    y_offset = bottom + ((top - bottom) - (lines - 1) * spacing) / 2
    for line in range(lines):
        y = y_offset + line * spacing
        for column in range(columns + 1):
            x = x_offset + (2 * column + line % 2) * spacing
            if left - spacing / 2 <= x <= right + spacing / 2 and not in_macro(x, y):
                build(min(max(x, left), right), y)

    # cells that the lattice leaves too far from a kind, at the macros' edges, get clusters of their own
    limit = args.distance * units

    nearest = {kind: numpy.full(len(logic), numpy.inf) for kind in kinds}

    def cover(first):
        for number, name, kind, master, x, y, orient in plan[first:]:
            width, height = sizes[master]
            point = (x + width * units / 2, y + height * units / 2)
            nearest[kind] = numpy.minimum(nearest[kind], numpy.abs(logic - point).sum(axis=1))
        return numpy.max([nearest[kind] for kind in kinds], axis=0)

    lattice_clusters = clusters
    worst = cover(0)
    while worst.max() > limit:
        first = len(plan)
        build(*logic[int(worst.argmax())])
        worst = cover(first)

    lines = [f"# generated by flow/plan_spares.py from {args.def_file}",
             f"# clusters {clusters} (lattice {lattice_clusters}), spares {len(plan)},"
             f" worst distance {worst.max() / units:.2f} um"]
    lines += ["\t".join(map(str, (name, master, x, y, orient, number, kind)))
              for number, name, kind, master, x, y, orient in plan]
    args.plan.write_text("\n".join(lines) + "\n")
    print(lines[1][2:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
