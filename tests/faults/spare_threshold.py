#!/usr/bin/env python3
"""Copies a placed DEF with one spare cell on another threshold, as a bad input for the spare check."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="the placed DEF")
parser.add_argument("output")
parser.add_argument("--spare", required=True, help="name of the spare")
parser.add_argument("--vt", required=True, help="threshold suffix of the new master")
args = parser.parse_args()

text = Path(args.layout).read_text()
component = re.compile(rf"^(\s*-\s+{re.escape(args.spare)}\s+)(\S+?)_([A-Z]+)(\s)", re.M)
match = component.search(text)
if not match:
    raise SystemExit(f"spare_threshold: no component {args.spare} in {args.layout}")
if match.group(3) == args.vt:
    raise SystemExit(f"spare_threshold: {args.spare} is already {match.group(2)}_{args.vt}")

# the footprint is the same on every threshold, so placement and nets stay as they are
master = f"{match.group(2)}_{args.vt}"
text = text[:match.start()] + match.group(1) + master + match.group(4) + text[match.end():]
Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text)
print(f"spare_threshold: {args.spare} is {master} in {args.output}, was {match.group(2)}_{match.group(3)}")
