#!/usr/bin/env python3
"""Hottest 25 um window of the spine west of centre, from a sign-off power run."""

import argparse
import re
import sys


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        name_at = header.index("instance")
        total_at = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[name_at]] = float(fields[total_at])
    return power


def read_def(path):
    """Placed instances (x, y in um), die size, and the macros' boxes by master."""
    places = {}
    macros = []
    units = 1000.0
    die = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            else:
                match = pattern.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    master = match.group(2)
                    x = int(match.group(3)) / units
                    y = int(match.group(4)) / units
                    places[name] = (x, y)
                    if master.startswith("fakeregfile"):
                        macros.append((name, master, x, y))
    return places, macros, die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spine", nargs=2, type=float, required=True, help="spine's low and high y in um")
    parser.add_argument("--size", type=float, default=25.0)
    parser.add_argument("--step", type=float, default=2.5)
    parser.add_argument("--column", nargs=2, type=float, help="x range in um that the window must lie in")
    args = parser.parse_args()

    power = read_power(args.power)
    places, macros, die = read_def(args.layout)
    if die is None or not macros:
        print("HOT WINDOW FAIL: no die area or no register files in the DEF")
        return 1

    # Register file outlines, so that a window clear of the banks' x range can be told
    sizes = {"fakeregfile_64x64": (8.36, 28.0), "fakeregfile_128x64": (8.36, 33.6)}
    banks = [(x, x + sizes[master][0]) for _, master, x, _ in macros]

    # Power of the standard cells by place
    cells = []
    for name, (x, y) in places.items():
        if name in power and power[name] > 0:
            cells.append((x, y, power[name]))
    if not cells:
        print("HOT WINDOW FAIL: no instance of the power table is placed in the DEF")
        return 1

    low, high = args.spine
    y = (low + high) / 2 - args.size / 2
    results = []
    x, end = (args.column[0], args.column[1]) if args.column else (0.0, die[0])
    while x + args.size <= min(end, die[0] / 2):
        clear = all(x + args.size <= west or x >= east for west, east in banks)
        total = sum(p for cx, cy, p in cells if x <= cx < x + args.size and y <= cy < y + args.size)
        results.append((x, total, clear))
        x += args.step

    print("window west edge (um)  power (mW)  clear of the banks")
    for x, total, clear in results:
        print(f"{x:8.1f}  {total * 1e3:8.3f}  {'yes' if clear else 'no'}")
    candidates = [entry for entry in results if entry[2]]
    if not candidates:
        print("HOT WINDOW FAIL: no window west of centre is clear of the banks")
        return 1
    best = max(candidates, key=lambda entry: entry[1])
    print(f"HOT WINDOW: x {best[0]:.1f} to {best[0] + args.size:.1f} um, y {y:.1f} to {y + args.size:.1f} um, "
          f"{best[1] * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
