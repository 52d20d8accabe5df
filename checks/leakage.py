#!/usr/bin/env python3
import argparse
import math
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="summary.txt of the final report")
    parser.add_argument("--limit-mw", type=float, required=True, help="highest leakage at SS that passes")
    args = parser.parse_args()

    try:
        lines = open(args.summary).read().splitlines()
    except OSError as error:
        lines = []
        print(f"leakage: cannot read {args.summary}: {error.strerror}")

    # a second line or a value that is not a plain number is refused, never taken as a pass
    values = [line.split()[1:] for line in lines if line.split()[:1] == ["leakage_ss_mw"]]
    value = None
    if len(values) == 1 and len(values[0]) == 1:
        try:
            value = float(values[0][0])
        except ValueError:
            pass
    if value is None or not math.isfinite(value) or value < 0:
        shown = " | ".join(" ".join(words) for words in values) or "missing"
        print(f"leakage_ss_mw {shown}  limit {args.limit_mw:g}")
        print("LEAKAGE FAIL")
        return 1

    print(f"leakage_ss_mw {value:g}  limit {args.limit_mw:g}")
    if value > args.limit_mw:
        print("LEAKAGE FAIL")
        return 1
    print("LEAKAGE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
