#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells of a DEF or netlist."""

import argparse
import re
import sys

import netlist

IGNORED = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def masters_from_def(path):
    masters = []
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="a DEF or a structural Verilog netlist")
    parser.add_argument("--max-pct", type=float, default=32.0)
    args = parser.parse_args()

    if args.design.endswith(".def"):
        masters = masters_from_def(args.design)
    else:
        masters = [master for master, _, _ in netlist.read(args.design)]
    counts = {}
    for master in masters:
        if IGNORED.match(master):
            continue
        match = FLAVOR.search(master)
        if not match:
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        print("VT FAIL: no standard cell found in", args.design)
        return 1
    share = 100.0 * counts.get("SL", 0) / total
    print("cells " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())) + f", total {total}")
    print(f"SLVT share {share:.1f}% (limit {args.max_pct:.0f}%)")
    if share > args.max_pct:
        print("VT FAIL")
        return 1
    print("VT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
