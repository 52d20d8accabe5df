#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

KINDS = ["SRAM macros", "clock tree buffers", "clock gates", "flip-flops", "hold buffers", "repair buffers",
         "datapath logic", "fill, decap and tap"]
REPAIR = re.compile(r"^(rebuffer|split|wire|max_cap|load_slew|input|output|remap|scan_out_buffer_)\d+$")
COLUMNS = ["internal", "switching", "leakage", "total"]


def kind_of(instance, cell):
    leaf = instance.rsplit(".", 1)[-1]
    if cell.startswith("fake"):
        return "SRAM macros"
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return "fill, decap and tap"
    if cell.startswith("ICG"):
        return "clock gates"
    # flops go by their cell, since registers of the RTL can be named hold_*
    if re.match(r"(DFF|SDF)", cell):
        return "flip-flops"
    if re.match(r"(clkbuf|clkload)", leaf):
        return "clock tree buffers"
    if re.match(r"hold\d+$", leaf):
        return "hold buffers"
    if REPAIR.match(leaf):
        return "repair buffers"
    return "datapath logic"


def unit_of(instance, cell):
    if "." in instance:
        return instance.split(".", 1)[0]
    return "top: " + kind_of(instance, cell)


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"breakdown: {path} is not a power table of instances")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rows.append((fields[0], fields[1], [float(value) * 1e3 for value in fields[2:6]]))
    return rows


def add_up(rows, key):
    sums = collections.defaultdict(lambda: [0.0] * 4)
    for instance, cell, power in rows:
        group = sums[key(instance, cell)]
        for index, value in enumerate(power):
            group[index] += value
    return sums


def write_table(out, title, first, lines):
    cells = [[first] + COLUMNS] + [[name] + values for name, values in lines]
    widths = [max(len(row[index]) for row in cells) for index in range(len(cells[0]))]
    rule = "  ".join("=" * width for width in widths)
    out.write(f"{title}\n{'-' * len(title)}\n\n{rule}\n")
    for number, row in enumerate(cells):
        out.write("  ".join(text.ljust(width) if index == 0 else text.rjust(width)
                            for index, (text, width) in enumerate(zip(row, widths))).rstrip() + "\n")
        if number == 0:
            out.write(rule + "\n")
    out.write(rule + "\n\n")


def formatted(values):
    return [f"{value:.3f}" for value in values]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="report.json of the same run, for the fixed SRAM share and the total")
    parser.add_argument("-o", "--output", help="file for the tables, else standard output")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    by_kind = add_up(rows, kind_of)
    by_unit = add_up(rows, unit_of)
    total = [sum(values[index] for values in by_kind.values()) for index in range(4)]

    # the configuration adds a fixed power to every SRAM, which no instance carries
    fixed = None
    if args.report:
        figures = json.load(open(args.report))["figures"]
        fixed = figures["macro_power_mw"] - by_kind["SRAM macros"][3]
        total[3] += fixed

    units = sorted((name for name in by_unit if not name.startswith("top: ")), key=lambda name: -by_unit[name][3])
    top = [f"top: {kind}" for kind in KINDS if f"top: {kind}" in by_unit]
    unit_lines = [(name, formatted(by_unit[name])) for name in units + top]
    kind_lines = [(kind, formatted(by_kind[kind])) for kind in KINDS]
    if fixed is not None:
        unit_lines.append(("fixed SRAM share", ["", "", "", f"{fixed:.3f}"]))
        kind_lines.append(("fixed SRAM share", ["", "", "", f"{fixed:.3f}"]))
    unit_lines.append(("total", formatted(total)))
    kind_lines.append(("total", formatted(total)))

    out = open(args.output, "w") if args.output else sys.stdout
    write_table(out, "Power by unit (mW)", "unit", unit_lines)
    write_table(out, "Power by kind (mW)", "kind", kind_lines)
    if args.output:
        out.close()

    if fixed is None:
        print(f"breakdown: total {total[3]:.2f} mW, no report to compare with")
        return 0
    difference = total[3] - figures["power_mw"]
    print(f"breakdown: total {total[3]:.2f} mW, report power_mw {figures['power_mw']:.2f} mW, "
          f"difference {difference:+.3f} mW")
    if abs(difference) > 0.1:
        print("breakdown: FAIL, the tables do not add up to the reported power")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
