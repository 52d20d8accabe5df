#!/usr/bin/env python3
"""Runs named steps in order, logs each, and ends with 'N passed, N failed'."""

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
    parser.add_argument("steps", nargs="+", help="NAME=COMMAND")
    args = parser.parse_args()

    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    blocking = set(filter(None, args.stop_after.split(",")))
    passed, failed, skipped = [], [], []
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
        verdict = "pass" if result.returncode == 0 else "FAIL"
        print(f"{verdict:4s}  {name:24s} {seconds:7.0f} s  {log}", flush=True)
        if result.returncode == 0:
            passed.append(name)
            continue
        failed.append(name)
        print("".join(open(log).readlines()[-25:]), flush=True)
        if name in blocking:
            skipped = [s.partition("=")[0] for s in args.steps[index + 1:]]
            break

    for name in skipped:
        print(f"not run: {name} (needs {failed[-1]})")
    print(f"{len(passed)} passed, {len(failed) + len(skipped)} failed")
    return 0 if not failed and not skipped else 1


if __name__ == "__main__":
    sys.exit(main())
