#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="bench figures of a simulation log against the goals of the limits")
    parser.add_argument("log")
    parser.add_argument("--limits", required=True, help="limits file with [[goal]] entries")
    args = parser.parse_args()

    with open(args.limits, "rb") as source:
        goals = [goal for goal in tomllib.load(source).get("goal", [])
                 if goal.get("figure", "").startswith("bench_") and "max" in goal]
    if not goals:
        sys.exit(f"{args.limits}: no bench goals with a maximum")

    figures = {}
    verdicts = []
    with open(args.log, errors="replace") as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) (-?[0-9.]+)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            if line.startswith("BENCH "):
                verdicts.append(line.strip())

    failures = []
    if not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
        failures.append(f"bench verdict: {verdicts[-1] if verdicts else 'none'}")
    for goal in goals:
        name = goal["figure"].removeprefix("bench_")
        value = figures.get(name)
        state = "missing" if value is None else "over" if value > goal["max"] else "ok"
        print(f"{name:20} {'-' if value is None else f'{value:g}':>6}  limit {goal['max']:g}  {state}")
        if state != "ok":
            failures.append(f"{name} {state}")

    if failures:
        sys.exit("latency: FAIL, " + ", ".join(failures))
    print("latency: pass")


if __name__ == "__main__":
    main()
