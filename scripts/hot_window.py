#!/usr/bin/env python3
"""Hottest 25 um window of the spine west of centre, from a sign-off power run."""

import argparse
import re
import sys

MACRO_SIZES = {"fakeregfile_64x64": (8.36, 28.0), "fakeregfile_128x64": (8.36, 33.6)}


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
    """Placed standard cells (x, y in um), the register files, and the die size."""
    cells = {}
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
                    if master in MACRO_SIZES:
                        macros.append((name, master, x, y))
                    elif master != "jet_tile":
                        cells[name] = (x, y)
    return cells, macros, die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spine", nargs=2, type=float, required=True, help="spine's low and high y in um")
    parser.add_argument("--trunk", type=float, required=True, help="y in um of the clock trunk's row")
    parser.add_argument("--size", type=float, default=25.0)
    parser.add_argument("--step", type=float, default=2.5)
    parser.add_argument("--y-step", type=float, help="also step the window's height by this much")
    parser.add_argument("--halo", type=float, default=1.0, help="clearance to a bank and to the trunk row")
    args = parser.parse_args()

    power = read_power(args.power)
    cells, macros, die = read_def(args.layout)
    if die is None or not macros:
        print("HOT WINDOW FAIL: no die area or no register files in the DEF")
        return 1

    # x ranges of the register files, widened by the halo
    banks = [(x - args.halo, x + MACRO_SIZES[master][0] + args.halo) for _, master, x, _ in macros]

    heated = [(x, y, power[name]) for name, (x, y) in cells.items() if power.get(name, 0) > 0]
    if not heated:
        print("HOT WINDOW FAIL: no instance of the power table is placed in the DEF")
        return 1
    unplaced = sum(1 for name in power if power[name] > 0 and name not in cells)

    # Window heights: centred on the spine, or stepped over it below and above the trunk row
    low, high = args.spine
    heights = [(low + high) / 2 - args.size / 2]
    if args.y_step:
        y = low
        while y + args.size <= high:
            heights.append(y)
            y += args.y_step

    results = []
    for y in heights:
        trunk_clear = y + args.size + args.halo <= args.trunk or y >= args.trunk + args.halo
        x = 0.0
        while x + args.size <= die[0] / 2:
            bank_clear = all(x + args.size <= west or x >= east for west, east in banks)
            total = sum(p for cx, cy, p in heated if x <= cx < x + args.size and y <= cy < y + args.size)
            results.append((x, y, total, bank_clear, trunk_clear))
            x += args.step

    print(f"standard cells with power: {len(heated)} placed, {unplaced} not in the DEF")
    print("window x (um)  window y (um)  power (mW)  clear of banks  clear of trunk")
    for x, y, total, bank_clear, trunk_clear in results:
        print(f"{x:8.1f}  {y:8.2f}  {total * 1e3:8.3f}  {'yes' if bank_clear else 'no':>3}  {'yes' if trunk_clear else 'no':>3}")
    candidates = [entry for entry in results if entry[3] and entry[4]]
    if not candidates:
        print("HOT WINDOW FAIL: no window west of centre is clear of the banks and the trunk")
        return 1
    best = max(candidates, key=lambda entry: entry[2])
    print(f"HOT WINDOW: x {best[0]:.1f} to {best[0] + args.size:.1f} um, y {best[1]:.2f} to {best[1] + args.size:.2f} um, "
          f"{best[2] * 1e3:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
