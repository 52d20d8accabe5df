#!/usr/bin/env python3
"""Copies a netlist with one AND2 of a unit turned into an OR2, as a bad input for the equivalence check."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--unit", default="u_bin_in")
args = parser.parse_args()

text = Path(args.netlist).read_text()
gate = re.compile(rf"^(\s*)AND2x2_ASAP7_75t_(\w+)(\s+\\{re.escape(args.unit)}\.\S+\s*\()", re.M)
match = gate.search(text)
if not match:
    raise SystemExit(f"swap_gate: no AND2x2 in {args.unit}")
text = text[:match.start()] + gate.sub(r"\1OR2x2_ASAP7_75t_\2\3", text[match.start():], count=1)

Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text)
print(f"swap_gate: {match.group(3).strip().rstrip('(').strip()} is now OR2x2_ASAP7_75t_{match.group(2)}")
