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


def main():
    flops_file, chains_file = sys.argv[1:3]
    chains = int(os.environ["SCAN_CHAINS"])
    with open(flops_file) as table:
        flops = [(name, float(x), float(y)) for name, x, y in
                 (line.rstrip("\n").split("\t") for line in table if line.strip())]
    if len(flops) < chains:
        sys.exit(f"{len(flops)} scan flops for {chains} chains")

    flops.sort(key=lambda flop: (flop[1], flop[2]))
    with open(chains_file, "w") as out:
        for index in range(chains):
            strip = flops[index * len(flops) // chains:(index + 1) * len(flops) // chains]
            for position, (name, _, _) in enumerate(order_strip(strip)):
                out.write(f"{index}\t{position}\t{name}\n")


if __name__ == "__main__":
    main()
