"""Check a level's abstract against its netlist and keep-out, and list its pins by edge."""

import argparse
import re
import sys
from collections import defaultdict

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def read_lef(path):
    macro = {"pins": {}, "obs": []}
    pin = None
    in_obs = False
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            macro["name"] = words[1]
        elif key == "SIZE" and "name" in macro:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"use": "SIGNAL", "rects": []}
            macro["pins"][words[1]] = pin
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            rect = (layer, *map(float, words[1:5]))
            if in_obs:
                macro["obs"].append(rect)
            elif pin is not None:
                pin["rects"].append(rect)
        elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
    return macro


def netlist_ports(path, module):
    text = open(path).read()
    body = re.search(r"module\s+" + re.escape(module) + r"\s*\((.*?)\);(.*?)endmodule", text, re.S)
    ports = set()
    if body is None:
        return ports
    for direction in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body.group(2), re.M):
        for name in direction.group(5).split(","):
            name = name.strip()
            if direction.group(2):
                high, low = int(direction.group(3)), int(direction.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    return ports


def edge(rect, size):
    _, x1, y1, x2, y2 = rect
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    gaps = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
    return min(gaps, key=gaps.get)


def overlaps(rect, box):
    _, x1, y1, x2, y2 = rect
    return x1 < box[2] and x2 > box[0] and y1 < box[3] and y2 > box[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--keepout", help="file of 'x1 y1 x2 y2 LAYER...' lines in um")
    args = parser.parse_args()

    macro = read_lef(args.lef)
    faults = []
    if macro.get("name") != args.macro:
        faults.append(f"macro is {macro.get('name')}, not {args.macro}")
    size = macro.get("size", (0.0, 0.0))
    print(f"{args.macro}: {size[0]:.3f} x {size[1]:.3f} um")

    # Supply pins
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            faults.append(f"no {name} pin")
            continue
        layers = sorted({rect[0] for rect in pin["rects"]})
        print(f"{name}: {use.lower()}, {len(pin['rects'])} shapes on {' '.join(layers)}")
        if pin["use"] != use:
            faults.append(f"{name} is USE {pin['use']}, not {use}")
        if layers != [args.supply_layer]:
            faults.append(f"{name} has shapes on {' '.join(layers) or 'no layer'}, not {args.supply_layer} alone")

    # Signal pins against the netlist's ports
    signals = {name: pin for name, pin in macro["pins"].items() if name not in SUPPLIES}
    ports = netlist_ports(args.netlist, args.macro)
    for name in sorted(ports - set(signals)):
        faults.append(f"port {name} has no pin")
    for name in sorted(set(signals) - ports):
        faults.append(f"pin {name} is no port of the netlist")
    groups = defaultdict(lambda: {"count": 0, "edges": set(), "layers": set()})
    for name, pin in signals.items():
        if not pin["rects"]:
            faults.append(f"pin {name} has no shape")
            continue
        group = groups[re.sub(r"\[\d+\]$", "", name)]
        group["count"] += 1
        group["edges"].update(edge(rect, size) for rect in pin["rects"])
        group["layers"].update(rect[0] for rect in pin["rects"])
    print(f"signal pins: {len(signals)}, netlist ports: {len(ports)}")
    for name in sorted(groups, key=lambda item: (sorted(groups[item]["edges"]), item)):
        group = groups[name]
        print(f"  {name:<16} {group['count']:>4}  {' '.join(sorted(group['edges'])):<12} {' '.join(sorted(group['layers']))}")

    # Keep-out: nothing of the block's on the layers that it blocks
    if args.keepout:
        for line in open(args.keepout):
            words = line.split()
            if not words:
                continue
            box = tuple(map(float, words[:4]))
            blocked = set(words[4:])
            inside = [rect for rect in macro["obs"] if rect[0] in blocked and overlaps(rect, box)]
            for pin in macro["pins"].values():
                inside += [rect for rect in pin["rects"] if rect[0] in blocked and overlaps(rect, box)]
            print(f"keep-out {box[0]:.3f} {box[1]:.3f} to {box[2]:.3f} {box[3]:.3f} um on {' '.join(sorted(blocked))}: "
                  f"{len(inside)} shapes of the block inside")
            for rect in inside[:5]:
                faults.append(f"{rect[0]} shape {rect[1:]} inside the keep-out")

    for fault in faults:
        print(f"LEF FAIL {args.macro}: {fault}")
    if faults:
        return 1
    print(f"LEF PASS {args.macro}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
