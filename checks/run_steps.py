#!/usr/bin/env python3
"""Runs named steps in order, logs each, and ends with 'N passed, N failed'.

A failing step whose name is a row of the pending list is an open item, not a
failure; a listed step that passes is a failure, since its row must go.
"""

import argparse
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--stop-after", default="",
                        help="comma-separated steps whose failure ends the run, because later steps need their result")
    parser.add_argument("--pending", help="pending list: a row's first word names an open item")
    parser.add_argument("steps", nargs="+", help="NAME=COMMAND")
    args = parser.parse_args()

    listed = set()
    if args.pending:
        for line in open(args.pending):
            if line.strip() and not line.startswith("#"):
                listed.add(line.split()[0])

    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    blocking = set(filter(None, args.stop_after.split(",")))
    passed, failed, skipped, open_items = [], [], [], []
    for index, step in enumerate(args.steps):
        name, _, command = step.partition("=")
        if not command:
            print(f"step '{step}' has no command")
            return 2
        log = log_dir / f"{name}.log"
        start = time.time()
        with open(log, "w") as handle:
            result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        ran_clean = result.returncode == 0
        if ran_clean:
            verdict = "FAIL" if name in listed else "pass"
        else:
            verdict = "OPEN" if name in listed else "FAIL"
        print(f"{verdict:4s}  {name:24s} {seconds:7.0f} s  {log}", flush=True)
        if verdict == "pass":
            passed.append(name)
            continue
        if ran_clean:
            print(f"{name} passes but is listed in {args.pending}: remove its row", flush=True)
        else:
            print("".join(open(log).readlines()[-25:]), flush=True)
        (open_items if verdict == "OPEN" else failed).append(name)
        if ran_clean:
            continue
        if name in blocking:
            skipped = [s.partition("=")[0] for s in args.steps[index + 1:]]
            stopped_by = name
            break

    for name in skipped:
        print(f"not run: {name} (needs {stopped_by})")
    summary = f"{len(passed)} passed, {len(failed) + len(skipped)} failed"
    if open_items:
        summary += f", {len(open_items)} open and listed ({', '.join(open_items)})"
    print(summary)
    return 0 if not failed and not skipped else 1


if __name__ == "__main__":
    sys.exit(main())
