#!/usr/bin/env python3
"""Copies a netlist with register stages added on the err_ stream, as a bad input for the latency check."""

import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", default="fde")
parser.add_argument("--stream", default="err")
parser.add_argument("--stages", type=int, default=2)
args = parser.parse_args()

text = Path(args.netlist).read_text()
header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.M | re.S)
if not header:
    raise SystemExit(f"delay_errors: no module {args.top}")
body = text[header.end():text.index("endmodule", header.end())]
ports = [name.strip() for name in header.group(1).split(",")]
directions = {}
for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
    for name in names.split(","):
        directions[name.strip()] = (direction, (width or "").strip())

ready = f"{args.stream}_ready"
valid = f"{args.stream}_valid"
data = [port for port in ports if port.startswith(f"{args.stream}_") and port not in (ready, valid)
        and directions.get(port, ("",))[0] == "output"]
if directions.get(ready, ("",))[0] != "input" or directions.get(valid, ("",))[0] != "output" or not data:
    raise SystemExit(f"delay_errors: no {args.stream}_ valid, ready and data ports on {args.top}")
widths = {port: directions[port][1] for port in data}

# the core keeps every port and feeds the stages instead of the outputs
lines = ["", "`timescale 1ns/1ps", f"module {args.top} ({', '.join(ports)});"]
lines += [f"  {direction} {width + ' ' if width else ''}{port};" for port in ports
          for direction, width in [directions[port]]]
lines += [f"  wire {widths[port] + ' ' if widths[port] else ''}core_{port};" for port in data]
lines += ["  wire core_valid;", "  wire core_ready;"]
connections = []
for port in ports:
    if port in data:
        connections.append(f".{port}(core_{port})")
    elif port == valid:
        connections.append(f".{port}(core_valid)")
    elif port == ready:
        connections.append(f".{port}(core_ready)")
    else:
        connections.append(f".{port}({port})")
lines.append(f"  {args.top}_core u_core ({', '.join(connections)});")

# each stage takes a new word when it is empty or its word leaves, so throughput stays one a cycle
bits = sum(abs(int(high) - int(low)) + 1 if high else 1
           for high, low in (re.match(r"\[?(\d*):?(\d*)", widths[port]).groups() for port in data))
lines.append(f"  wire [{bits - 1}:0] data_0 = {{{', '.join(f'core_{port}' for port in data)}}};")
lines.append("  wire valid_0 = core_valid;")
for stage in range(1, args.stages + 1):
    lines += [f"  logic valid_{stage};", f"  logic [{bits - 1}:0] data_{stage};", f"  wire ready_{stage - 1};"]
lines.append(f"  wire ready_{args.stages} = {ready};")
for stage in range(1, args.stages + 1):
    lines += [f"  assign ready_{stage - 1} = !valid_{stage} || ready_{stage};",
              "  always @(posedge clk)",
              f"    if (!rst_n) valid_{stage} <= #0.010 1'b0;",
              f"    else if (ready_{stage - 1}) begin",
              f"      valid_{stage} <= #0.010 valid_{stage - 1};",
              f"      data_{stage} <= #0.010 data_{stage - 1};",
              "    end"]
lines += ["  assign core_ready = ready_0;",
          f"  assign {valid} = valid_{args.stages};",
          f"  assign {{{', '.join(data)}}} = data_{args.stages};",
          "endmodule", ""]

renamed = text[:header.start()] + re.sub(rf"^module\s+{re.escape(args.top)}\b", f"module {args.top}_core",
                                          text[header.start():], count=1, flags=re.M)
Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(renamed + "\n".join(lines))
print(f"delay_errors: {args.stages} stages on {valid} and {len(data)} data ports of {args.top}")
