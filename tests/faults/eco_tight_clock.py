#!/usr/bin/env python3
"""Runs the eco stage on the routed database under a func SDC with a shorter period and more hold uncertainty."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--sdc", default="constraints/fde_func.sdc")
parser.add_argument("--period", type=float, default=645)
parser.add_argument("--hold-uncertainty", type=float, default=16)
parser.add_argument("--out", default="build/fde/eco_trial")
args = parser.parse_args()

text = Path(args.sdc).read_text()
text, periods = re.subn(r"^set period \S+", f"set period {args.period:g}", text, flags=re.M)
text, holds = re.subn(r"set_clock_uncertainty -hold \S+", f"set_clock_uncertainty -hold {args.hold_uncertainty:g}", text)
if periods != 1 or holds != 1:
    sys.exit("eco_tight_clock: period or hold uncertainty not found in the SDC")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
sdc = out / "tight_func.sdc"
sdc.write_text(text)

run = subprocess.run(["make", "--no-print-directory", "eco-trial", f"ECO_TRIAL_DIR={out}", f"ECO_TRIAL_SDC={sdc}"])

figures = {}
summary = out / "summary.txt"
if summary.exists():
    for line in summary.read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value
for key in ("state", "before_setup_wns_ps", "before_setup_failing", "before_hold_wns_ps", "before_hold_failing",
            "after_setup_wns_ps", "after_hold_wns_ps", "cells_added", "cells_resized", "nets_rerouted",
            "router_violations", "run_time_s"):
    print(f"eco_tight_clock: {key} {figures.get(key, 'missing')}")

repaired = (run.returncode == 0 and figures.get("state") == "repaired"
            and int(figures.get("before_setup_failing", 0)) + int(figures.get("before_hold_failing", 0)) > 0)
print(f"eco_tight_clock: {'pass' if repaired else 'FAIL'}")
sys.exit(0 if repaired else 1)
