#!/usr/bin/env python3
"""Copies a placed DEF without one cluster of spare cells, as a bad input for the spare distance check."""

import argparse
import re
from pathlib import Path

SPARE = re.compile(r"\s*-\s+(spare_(\d{2,3})_[a-z][a-z0-9]*_\d+)\s")

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="the placed DEF")
parser.add_argument("output")
parser.add_argument("--cluster", type=int, required=True)
args = parser.parse_args()

text = Path(args.layout).read_text()
header = re.search(r"^COMPONENTS\s+(\d+)\s*;[^\n]*\n", text, re.M)
end = text.find("\nEND COMPONENTS", header.end() - 1) if header else -1
if end < 0:
    raise SystemExit(f"drop_cluster: no COMPONENTS section in {args.layout}")

# components of the cluster
kept = []
dropped = []
statements = text[header.end():end + 1].split(";")
for statement in statements[:-1]:
    match = SPARE.match(statement)
    if match and int(match.group(2)) == args.cluster:
        dropped.append(match.group(1))
    else:
        kept.append(statement)
kept.append(statements[-1])
if not dropped:
    raise SystemExit(f"drop_cluster: no component of cluster {args.cluster} in {args.layout}")
count = int(header.group(1)) - len(dropped)
components = f"COMPONENTS {count} ;\n" + ";".join(kept)

# their pins in the nets
pin = re.compile(r"\(\s*(?:" + "|".join(map(re.escape, dropped)) + r")\s+[^\s()]+\s*\)[ \t]*")
rest = text[end + 1:]
for section in ("SPECIALNETS", "NETS"):
    start = re.search(rf"^{section}\s+\d+\s*;", rest, re.M)
    if start:
        stop = rest.index(f"\nEND {section}", start.end())
        rest = rest[:start.end()] + pin.sub("", rest[start.end():stop]) + rest[stop:]

Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text[:header.start()] + components + rest)
print(f"drop_cluster: removed {len(dropped)} components of cluster {args.cluster}, COMPONENTS now {count}")
