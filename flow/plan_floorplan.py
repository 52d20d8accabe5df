#!/usr/bin/env python3

import math
import os
import sys

SITE_NM = 54
ROW_NM = 270


def env_float(name):
    value = os.environ.get(name, "").strip()
    return float(value) if value else None


def read_cells(path):
    cells = {}
    with open(path) as table:
        for line in table:
            name, count, width, height, kind = line.rstrip("\n").split("\t")
            cells[name] = (int(count), float(width), float(height), kind)
    return cells


def scan_area(cells):
    # plain flops count at the size of their scan replacement
    swap = dict(pair.split(":") for pair in os.environ["SCAN_SWAP"].split())
    area = 0.0
    for name, (count, width, height, kind) in cells.items():
        if count == 0 or kind == "BLOCK":
            continue
        base, _, flavour = name.partition("_ASAP7_75t_")
        if base in swap:
            target = f"{swap[base]}_ASAP7_75t_{flavour}"
            width, height = cells[target][1], cells[target][2]
        area += count * width * height
    return area


def tap_area(cells, core_width, core_height):
    _, width, height, _ = cells[os.environ["TAP_CELL"]]
    rows = core_height / (ROW_NM / 1000)
    per_row = math.ceil(core_width / float(os.environ["TAP_DISTANCE"])) + 2
    return rows * per_row * width * height


def snap(value_um, step_nm, even=False):
    steps = math.ceil(round(value_um * 1000) / step_nm)
    if even and steps % 2:
        steps += 1
    return steps * step_nm


def main():
    cells = read_cells(sys.argv[1])
    std_area = scan_area(cells)
    macro_area = sum(c * w * h for c, w, h, kind in cells.values() if kind == "BLOCK")
    utilization = float(os.environ["CORE_UTILIZATION"]) / 100
    aspect = float(os.environ["CORE_ASPECT"])
    margin_nm = round(float(os.environ["CORE_MARGIN"]) * 1000)

    frozen_width = env_float("CORE_WIDTH")
    frozen_height = env_float("CORE_HEIGHT")
    if frozen_width and frozen_height:
        width_nm = snap(frozen_width, SITE_NM)
        height_nm = snap(frozen_height, ROW_NM, even=True)
    else:
        taps = 0.0
        for _ in range(3):
            core_area = (std_area + macro_area + taps) / utilization
            width = math.sqrt(core_area / aspect)
            taps = tap_area(cells, width, width * aspect)
        width_nm = snap(width, SITE_NM)
        height_nm = snap(core_area / (width_nm / 1000), ROW_NM, even=True)

    core_width = width_nm / 1000
    core_height = height_nm / 1000
    taps = tap_area(cells, core_width, core_height)
    used = std_area + macro_area + taps
    summary = {
        "std_cell_area_um2": std_area,
        "macro_area_um2": macro_area,
        "tap_area_um2": taps,
        "core_width_um": core_width,
        "core_height_um": core_height,
        "core_area_um2": core_width * core_height,
        "utilization_pct": 100 * used / (core_width * core_height),
        "rows": height_nm // ROW_NM,
    }
    with open(os.path.join(os.path.dirname(sys.argv[1]), "outline.txt"), "w") as out:
        for key, value in summary.items():
            out.write(f"{key} {value:.3f}\n" if isinstance(value, float) else f"{key} {value}\n")

    die_width = (width_nm + 2 * margin_nm) / 1000
    die_height = (height_nm + 2 * margin_nm) / 1000
    margin = margin_nm / 1000
    print(f"{die_width:.3f} {die_height:.3f} {margin:.3f} {margin:.3f} "
          f"{margin + core_width:.3f} {margin + core_height:.3f}")


if __name__ == "__main__":
    main()
