#!/usr/bin/env python3
"""Fanout of lane registers, counted through buffers and inverters."""

import argparse
import re
import sys

import netlist

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|HB)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--scope", action="append", default=None,
                        help="instance name prefix of the registers to check")
    parser.add_argument("--limit", type=int, default=24)
    args = parser.parse_args()
    scopes = args.scope or ["u_filter_x.", "u_filter_y.", "u_update_x.", "u_update_y."]

    cells = netlist.read(args.netlist)
    if not cells:
        print("FANOUT FAIL: no cell read from", args.netlist)
        return 1

    loads = {}
    drivers = {}
    for master, inst, pins in cells:
        for pin, net in pins.items():
            if not net or net.startswith(("1'b", "0'b")):
                continue
            if netlist.is_output(master, pin):
                drivers.setdefault(inst, []).append(net)
            else:
                loads.setdefault(net, []).append((master, inst))
    masters = {inst: master for master, inst, _ in cells}
    ports = netlist.output_ports(args.netlist)

    def leaf_count(net, seen):
        total = 1 if net in ports else 0
        for master, inst in loads.get(net, []):
            if REPEATER.match(master):
                if inst in seen:
                    continue
                seen.add(inst)
                for out in drivers.get(inst, []):
                    total += leaf_count(out, seen)
            else:
                total += 1
        return total

    checked = 0
    worst = (0, "")
    failures = []
    for inst, master in masters.items():
        if not REGISTER.match(master):
            continue
        if not inst.startswith(tuple(scopes)):
            continue
        checked += 1
        count = sum(leaf_count(net, set()) for net in drivers.get(inst, []))
        if count > worst[0]:
            worst = (count, inst)
        if count > args.limit:
            failures.append((count, inst))

    if checked == 0:
        print("FANOUT FAIL: no register found under", ", ".join(scopes))
        return 1
    for count, inst in sorted(failures, reverse=True)[:20]:
        print(f"  {count:4d}  {inst}")
    print(f"registers checked {checked}, worst {worst[0]} ({worst[1]}), over {args.limit}: {len(failures)}")
    if failures:
        print("FANOUT FAIL")
        return 1
    print("FANOUT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
