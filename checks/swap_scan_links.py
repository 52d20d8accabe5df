#!/usr/bin/env python3

import argparse
import re
import sys


def flop_name(chains_file, chain, position):
    with open(chains_file) as table:
        for line in table:
            index, place, name = line.rstrip("\n").split("\t")
            if int(index) == chain and int(place) == position:
                return name.replace("\\", "")
    sys.exit(f"{chains_file}: no flop at chain {chain} position {position}")


def main():
    parser = argparse.ArgumentParser(description="copy of a netlist with the scan inputs of two flops swapped")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chains.tsv of the scan stitch")
    parser.add_argument("output")
    parser.add_argument("--first", default="2:300", help="chain:position")
    parser.add_argument("--second", default="9:600", help="chain:position")
    args = parser.parse_args()

    names = [flop_name(args.chains, *map(int, place.split(":"))) for place in (args.first, args.second)]
    text = open(args.netlist).read()

    # an escaped instance name ends with a space, and its pins follow up to the semicolon
    spans = []
    for name in names:
        start = text.find("\\" + name + " ")
        if start < 0:
            sys.exit(f"{args.netlist}: no instance {name}")
        end = text.find(";", start)
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
        if not pin:
            sys.exit(f"{args.netlist}: {name} has no SI pin")
        spans.append((pin.span(1), name))

    ((first_start, first_end), first_name), ((second_start, second_end), second_name) = sorted(spans)
    first_net = text[first_start:first_end]
    second_net = text[second_start:second_end]
    swapped = (text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:])
    with open(args.output, "w") as out:
        out.write(swapped)
    print(f"swapped the scan inputs of {first_name} ({first_net.strip()}) and {second_name} ({second_net.strip()})")


if __name__ == "__main__":
    main()
