#!/usr/bin/env python3
"""Fails on negative slack of a flow stage that the pending list does not list."""

import argparse
import sys


def read_summary(path):
    figures = {}
    for line in open(path):
        parts = line.split()
        if len(parts) >= 2:
            try:
                figures[parts[0]] = float(parts[1])
            except ValueError:
                continue
    return figures


def pending_keys(path):
    keys = set()
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary", help="the stage's summary.txt")
    parser.add_argument("--stage", required=True, help="stage name, used in the pending keys")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--checks", default="setup,hold",
                        help="which slacks are judged; the others are printed only")
    args = parser.parse_args()
    judged = args.checks.split(",")

    figures = read_summary(args.summary)
    keys = pending_keys(args.pending)
    failed = False
    for check in ("setup", "hold"):
        name = f"{check}_wns_ps"
        if name not in figures:
            print(f"SLACK FAIL: {name} missing from {args.summary}")
            failed = True
            continue
        value = figures[name]
        key = f"{args.stage}_{check}"
        if check not in judged:
            print(f"{key}: {value:+.1f} ps, not judged at this stage")
            continue
        if value >= 0:
            print(f"{key}: {value:+.1f} ps")
            if key in keys:
                print(f"SLACK FAIL: {key} is listed in {args.pending} but nothing fails under it")
                failed = True
        elif key in keys:
            print(f"{key}: {value:+.1f} ps, listed in {args.pending}")
        else:
            print(f"SLACK FAIL: {key} {value:+.1f} ps is not listed in {args.pending}")
            failed = True
    print("SLACK FAIL" if failed else "SLACK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
