#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

from breakdown import KINDS, kind_of

VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_ORDER = ["L", "SL", "R", "SRAM", "other"]


def vt_of(cell):
    if cell.startswith("fake"):
        return "SRAM"
    match = VT.search(cell)
    return match.group(1) if match else "other"


def read_corner(path):
    corner = reported = None
    sums = collections.defaultdict(float)
    with open(path) as table:
        for line in table:
            if line.startswith("# corner "):
                corner = line.split()[2]
            elif line.startswith("# report_power_leakage_w "):
                reported = float(line.split()[2]) * 1e3
            elif not line.startswith(("#", "instance\t")):
                instance, cell, leakage = line.rstrip("\n").split("\t")
                sums[kind_of(instance, cell), vt_of(cell)] += float(leakage) * 1e3
    if corner is None or reported is None:
        sys.exit(f"leakage: {path} has no corner or no report_power total")
    return corner, reported, sums


def read_summary(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"leakage_\w+_mw", words[0]):
            figures[words[0]] = float(words[1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="instance tables written by leakage.tcl, one a corner")
    parser.add_argument("--summary", help="summary.txt of the final report, whose leakage figures must agree")
    parser.add_argument("--out-dir", help="folder for the table of each corner (leakage_CORNER.tsv)")
    args = parser.parse_args()

    summary = read_summary(args.summary) if args.summary else {}
    failed = False
    for path in args.tables:
        corner, reported, sums = read_corner(path)
        vts = [vt for vt in VT_ORDER if any(key[1] == vt for key in sums)]
        rows = []
        for kind in KINDS[:-1]:
            values = [sums.get((kind, vt), 0.0) for vt in vts]
            rows.append([kind] + values + [sum(values)])
        columns = [sum(row[index] for row in rows) for index in range(1, len(vts) + 2)]
        rows.append(["total"] + columns)

        print(f"leakage at {corner.upper()} (mW)")
        print(f"{'kind':<20}" + "".join(f"{vt:>9}" for vt in vts + ["total"]))
        for row in rows:
            print(f"{row[0]:<20}" + "".join(f"{value:9.4f}" for value in row[1:]))
        if args.out_dir:
            Path(args.out_dir).mkdir(parents=True, exist_ok=True)
            with open(Path(args.out_dir) / f"leakage_{corner}.tsv", "w") as table:
                table.write("\t".join(["kind"] + [f"{vt}_mw" for vt in vts] + ["total_mw"]) + "\n")
                for row in rows:
                    table.write("\t".join([row[0]] + [f"{value:.4f}" for value in row[1:]]) + "\n")

        # the instances must add up to the session's own total
        total = columns[-1]
        print(f"sum of instances {total:.4f} mW, report_power {reported:.4f} mW")
        if abs(total - reported) > 1e-4:
            print(f"leakage: FAIL, the instances of {corner} do not add up to report_power")
            failed = True
        key = f"leakage_{corner}_mw"
        if args.summary:
            if key not in summary:
                print(f"leakage: FAIL, no {key} in {args.summary}")
                failed = True
            elif abs(total - summary[key]) > 0.01:
                print(f"leakage: FAIL, {total:.4f} mW against {key} {summary[key]:.2f} of the summary")
                failed = True
            else:
                print(f"summary {key} {summary[key]:.2f}, agrees")
        print()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
