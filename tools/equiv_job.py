#!/usr/bin/env python3
"""Writes the eqcheck job for one netlist, and the netlist copy that it reads."""

import argparse
import re
from pathlib import Path


def drop_outputs(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"equiv_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"equiv_job: the netlist has no port {port}")
        names.remove(port)
    text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

    # the port becomes a wire, unless the netlist declares that wire already
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)", re.M)
        if not declaration.search(text):
            raise SystemExit(f"equiv_job: no output declaration of {port}")
        wire = re.compile(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;", re.M)
        if wire.search(text):
            text = declaration.sub("", text, count=1)
        else:
            text = declaration.sub(r"\1wire\2", text, count=1)
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="real path of the run folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hints", default="")
    parser.add_argument("--golden", default="", help="a netlist to prove against, in place of the RTL")
    parser.add_argument("--drop-output", nargs="*", default=[])
    parser.add_argument("--constant", nargs="*", default=[], help="NAME=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, required=True)
    args = parser.parse_args()

    folder = Path(args.folder)
    if folder.resolve() != folder:
        raise SystemExit(f"equiv_job: {folder} is not a real path")

    # eqcheck reads its inputs from a folder below the one it runs in
    text = Path(args.netlist).read_text()
    if args.drop_output:
        text = drop_outputs(text, args.top, args.drop_output)
    (folder / "in" / "netlist.v").write_text(text)

    # a netlist as the golden keeps the macros' boxes of the RTL reference
    golden = "in/ref.v"
    if args.golden:
        text = Path(args.golden).read_text()
        if args.drop_output:
            text = drop_outputs(text, args.top, args.drop_output)
        (folder / "in" / "golden.v").write_text(text)
        golden = "in/golden.v"

    job = [
        "input_paths:",
        f"  - ['{golden}', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(Path(lib).resolve() for lib in args.lib)}",
        "mode: replace",
        # The reference has x constants in the output select of the three queues, and synthesis
        # fills them, so golden_x is dont_care. Under free the proof fails at sym_x_dec.
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: ['{args.clock}']",
    ]
    if args.constant:
        pairs = [constant.split("=", 1) for constant in args.constant]
        job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")
    if args.hints and not args.golden:
        job.append(f"hints: ['{Path(args.hints).resolve()}']")
    job += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
