#!/usr/bin/env python3
"""Hold cells of a level's final netlist and their power in a sign-off power run."""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--power", required=True, help="instances.tsv of the level's sign-off power run")
    arguments = parser.parse_args()

    # Hold repair names its cells hold<N>
    cells = collections.Counter()
    names = set()
    with open(arguments.netlist) as netlist:
        for line in netlist:
            match = re.match(r"\s*(\w+)\s+(hold\d+)\s*\(", line)
            if match:
                cells[match.group(1)] += 1
                names.add(match.group(2))

    total = 0.0
    hold = 0.0
    found = 0
    with open(arguments.power) as table:
        header = table.readline().rstrip("\n").split("\t")
        name_at = header.index("instance")
        total_at = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            watts = float(fields[total_at])
            total += watts
            if fields[name_at] in names:
                hold += watts
                found += 1
    if found != len(names):
        print(f"HOLD CELLS FAIL: {len(names) - found} of {len(names)} hold cells have no power in {arguments.power}")
        return 1
    kinds = ", ".join(f"{count} {cell}" for cell, count in sorted(cells.items()))
    print(f"hold cells: {len(names)} ({kinds or 'none'})")
    print(f"hold cells: {hold * 1e3:.3f} mW of {total * 1e3:.3f} mW in the power run's instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
