#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("summary")
parser.add_argument("output")
parser.add_argument("--limit-mw", type=float, required=True)
parser.add_argument("--drop", action="store_true", help="leave the leakage_ss_mw line out instead")
args = parser.parse_args()

text = Path(args.summary).read_text()
line = re.compile(r"^leakage_ss_mw (\S+)\n?", re.M)
match = line.search(text)
if not match:
    raise SystemExit(f"leakage_over: no leakage_ss_mw in {args.summary}")

# the copy sits just over the limit, so a check that rounds or compares loosely lets it through
value = f"{args.limit_mw + 0.01:.2f}"
text = line.sub("" if args.drop else f"leakage_ss_mw {value}\n", text, count=1)
Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text)
if args.drop:
    print(f"leakage_over: {args.output} has no leakage_ss_mw line")
else:
    print(f"leakage_over: leakage_ss_mw {match.group(1)} is {value} in {args.output}, limit {args.limit_mw:g}")
