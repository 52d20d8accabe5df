#!/usr/bin/env python3

import os
import re
import sys

STREAMS_WEST = ["eq", "ebin", "td", "err"]
CONTROL_ORDER = ["eq", "ebin", "td", "err", "bin"]
TRACK = {"M4": (0.012, 0.048), "M5": (0.012, 0.048), "M6": (0.016, 0.064), "M7": (0.016, 0.064)}

DATA = re.compile(r"^(eq|ebin|td|err|bin|sym)_([xy])_(i|q|dec)(?:\[(\d+)\])?$")
CONTROL = re.compile(r"^(eq|ebin|td|err|bin|sym)_\w+?(?:\[(\d+)\])?$")


def bit_key(name):
    match = re.search(r"\[(\d+)\]$", name)
    return (re.sub(r"\[\d+\]$", "", name), int(match.group(1)) if match else -1)


def on_track(value, layer):
    offset, pitch = TRACK[layer]
    return offset + round((value - offset) / pitch) * pitch


def classify(ports):
    data = {}
    control = {stream: [] for stream in CONTROL_ORDER + ["sym"]}
    north = []
    for name in ports:
        match = DATA.match(name)
        if match:
            stream, half, part, _ = match.groups()
            data.setdefault((stream, half, part), []).append(name)
            continue
        match = CONTROL.match(name)
        if match:
            control[match.group(1)].append(name)
            continue
        north.append(name)
    for names in list(data.values()) + list(control.values()):
        names.sort(key=bit_key)
    return data, control, north


def west_order(data, control):
    def half(stream, half_name):
        return data.get((stream, half_name, "i"), []) + data.get((stream, half_name, "q"), [])

    x_side = [name for stream in STREAMS_WEST for name in half(stream, "x")]
    centre = half("bin", "x")
    for stream in CONTROL_ORDER:
        centre += control[stream]
    y_side = [name.replace("_x_", "_y_") for name in reversed(x_side)]
    bin_y = [name.replace("_x_", "_y_") for name in reversed(half("bin", "x"))]
    return x_side + centre + bin_y + y_side


def east_order(data, control):
    x_side = data.get(("sym", "x", "i"), []) + data.get(("sym", "x", "q"), []) \
        + data.get(("sym", "x", "dec"), [])
    y_side = [name.replace("_x_", "_y_") for name in reversed(x_side)]
    return x_side + control["sym"] + y_side


def spread(names, centre, pitch, layer):
    start = on_track(centre, layer) + (len(names) - 1) / 2 * pitch
    start = on_track(start, layer)
    return [(name, start - index * pitch) for index, name in enumerate(names)]


def main():
    ports_file, out_file = sys.argv[1:3]
    die_llx, die_lly, die_urx, die_ury, core_llx, core_lly, core_urx, core_ury = map(float, sys.argv[3:11])
    with open(ports_file) as table:
        ports = [line.split("\t")[0] for line in table if line.strip()]

    data, control, north = classify(ports)
    west = west_order(data, control)
    east = east_order(data, control)
    known = set(west) | set(east) | set(north)
    missing = [name for name in ports if name not in known]
    if missing or len(known) != len(ports):
        sys.exit(f"ports without a place: {missing}")

    side = os.environ["PIN_LAYER_SIDE"]
    top = os.environ["PIN_LAYER_NORTH"]
    _, side_track = TRACK[side]
    centre_y = (die_lly + die_ury) / 2
    centre_x = (die_llx + die_urx) / 2

    # west: evenly over the core height
    steps = int((core_ury - core_lly) / (len(west) - 1) / side_track)
    west_pitch = steps * side_track
    lines = []
    for name, y in spread(west, centre_y, west_pitch, side):
        lines.append((name, side, die_llx, y))

    # east: the symbol stream along the centre line
    east_pitch = round(float(os.environ["PIN_PITCH_EAST"]) / side_track) * side_track
    for name, y in spread(east, centre_y, east_pitch, side):
        lines.append((name, side, die_urx, y))

    # north: clock, reset and scan enable in the middle, one pair of scan pins over each chain's strip
    chains = sorted(name for name in north if name.startswith("scan_in"))
    _, top_track = TRACK[top]
    middle = [name for name in ("rst_n", "clk", "scan_en") if name in north]
    for name, x in spread(middle, centre_x, 4 * top_track, top):
        lines.append((name, top, x, die_ury))
    strip = (core_urx - core_llx) / max(len(chains), 1)
    half_spread = float(os.environ["PIN_SCAN_SPREAD"]) / 2
    for index in range(len(chains)):
        x = core_llx + (index + 0.5) * strip
        lines.append((f"scan_in[{index}]", top, on_track(x - half_spread, top), die_ury))
        lines.append((f"scan_out[{index}]", top, on_track(x + half_spread, top), die_ury))
    placed = {line[0] for line in lines}
    leftover = [name for name in north if name not in placed]
    if leftover:
        sys.exit(f"north ports without a place: {leftover}")

    with open(out_file, "w") as out:
        for name, layer, x, y in lines:
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} "
                      f"-location {{{x:.3f} {y:.3f}}} -force_to_die_boundary\n")
    with open(os.path.join(os.path.dirname(out_file), "pins.txt"), "w") as out:
        out.write(f"west {len(west)} pitch {west_pitch:.3f}\n")
        out.write(f"east {len(east)} pitch {east_pitch:.3f}\n")
        out.write(f"north {len(north)}\n")


if __name__ == "__main__":
    main()
