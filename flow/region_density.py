#!/usr/bin/env python3

import os
import sys

BIN = 10.0


def main():
    cells_file, out_file = sys.argv[1:3]
    core_llx, core_lly, core_urx, core_ury = map(float, sys.argv[3:7])
    halo = float(os.environ["MACRO_HALO"])
    cells, blocks = [], []
    with open(cells_file) as table:
        for line in table:
            name, kind, *box = line.rstrip("\n").split("\t")
            box = tuple(map(float, box))
            if kind == "BLOCK":
                blocks.append(box)
            elif kind == "CORE":
                cells.append(box)

    # regions: west of the macro column, the column, east of it; each split north and south
    inner = [b for b in blocks if b[0] > core_llx + halo and b[2] < core_urx - halo]
    column = (min(b[0] for b in inner), max(b[2] for b in inner))
    middle_y = (core_lly + core_ury) / 2
    edges = [("west", core_llx, column[0] - halo), ("column", column[0] - halo, column[1] + halo),
             ("east", column[1] + halo, core_urx)]
    regions = []
    for label, x1, x2 in edges:
        regions.append((f"{label}_north", x1, middle_y, x2, core_ury))
        regions.append((f"{label}_south", x1, core_lly, x2, middle_y))

    def overlap(a, b):
        width = min(a[2], b[2]) - max(a[0], b[0])
        height = min(a[3], b[3]) - max(a[1], b[1])
        return width * height if width > 0 and height > 0 else 0.0

    lines = []
    for label, *region in regions:
        kept = sum(overlap(region, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for b in blocks)
        free = (region[2] - region[0]) * (region[3] - region[1]) - kept
        used = sum(overlap(region, cell) for cell in cells)
        lines.append(f"{label} {100 * used / free:.1f} pct of {free:.0f} um2")

    # worst bins of BIN um
    bins = {}
    for cell in cells:
        key = (int((cell[0] - core_llx) // BIN), int((cell[1] - core_lly) // BIN))
        bins[key] = bins.get(key, 0.0) + (cell[2] - cell[0]) * (cell[3] - cell[1])
    for (column_index, row_index), used in sorted(bins.items(), key=lambda item: -item[1])[:5]:
        box = (core_llx + column_index * BIN, core_lly + row_index * BIN,
               core_llx + (column_index + 1) * BIN, core_lly + (row_index + 1) * BIN)
        free = BIN * BIN - sum(overlap(box, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for b in blocks)
        if free > 0:
            lines.append(f"bin {box[0]:.0f} {box[1]:.0f} {100 * used / free:.1f} pct")
    with open(out_file, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
