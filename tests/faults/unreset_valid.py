#!/usr/bin/env python3
"""Copies the RTL with the reset of the output queues' out_valid removed, as a bad input for the reset check."""

import argparse
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("rtl")
parser.add_argument("output")
args = parser.parse_args()

shutil.copytree(args.rtl, args.output, dirs_exist_ok=True)
queue = Path(args.output) / "fde_out_fifo.sv"
text = queue.read_text()
line = "      out_valid     <= 1'b0;\n"
if text.count(line) != 1:
    raise SystemExit("unreset_valid: the reset of out_valid was not found")
queue.write_text(text.replace(line, ""))
print(f"unreset_valid: {queue} keeps out_valid through reset")
