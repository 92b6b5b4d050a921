#!/usr/bin/env python3
"""Fan-in cones of a functional ECO: the patched netlist's new registers and changed outputs."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import connect, parse  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_(R|L|SL)$")
TIE = re.compile(r"^TIE(HI|LO)x1_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$")
MACROS = ("jet_tile", "fakeregfile_64x64", "fakeregfile_128x64")


def load(path, top, library=None):
    modules = parse(path)
    if top not in modules:
        sys.exit(f"eco_cone: no module {top} in {path}")
    module = modules[top]
    connect(module, library or {})
    return module


# The layout database keeps the brackets of a flattened name escaped
def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def driver(module, net):
    found = module.drivers.get(net, [])
    if len(found) > 1:
        sys.exit(f"eco_cone: net {net} has {len(found)} drivers")
    return found[0] if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="synthesised netlist of the patched RTL")
    parser.add_argument("--release", required=True, help="synthesised netlist of the release's RTL")
    parser.add_argument("--top", default="jet_builder")
    parser.add_argument("--prefix", default="eco_number", help="name of the new cells and nets")
    parser.add_argument("--references", type=int, default=64, help="clock references of a new register")
    parser.add_argument("--out", required=True, help="list of edits, read by the ECO stage")
    parser.add_argument("--library", action="append", default=[],
                        help="netlist whose modules give the pin directions of blocks, such as the tile's")
    arguments = parser.parse_args()

    library = {}
    for path in arguments.library:
        library.update(parse(path))
    patched = load(arguments.patched, arguments.top, library)
    release = load(arguments.release, arguments.top, library)

    def sequential(module, name):
        return SEQUENTIAL.match(module.instances[name][0]) is not None

    # Registers and outputs that the patch changes
    new_registers = sorted(name for name in patched.instances
                           if sequential(patched, name) and name not in release.instances)
    gone = sorted(name for name in release.instances
                  if sequential(release, name) and name not in patched.instances)
    if gone:
        sys.exit(f"eco_cone: the patch removes registers, which this stage does not handle: {gone[:5]}")
    if not new_registers:
        sys.exit("eco_cone: the patched netlist has no new register")
    for name in new_registers:
        if not PLAIN_FLOP.match(patched.instances[name][0]):
            sys.exit(f"eco_cone: new register {name} is a {patched.instances[name][0]}, not a plain flop")

    outputs = [net for net, direction in patched.ports.items() if direction == "output"]
    output_bits = []
    for name in outputs:
        if name in patched.ranges:
            high, low = patched.ranges[name]
            step = -1 if high >= low else 1
            output_bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            output_bits.append(name)
    changed_outputs = []
    for bit in output_bits:
        before = driver(release, bit)
        after = driver(patched, bit)
        tied_before = before is not None and TIE.match(release.instances[before[0]][0]) is not None
        tied_after = after is not None and TIE.match(patched.instances[after[0]][0]) is not None
        if tied_before and not tied_after:
            changed_outputs.append(bit)
        elif tied_after and not tied_before:
            sys.exit(f"eco_cone: output {bit} becomes constant, which this stage does not handle")

    # Cones, traced back to registers of the release, input ports and tie cells
    inputs = {net for net, direction in patched.ports.items() if direction == "input"}
    input_bits = set()
    for name in inputs:
        if name in patched.ranges:
            high, low = patched.ranges[name]
            step = -1 if high >= low else 1
            input_bits |= {f"{name}[{index}]" for index in range(high, low + step, step)}
        else:
            input_bits.add(name)

    cells = {}
    net_names = {}
    edits = []
    pending = []

    def new_net(net):
        if net not in net_names:
            net_names[net] = f"{arguments.prefix}_net{len(net_names)}"
            edits.append(f"net {net_names[net]}")
        return net_names[net]

    def take(name):
        if name in cells:
            return
        master, pins = patched.instances[name]
        if PLAIN_FLOP.match(master):
            size, vt = PLAIN_FLOP.match(master).groups()
            cells[name] = layout_name(name)
            edits.append(f"register {cells[name]} SDFHx{size}_ASAP7_75t_{vt}")
        else:
            cells[name] = f"{arguments.prefix}_cell{len(cells)}"
            edits.append(f"cell {cells[name]} {master}")
        pending.append(name)

    for name in new_registers:
        take(name)
    for bit in changed_outputs:
        take(driver(patched, bit)[0])

    while pending:
        name = pending.pop(0)
        master, pins = patched.instances[name]
        for pin, nets in sorted(pins.items()):
            if len(nets) != 1:
                sys.exit(f"eco_cone: pin {name}/{pin} has {len(nets)} bits")
            net = nets[0]
            cell = cells[name]
            if net.startswith("const:"):
                sys.exit(f"eco_cone: pin {name}/{pin} is tied to a constant in the netlist")
            if pin == "CLK" and PLAIN_FLOP.match(master):
                continue
            source = driver(patched, net)
            if source is not None and source[0] == name:
                # output pin of this cell
                if net in changed_outputs:
                    edits.append(f"pin {cell} {pin} port {net}")
                else:
                    edits.append(f"pin {cell} {pin} net {new_net(net)}")
                continue
            if net in input_bits:
                edits.append(f"pin {cell} {pin} port {net}")
                continue
            if net in changed_outputs:
                # the cone reads back one of its own outputs
                edits.append(f"pin {cell} {pin} port {net}")
                continue
            if source is None:
                sys.exit(f"eco_cone: net {net} at {name}/{pin} has no driver")
            source_name, source_pin = source
            source_master = patched.instances[source_name][0]
            if source_name in new_registers or not (SEQUENTIAL.match(source_master) or source_master in MACROS):
                take(source_name)
                edits.append(f"pin {cell} {pin} net {new_net(net)}")
            elif source_name in release.instances:
                edits.append(f"pin {cell} {pin} tap {layout_name(source_name)} {source_pin}")
            else:
                sys.exit(f"eco_cone: {name}/{pin} is driven by {source_name}, which the release lacks")

    # Clock references: registers of the release on the new register's clock net, those with
    # the longest common name first
    for name in new_registers:
        clock = patched.instances[name][1]["CLK"][0]
        candidates = [load_name for load_name, pin in patched.loads.get(clock, [])
                      if pin == "CLK" and load_name in release.instances and load_name not in new_registers
                      and PLAIN_FLOP.match(patched.instances[load_name][0])]
        if not candidates:
            sys.exit(f"eco_cone: no register of the release shares the clock of {name}")
        candidates.sort(key=lambda other: (-len(os.path.commonprefix([name, other])), other))
        edits.append(f"clock {layout_name(name)} " + " ".join(layout_name(other) for other in candidates[:arguments.references]))

    for bit in changed_outputs:
        edits.append(f"untie {bit}")

    masters = Counter(patched.instances[name][0] for name in cells)
    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by scripts/eco_cone.py from {arguments.patched} and {arguments.release}\n")
        for line in edits:
            handle.write(line + "\n")
    print(f"eco_cone: {len(new_registers)} new registers, {len(changed_outputs)} changed outputs "
          f"({' '.join(changed_outputs)})")
    print(f"eco_cone: {len(cells)} cells, {len(net_names)} new nets, "
          f"{sum(1 for line in edits if ' tap ' in line)} taps on the release's registers, "
          f"{sum(1 for line in edits if ' port ' in line)} port pins")
    for master, count in sorted(masters.items()):
        print(f"eco_cone:   {count:4d} {master}")


if __name__ == "__main__":
    main()
