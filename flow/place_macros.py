#!/usr/bin/env python3

import math
import os
import re
import sys

SITE = 0.054
# the macro pins lie on a 0.048 um grid from the macro's origin, so a macro
# whose y is a multiple of both that and the row height has its pins on M4 tracks
PIN_ROWS = 2.16
# the srams are obstructed on M1 to M4 up to their edges, and two of them
# closer than the M4 spacing are a routing violation
BACK_GAP = 2 * SITE


def env(name):
    return float(os.environ[name])


def snap(value, origin, step):
    return origin + round((value - origin) / step) * step


def read_table(path):
    with open(path) as table:
        return [line.rstrip("\n").split("\t") for line in table if line.strip()]


class Macro:
    def __init__(self, name, master, width, height):
        self.name = name
        self.master = master
        self.width = width
        self.height = height
        self.unit = re.split(r"[./]", name)[0]
        self.west = 0.0
        self.east = 0.0
        self.read_lean = 0.0
        self.x = self.y = None
        self.orient = "R0"

    @property
    def lean(self):
        # a near tie goes to the side that reads the macro, since its data leave the macro late
        if abs(self.west - self.east) <= 0.1 * (self.west + self.east):
            return self.read_lean
        return self.west - self.east

    def face(self, side):
        self.orient = "R0" if side == "west" else "MY"

    @property
    def pin_side(self):
        return "west" if self.orient == "R0" else "east"


class Strapping:
    def __init__(self, core_llx, core_urx):
        self.width = env("PDN_M9_WIDTH")
        # the grid drops a strap that would reach past the core's east edge
        self.last = core_urx
        self.step = env("PDN_M9_PITCH") / 2
        self.origin = core_llx + env("PDN_M9_OFFSET") - self.width / 2

    def overlaps(self, x, width):
        first = math.floor((x - self.origin - self.width) / self.step)
        result = []
        for index in range(first, first + int(width / self.step) + 3):
            start = self.origin + index * self.step
            if start + self.width > self.last + 1e-6:
                continue
            overlap = min(start + self.width, x + width) - max(start, x)
            if overlap > 0:
                result.append(overlap)
        return result

    def fits(self, x, width, least=0.5):
        return sum(1 for overlap in self.overlaps(x, width) if overlap >= least) >= 4

    def align(self, x, width, origin, low=None, high=None):
        for shift in range(0, int(2 * self.step / SITE) + 2):
            for sign in (1, -1):
                candidate = snap(x + sign * shift * SITE, origin, SITE)
                if low is not None and candidate < low - 1e-6:
                    continue
                if high is not None and candidate > high + 1e-6:
                    continue
                if self.fits(candidate, width):
                    return candidate
        sys.exit(f"no strap alignment near x={x:.3f}")


def main():
    stage_dir = sys.argv[1]
    core_llx, core_lly, core_urx, core_ury = map(float, sys.argv[2:6])
    macros = {row[0]: Macro(row[0], row[1], float(row[2]), float(row[3]))
              for row in read_table(os.path.join(stage_dir, "macros.tsv"))}
    west_units = os.environ["MACRO_WEST_UNITS"].split()
    east_units = os.environ["MACRO_EAST_UNITS"].split()
    for name, unit, direction, count in read_table(os.path.join(stage_dir, "affinity.tsv")):
        sign = 1 if unit in west_units else -1 if unit in east_units else 0
        if sign > 0:
            macros[name].west += float(count)
        elif sign < 0:
            macros[name].east += float(count)
        if direction == "OUTPUT":
            macros[name].read_lean += sign * float(count)
    areas = {}
    for unit, area in read_table(os.path.join(stage_dir, "units.tsv")):
        areas[unit] = areas.get(unit, 0.0) + float(area)

    taps = sorted((m for m in macros.values() if m.master == "fakeregfile_128x64"), key=lambda m: m.name)
    history = sorted((m for m in macros.values() if m.master == "fakeram7_128x64"), key=lambda m: m.name)
    buffers = sorted((m for m in macros.values() if m.master == "fakeregfile_64x64"), key=lambda m: m.name)
    if len(taps) != 4 or len(history) != 4 or len(buffers) != 2:
        sys.exit(f"expected 4 tap, 4 history and 2 error buffer macros, found "
                 f"{len(taps)}, {len(history)}, {len(buffers)}")

    halo = env("MACRO_HALO")
    channel = env("MACRO_PIN_CHANNEL")
    gap = env("MACRO_COLUMN_GAP")
    straps = Strapping(core_llx, core_urx)
    height = core_ury - core_lly
    centre_y = (core_lly + core_ury) / 2

    # tap pairs: the copy that serves the west faces west, back to back with the other
    lanes = {}
    for macro in taps:
        lanes.setdefault(macro.unit[-1], []).append(macro)
    for pair in lanes.values():
        pair.sort(key=lambda m: -m.lean)
        for macro in pair:
            macro.face("west" if macro.lean >= 0 else "east")
    pair_width = sum(m.width for m in taps[:2])

    # history 2x2: outer edges carry the pins
    rows = [history[:2], history[2:]]
    for row in rows:
        row.sort(key=lambda m: (-m.lean, m.name))
        row[0].face("west")
        row[1].face("east")
    group_width = math.ceil((sum(m.width for m in rows[0]) + BACK_GAP) / SITE) * SITE

    # column position from the unit areas, so that both halves fill alike,
    # unless the floorplan is frozen with a column position of its own
    west_area = sum(areas.get(unit, 0.0) for unit in west_units)
    east_area = sum(areas.get(unit, 0.0) for unit in east_units)
    common_area = sum(areas.values()) - west_area - east_area
    buffer_area = sum(m.width * m.height for m in buffers)
    core_width = core_urx - core_llx
    half = group_width / 2 + halo + channel
    west_load = west_area + common_area / 2
    east_load = east_area + common_area / 2
    total_rows = (core_width - 2 * half) * height - buffer_area
    west_rows = total_rows * west_load / (west_load + east_load)
    centre_x = core_llx + half + west_rows / height
    column_left = snap(centre_x - group_width / 2, core_llx, SITE)
    if os.environ.get("MACRO_COLUMN_LEFT"):
        column_left = snap(env("MACRO_COLUMN_LEFT"), core_llx, SITE)
    centre_x = column_left + group_width / 2

    # history group at the centre
    top_row_y = snap(centre_y + PIN_ROWS / 2, 0.0, PIN_ROWS)
    bottom_row_y = top_row_y - PIN_ROWS - rows[1][0].height
    for row, y in ((rows[0], top_row_y), (rows[1], bottom_row_y)):
        row[0].x, row[0].y = column_left, y
        row[1].x, row[1].y = snap(column_left + row[0].width + BACK_GAP, column_left, SITE), y
    group_top = top_row_y + rows[0][0].height

    # tap pairs: X lane north, Y lane south, centred on their half
    for lane, sign in (("x", 1), ("y", -1)):
        pair = lanes[lane]
        tap_height = pair[0].height
        middle = centre_y + sign * height / 4
        if sign > 0:
            bottom = max(middle - tap_height / 2, group_top + gap)
        else:
            bottom = min(middle - tap_height / 2, bottom_row_y - gap - tap_height)
        bottom = snap(bottom, 0.0, PIN_ROWS)
        spacing = BACK_GAP if pair[0].pin_side == "west" and pair[1].pin_side == "east" else channel
        left = straps.align(centre_x - (pair_width + spacing) / 2, pair[0].width, core_llx)
        pair[0].x, pair[0].y = left, bottom
        right = snap(left + pair[0].width + spacing + SITE / 2, core_llx, SITE)
        pair[1].x = straps.align(right, pair[1].width, core_llx, low=right)
        pair[1].y = bottom

    # error buffers against the east edge beside the update lanes, pins facing in
    for macro in buffers:
        sign = 1 if macro.unit.endswith("_x") else -1
        macro.face("west")
        flush = core_urx - macro.width
        macro.x = straps.align(snap(flush, core_llx, SITE) - SITE, macro.width, core_llx, high=flush)
        macro.y = snap(centre_y + sign * height / 4 - macro.height / 2, 0.0, PIN_ROWS)

    # pin channels: kept for pin access and the hold buffers that repair adds later
    blockages = []
    for macro in macros.values():
        if macro.pin_side == "west":
            x1, x2 = macro.x - halo - channel, macro.x - halo
        else:
            x1, x2 = macro.x + macro.width + halo, macro.x + macro.width + halo + channel
        x1, x2 = max(x1, core_llx), min(x2, core_urx)
        blockages.append((x1, macro.y, x2, macro.y + macro.height))

    with open(os.path.join(stage_dir, "macros_placed.tcl"), "w") as out:
        for macro in sorted(macros.values(), key=lambda m: m.name):
            out.write(f"place_macro -macro_name {{{macro.name}}} -location {{{macro.x:.3f} {macro.y:.3f}}} "
                      f"-orientation {macro.orient} -exact\n")
        for x1, y1, x2, y2 in blockages:
            out.write(f"create_blockage -region {{{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}}} -soft\n")

    west_free = (column_left - halo - core_llx) * height
    east_free = (core_urx - (column_left + group_width) - halo) * height - buffer_area
    with open(os.path.join(stage_dir, "macros.txt"), "w") as out:
        out.write(f"column_left {column_left:.3f} column_right {column_left + group_width:.3f}\n")
        out.write(f"west_area {west_area:.1f} east_area {east_area:.1f} common_area {common_area:.1f}\n")
        out.write(f"west_rows {west_free:.1f} east_rows {east_free:.1f}\n")
        for macro in sorted(macros.values(), key=lambda m: m.name):
            overlaps = " ".join(f"{value:.2f}" for value in straps.overlaps(macro.x, macro.width))
            out.write(f"{macro.name} {macro.master} {macro.x:.3f} {macro.y:.3f} {macro.orient} "
                      f"west {macro.west:.1f} east {macro.east:.1f} straps {overlaps}\n")


if __name__ == "__main__":
    main()
