#!/usr/bin/env python3
"""Runs a check on a bad input and passes only if the check rejects it with the expected lines."""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--status", type=int, default=1, help="exit status of a rejection")
    parser.add_argument("--output", required=True, help="file for the check's own output")
    parser.add_argument("--search", help="file that the check writes its findings to, instead of its output")
    parser.add_argument("--expect", action="append", required=True, metavar="REGEX",
                        help="a line that the rejection must print")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")

    # a findings file left from an earlier run must not count
    search = Path(args.search) if args.search else Path(args.output)
    search.unlink(missing_ok=True)
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)

    start = time.time()
    with open(output, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start

    problems = []
    if status != args.status:
        problems.append(f"exit status {status}, a rejection exits {args.status}")
    lines = search.read_text(errors="replace").splitlines() if search.exists() else []
    if not search.exists():
        problems.append(f"{search} was not written")
    for pattern in args.expect:
        if not any(re.search(pattern, line) for line in lines):
            problems.append(f"no line matches '{pattern}'")

    if problems:
        print("".join(open(output, errors="replace").readlines()[-20:]), end="")
        for problem in problems:
            print(f"selftest {args.name}: {problem}")
        print(f"selftest {args.name}: FAIL, the check did not reject its bad input as expected")
        return 1
    for pattern in args.expect:
        print("  " + next(line.strip() for line in lines if re.search(pattern, line)))
    print(f"selftest {args.name}: rejected as expected ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
