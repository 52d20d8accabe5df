#!/usr/bin/env python3

import os
import sys


def order_strip(flops):
    # down the west half of the strip from the north edge, back up the east half
    flops.sort(key=lambda flop: flop[1])
    middle = len(flops) // 2
    down = sorted(flops[:middle], key=lambda flop: -flop[2])
    up = sorted(flops[middle:], key=lambda flop: flop[2])
    return down + up


def group_by_clock(flops):
    # Flops behind one clock gate follow each other, so that fewer links cross
    # between branches of the tree, where the skew needs hold buffers. Each
    # gate's flops take the place of their median in the strip's order, and
    # the two ends stay at the north edge.
    position = {flop[0]: index for index, flop in enumerate(flops)}
    groups = {}
    for flop in flops[1:-1]:
        groups.setdefault(flop[3], []).append(flop)

    def median(group):
        return sorted(position[flop[0]] for flop in group)[len(group) // 2]

    middle = [flop for clock in sorted(groups, key=lambda clock: median(groups[clock])) for flop in groups[clock]]
    return flops[:1] + middle + flops[-1:]


def main():
    flops_file, chains_file = sys.argv[1:3]
    chains = int(os.environ["SCAN_CHAINS"])
    with open(flops_file) as table:
        flops = [(name, float(x), float(y), clock) for name, x, y, clock in
                 (line.rstrip("\n").split("\t") for line in table if line.strip())]
    if len(flops) < chains:
        sys.exit(f"{len(flops)} scan flops for {chains} chains")

    flops.sort(key=lambda flop: (flop[1], flop[2]))
    with open(chains_file, "w") as out:
        for index in range(chains):
            strip = flops[index * len(flops) // chains:(index + 1) * len(flops) // chains]
            for position, (name, _, _, _) in enumerate(group_by_clock(order_strip(strip))):
                out.write(f"{index}\t{position}\t{name}\n")


if __name__ == "__main__":
    main()
