#!/usr/bin/env python3
"""Writes bad copies of a placed DEF, one fault each, as bad inputs for the floorplan check."""

import argparse
import re
from pathlib import Path

ROW = 270
FLIPPED = {"N": "S", "FN": "FS"}

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="the placed DEF")
parser.add_argument("output", help="folder of the bad copies")
parser.add_argument("--macro", default="u_hist0.u_macro")
parser.add_argument("--pin", default="bin_x_i[0]")
args = parser.parse_args()

text = Path(args.layout).read_text()
output = Path(args.output)
output.mkdir(parents=True, exist_ok=True)

macro = re.compile(rf"^(\s*- {re.escape(args.macro)} \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \) )(\S+)( ;)$", re.M)
match = macro.search(text)
if not match:
    raise SystemExit(f"floorplan_faults: no fixed macro {args.macro}")
x, y, orient = int(match.group(2)), int(match.group(3)), match.group(5)
if orient not in FLIPPED:
    raise SystemExit(f"floorplan_faults: {args.macro} has orientation {orient}")


def with_macro(new_y, new_orient):
    line = f"{match.group(1)}{x} {new_y}{match.group(4)}{new_orient}{match.group(6)}"
    return text[:match.start()] + line + text[match.end():]


# one row north keeps the macro on the grid, so only its keep-out is wrong
(output / "flipped.def").write_text(with_macro(y, FLIPPED[orient]))
(output / "shifted.def").write_text(with_macro(y + ROW, orient))
print(f"floorplan_faults: {args.macro} flipped to {FLIPPED[orient]}, and shifted to y {y + ROW}")

die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
pin = re.compile(rf"^(\s*- {re.escape(args.pin)} \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \) \S+ ;)$",
                 re.M | re.S)
match = pin.search(text)
if not die or not match:
    raise SystemExit(f"floorplan_faults: no die area or no pin {args.pin}")
middle = (int(die.group(1)) + int(die.group(3))) // 2
top = int(die.group(4))
(output / "pin_north.def").write_text(
    text[:match.start()] + f"{match.group(1)}{middle} {top}{match.group(4)}" + text[match.end():])
print(f"floorplan_faults: pin {args.pin} moved to ({middle}, {top}) on the north edge")
