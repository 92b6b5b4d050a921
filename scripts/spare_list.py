#!/usr/bin/env python3
"""Spare cells of a layout: a list for the chip team's ECOs and the spread of the groups."""

import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
GROUP = Counter({"INVx2": 2, "BUFx4": 2, "NAND2x1": 2, "NOR2x1": 2, "AND2x2": 1, "OR2x2": 1, "AOI21x1": 1,
                 "OAI21x1": 1, "AOI22x1": 1, "OAI22x1": 1, "XOR2x1": 1, "AO22x1": 1, "SDFHx1": 2, "TIELOx1": 1,
                 "TIEHIx1": 1})
REACH_UM = 50.0
FAR_UM = 25.0


PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")


def read_def(path):
    units = None
    spares = []
    cells = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS "):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master, status, x, y, orient = match.groups()
            spare = SPARE.match(name.replace("\\", ""))
            if not spare and "ASAP7" in master and not PHYSICAL.match(master):
                cells.append((int(x), int(y)))
            if spare:
                spares.append({
                    "instance": name.replace("\\", ""), "group": int(spare.group(1)), "kind": spare.group(2),
                    "master": master, "status": status, "x": int(x), "y": int(y), "orient": orient,
                })
    if units is None:
        sys.exit(f"spare_list: no UNITS line in {path}")
    if not in_components:
        sys.exit(f"spare_list: no COMPONENTS section in {path}")
    return units, spares, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--used", help="instances that a change uses: a text file, one a line with what each does, "
                        "or the metal-only ECO's choice (.json)")
    parser.add_argument("--expect-groups", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, spares, cells = read_def(args.def_path)
    used = {}
    if args.used and args.used.endswith(".json"):
        # The metal-only ECO's choice: each cone cell or register on a spare, and the buffers
        with open(args.used) as handle:
            choice = json.load(handle)
        for cell, spare in choice["cells"].items():
            name = cell.replace("\\", "").split("$")[0]
            used[spare] = f"register {name}" if not name.startswith("_") else f"gate {name} of the change's cone"
        for spare in choice["buffers"]:
            used[spare] = "buffer on a wire of the change"
    elif args.used:
        with open(args.used) as handle:
            for line in handle:
                fields = line.split(None, 1)
                if fields:
                    used[fields[0]] = fields[1].strip() if len(fields) > 1 else "used"
        unknown = sorted(set(used) - {spare["instance"] for spare in spares})
        if unknown:
            sys.exit(f"spare_list: {len(unknown)} used instances are no spares of the layout, first {unknown[0]}")

    groups = defaultdict(list)
    for spare in spares:
        groups[spare["group"]].append(spare)
    if len(groups) != args.expect_groups:
        sys.exit(f"spare_list: {len(groups)} spare groups in {args.def_path}, expected {args.expect_groups}")
    for group, members in sorted(groups.items()):
        kinds = Counter(item["master"].split("_")[0] for item in members)
        if kinds != GROUP:
            sys.exit(f"spare_list: group {group} holds {dict(kinds)}, not the plan's mix")
    loose = [spare["instance"] for spare in spares if spare["status"] != "FIXED"]
    if loose:
        sys.exit(f"spare_list: {len(loose)} spares are not fixed, first {loose[0]}")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["instance", "group", "cell", "x_um", "y_um", "orientation", "use"])
        for spare in sorted(spares, key=lambda item: (item["group"], item["instance"])):
            writer.writerow([spare["instance"], spare["group"], spare["master"], f"{spare['x'] / units:.3f}",
                             f"{spare['y'] / units:.3f}", spare["orient"], used.get(spare["instance"], "free")])

    kinds = Counter(spare["master"] for spare in spares)
    taken = Counter(spare["master"] for spare in spares if spare["instance"] in used)
    print(f"{len(spares)} spare cells in {len(groups)} groups, {len(used)} used, list in {args.out}")
    for master, count in sorted(kinds.items()):
        print(f"  {master:24s} {count:5d} {taken[master]:5d} used")

    # Distance from every placed logic cell of the layout to the nearest group's centre
    centres = []
    for members in groups.values():
        centres.append((sum(item["x"] for item in members) / len(members) / units,
                        sum(item["y"] for item in members) / len(members) / units))
    distances = sorted(min(math.hypot(x / units - cx, y / units - cy) for cx, cy in centres) for x, y in cells)
    if not distances:
        sys.exit(f"spare_list: no logic cells in {args.def_path}")
    print(f"distance of the {len(distances)} logic cells to the nearest group: median {distances[len(distances) // 2]:.1f} um, "
          f"99% within {distances[int(0.99 * (len(distances) - 1))]:.1f} um, farthest {distances[-1]:.1f} um")
    beyond = sum(distance > FAR_UM for distance in distances)
    print(f"{beyond} logic cells lie farther than {FAR_UM:.0f} um from a group")
    within = sorted(sum(math.hypot(x / units - cx, y / units - cy) <= REACH_UM for cx, cy in centres) for x, y in cells)
    print(f"groups within {REACH_UM:.0f} um of a logic cell: at least {within[int(0.01 * (len(within) - 1))]} "
          f"for 99% of the cells, at least {within[0]} for every cell")

if __name__ == "__main__":
    main()
