#!/usr/bin/env python3
"""Feed points of the modem's power lines on the block's M9 straps, as sign-off sources."""

import argparse
import re
import sys


def read_straps(def_path, layer):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = []
    for net_text in re.split(r"\n\s*- ", section)[1:]:
        net = net_text.split()[0]
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\d+) \)"
        for width, x, y_low, x_end, y_high in re.findall(pattern, net_text):
            if x_end not in ("*", x):
                sys.exit(f"feed: {net} has a {layer} strap that is not vertical at x {x}")
            straps.append((net, int(x) / units, int(y_low) / units, int(y_high) / units, int(width) / units))
    if not straps:
        sys.exit(f"feed: no {layer} straps in {def_path}")
    return straps, die[3] / units


def line_positions(die_height, pitch, width, nets):
    # one line of each net per pitch, the nets half a pitch apart, centred on the die
    count = int((die_height - 2 * width - pitch / 2) // pitch) + 1
    span = (count - 1) * pitch + pitch / 2
    first = (die_height - span) / 2
    return {net: [first + index * pitch + offset * pitch / 2 for index in range(count)]
            for offset, net in enumerate(nets)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    parser.add_argument("--pitch", type=float, help="pitch of the power lines of one net, um")
    parser.add_argument("--width", type=float, default=4.0, help="width of a power line, um")
    parser.add_argument("--ends", action="store_true", help="feed each strap only at its two ends")
    parser.add_argument("--lines", help="write the power lines to this file")
    parser.add_argument("--points", help="write the feed points to this file")
    args = parser.parse_args()
    if not args.ends and not args.pitch:
        parser.error("give --pitch or --ends")

    straps, die_height = read_straps(args.def_file, args.layer)
    lines = {} if args.ends else line_positions(die_height, args.pitch, args.width, args.nets)
    sources = {net: [] for net in args.nets}
    for net, x, y_low, y_high, width in sorted(straps, key=lambda strap: (strap[0], -strap[1])):
        if net not in sources:
            continue
        if args.ends:
            points = [y_low + width / 2, y_high - width / 2]
        else:
            points = [y for y in lines[net] if y_low + args.width / 2 <= y <= y_high - args.width / 2]
        sources[net] += [(x, y) for y in points]

    if args.lines:
        with open(args.lines, "w") as out:
            for net, positions in lines.items():
                for y in positions:
                    out.write(f"{net}\tPad\t{y - args.width / 2:.3f}\t{y + args.width / 2:.3f}\n")
    if args.points:
        with open(args.points, "w") as out:
            for net in args.nets:
                for x, y in sources[net]:
                    out.write(f"{net}\t{args.layer}\t{x:.3f}\t{y:.3f}\n")
    for net in args.nets:
        if not sources[net]:
            sys.exit(f"feed: no feed point on {net}")
        points = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        print(f"sources.{net} = [{points}]")


if __name__ == "__main__":
    main()
