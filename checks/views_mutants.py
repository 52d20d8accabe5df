#!/usr/bin/env python3

import argparse
import re
import sys


def pin_block(text, name):
    match = re.search(r"\n  PIN %s\n.*?\n  END %s\n" % (re.escape(name), re.escape(name)), text, re.S)
    if not match:
        sys.exit(f"no pin {name}")
    return match


def replace_in_pin(text, name, old, new):
    match = pin_block(text, name)
    block = match.group(0)
    if old not in block:
        sys.exit(f"pin {name} has no '{old}'")
    return text[:match.start()] + block.replace(old, new, 1) + text[match.end():]


def missing_pin(text):
    match = pin_block(text, "clk")
    return text[:match.start()] + "\n" + text[match.end():]


def moved_pin(text):
    match = pin_block(text, "bin_valid")
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", match.group(0))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = f"RECT  {x0:g} {y0 + 0.048:g} {x1:g} {y1 + 0.048:g}"
    return text[:match.start()] + match.group(0).replace(rect.group(0), moved) + text[match.end():]


def wrong_layer(text):
    return replace_in_pin(text, "clk", "LAYER M5 ;", "LAYER M4 ;")


def swapped_use(text):
    return replace_in_pin(text, "VSS", "USE GROUND ;", "USE POWER ;")


def closed_top(text):
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    whole = f"     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
    text, count = re.subn(r"(    LAYER M9 ;\n)(     RECT [^\n]*\n)+", lambda match: match.group(1) + whole, text, count=1)
    if not count:
        sys.exit("no M9 obstruction")
    return text.replace("\n  END\nEND fde", f"\n    LAYER Pad ;\n{whole}  END\nEND fde", 1)


def slow_output(text):
    """10 ps more on the first clock-to-output table of sym_valid."""
    start = text.index('pin("sym_valid")')
    table = re.compile(r"cell_rise\([^)]*\)\s*\{\s*values\((.*?)\);", re.S).search(text, start)
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 10:g}", table.group(1))
    return text[:table.start(1)] + values + text[table.end(1):]


def moved_setup(text):
    """10 ps more on the rising setup table of td_valid."""
    start = text.index('pin("td_valid")')
    group = text.index("timing_type : setup_rising;", start)
    table = re.compile(r"rise_constraint\([^)]*\)\s*\{\s*values\((.*?)\);", re.S).search(text, group)
    values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + 10:g}", table.group(1))
    return text[:table.start(1)] + values + text[table.end(1):]


MUTANTS = {
    "missing-pin": missing_pin,
    "moved-pin": moved_pin,
    "wrong-layer": wrong_layer,
    "swapped-use": swapped_use,
    "closed-top": closed_top,
    "slow-output": slow_output,
    "moved-setup": moved_setup,
}


def main():
    parser = argparse.ArgumentParser(description="bad copies of the views, on which views_check must fail")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()
    text = open(args.source).read()
    changed = MUTANTS[args.mutant](text)
    if changed == text:
        sys.exit(f"{args.mutant} changed nothing")
    open(args.copy, "w").write(changed)


if __name__ == "__main__":
    main()
