#!/usr/bin/env python3
"""Top power from a sign-off power run, by group of cells and by place."""
import argparse
import collections
import re
import sys

GROUPS = ["clock network", "registers", "combinational logic", "hold buffers",
          "scan-enable buffers", "register files", "tiles"]


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        name_at = header.index("instance")
        cell_at = header.index("cell")
        total_at = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[name_at]] = (fields[cell_at], float(fields[total_at]))
    return power


def read_netlist(path):
    """Each instance's cell and its pin to net map, from a flat Verilog netlist."""
    text = open(path).read()
    start = text.index(";", text.index("module "))
    body = text[start:text.index("endmodule", start)]
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)")
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\").replace("\\", "")
        instances[name] = (cell, {p: n.lstrip("\\").strip() for p, n in pin.findall(pins)})
    return instances


def trace(instances, roots, through):
    """Instances that a net tree from the roots passes through, by the cells that `through` accepts."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin_name, net in pins.items():
            if pin_name not in ("Y", "GCLK", "Q", "QN"):
                loads[net].append(name)
    found = set()
    nets = list(roots)
    while nets:
        net = nets.pop()
        for name in loads.get(net, []):
            cell, pins = instances[name]
            if name in found or not through(cell):
                continue
            found.add(name)
            nets.extend(pins[p] for p in ("Y", "GCLK") if p in pins)
    return found


def read_places(path):
    places = {}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                continue
            match = pattern.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units,
                                                            int(match.group(4)) / units)
    return places


def group_of(name, cell, clock, scan):
    if cell.startswith("fakeregfile"):
        return "register files"
    if cell == "jet_tile":
        return "tiles"
    if name in clock:
        return "clock network"
    if name in scan:
        return "scan-enable buffers"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(S?DF|DH|DLL|ASYNC)", cell):
        return "registers"
    return "combinational logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro", action="append", default=[], metavar="CELL=MW",
                        help="power added to every instance of CELL, as sign-off adds it")
    parser.add_argument("--spine", nargs=2, type=float, required=True, help="spine's low and high y in um")
    parser.add_argument("--columns", nargs="+", type=float, required=True,
                        help="x in um where the columns meet, west to east")
    parser.add_argument("--top", type=int, default=12, help="largest instances to list")
    args = parser.parse_args()

    power = read_power(args.power)
    added = {}
    for entry in args.macro:
        cell, value = entry.split("=")
        added[cell] = float(value) * 1e-3
    instances = read_netlist(args.netlist)
    places = read_places(args.layout)

    buffer = lambda cell: re.match(r"(BUF|INV|HB)", cell) is not None
    clock = trace(instances, ["clk", "ring_clk"], lambda cell: buffer(cell) or cell.startswith("ICG"))
    scan = trace(instances, ["scan_en"], buffer)
    if not clock or not places:
        print("POWER BREAKDOWN FAIL: no clock tree in the netlist or no placed instance in the DEF")
        return 1

    # Groups and places
    by_group = collections.defaultdict(lambda: [0, 0.0])
    by_place = collections.defaultdict(float)
    sizes = []
    low, high = args.spine
    unplaced = 0
    for name, (cell, watts) in power.items():
        watts += added.get(cell, 0.0)
        if watts <= 0:
            continue
        group = group_of(name, cell, clock, scan)
        by_group[group][0] += 1
        by_group[group][1] += watts
        sizes.append((watts, name, cell, group))
        if name not in places:
            unplaced += 1
            continue
        x, y = places[name]
        column = sum(x >= edge for edge in args.columns)
        row = "north tiles" if y >= high else "south tiles" if y < low else "spine"
        by_place[(row, column)] += watts
    total = sum(watts for _, watts in by_group.values())
    if unplaced > len(sizes) // 100:
        print(f"POWER BREAKDOWN FAIL: {unplaced} of {len(sizes)} powered instances are not in the DEF")
        return 1

    print(f"total {total * 1e3:.2f} mW, {len(clock)} clock cells, {len(scan)} scan-enable buffers traced")
    if unplaced:
        print(f"note: {unplaced} powered instances are not placed in the DEF and have no place")
    print("\ngroup                 instances   power (mW)   share")
    for group in GROUPS:
        count, watts = by_group.get(group, [0, 0.0])
        print(f"{group:22s} {count:8d} {watts * 1e3:12.3f} {100 * watts / total:6.1f}%")
    print("\nplace         " + "".join(f"  column {c}" for c in range(len(args.columns) + 1)))
    for row in ("north tiles", "spine", "south tiles"):
        print(f"{row:12s}" + "".join(f"{by_place[(row, c)] * 1e3:10.3f}" for c in range(len(args.columns) + 1)))
    print("\nlargest instances")
    for watts, name, cell, group in sorted(sizes, reverse=True)[:args.top]:
        print(f"{watts * 1e3:8.3f} mW  {name}  {cell}  ({group})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
