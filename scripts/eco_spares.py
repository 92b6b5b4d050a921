#!/usr/bin/env python3
"""Metal-only ECO on spare cells: the cone as a module for synthesis, and the choice of spares."""

import argparse
import gzip
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wires import Def, Graph, Lef, centre, path_elements, pin_nodes, terminal_name, terminal_shapes  # noqa: E402
from scan_chains import parse  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")


def fail(text):
    sys.exit(f"eco_spares: {text}")


# Liberty functions of the cells that the cone uses
def functions(paths, wanted):
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)", text):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", pin.group(2))
                if direction and direction.group(1) == "output" and function:
                    pins[pin.group(1)] = function.group(1)
            found[name] = pins
    missing = sorted(set(wanted) - set(found))
    if missing:
        fail(f"no Liberty function for {missing}")
    return found


def verilog(expression, names):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: names[m.group(1)], text)


# The edit list of eco_cone.py
def read_cone(path):
    cone = {"registers": {}, "cells": {}, "pins": [], "clock": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "register":
                cone["registers"][words[1]] = words[2]
            elif words[0] == "cell":
                cone["cells"][words[1]] = words[2]
            elif words[0] == "pin":
                cone["pins"].append(words[1:])
            elif words[0] == "clock":
                cone["clock"][words[1]] = words[2:]
    return cone


def module_step(arguments):
    cone = read_cone(arguments.cone)
    masters = sorted(set(cone["cells"].values()))
    table = functions(arguments.liberty, masters)

    ports = {}
    port_of = {}

    def port(kind, key, direction):
        if (kind, key) not in port_of:
            name = f"{kind}{len([p for p in ports.values() if p['kind'] == kind])}"
            ports[name] = {"kind": kind, "key": key, "direction": direction}
            port_of[(kind, key)] = name
        return port_of[(kind, key)]

    # Each net of the cone gets one name: a port where it leaves or enters the logic
    driver_of = {}
    net_name = {}
    register_pins = defaultdict(dict)
    for cell, pin, what, *target in cone["pins"]:
        key = target[0] if what in ("net", "port") else f"{target[0]}/{target[1]}"
        if cell in cone["registers"]:
            register_pins[cell][pin] = (what, key)
    for register, pins in register_pins.items():
        what, key = pins["QN"]
        net_name[key] = port("q", register, "input")
        what, key = pins["D"]
        if what == "net":
            net_name.setdefault(key, port("d", register, "output"))
    lines = []
    inputs = {}
    driven_ports = {target[0] for cell, pin, what, *target in cone["pins"]
                    if what == "port" and cell in cone["cells"] and pin in table[cone["cells"][cell]]}
    for cell, pin, what, *target in cone["pins"]:
        if cell in cone["registers"]:
            continue
        key = target[0] if what in ("net", "port") else f"{target[0]}/{target[1]}"
        if what == "tap":
            inputs[(cell, pin)] = port("tap", key, "input")
        elif what == "port" and pin not in table[cone["cells"][cell]]:
            if key in driven_ports:
                inputs[(cell, pin)] = port("output", key, "output")
            else:
                inputs[(cell, pin)] = port("input", key, "input")
        elif what == "port":
            driver_of[(cell, pin)] = port("output", key, "output")
        else:
            if pin in table[cone["cells"][cell]]:
                driver_of[(cell, pin)] = net_name.setdefault(key, f"w_{key}")
            else:
                inputs[(cell, pin)] = net_name.setdefault(key, f"w_{key}")
    # A register's D straight from another register's QN or from a tap gets an assign of its own
    extra = []
    for register, pins in register_pins.items():
        what, key = pins["D"]
        if what == "tap":
            extra.append(f"  assign {port('d', register, 'output')} = {port('tap', key, 'input')};")
        elif net_name.get(key) != port("d", register, "output"):
            extra.append(f"  assign {port('d', register, 'output')} = {net_name[key]};")
    for cell, master in sorted(cone["cells"].items()):
        pins = {pin: name for (owner, pin), name in inputs.items() if owner == cell}
        for output, function in table[master].items():
            if (cell, output) not in driver_of:
                continue
            lines.append(f"  assign {driver_of[(cell, output)]} = {verilog(function, pins)};")
    wires = sorted({name for name in list(driver_of.values()) + list(inputs.values())
                    if name.startswith("w_")})
    with open(arguments.out, "w") as handle:
        handle.write(f"// Combinational cone of {arguments.cone}, written by scripts/eco_spares.py\n")
        names = sorted(ports, key=lambda name: (ports[name]["direction"], name))
        handle.write(f"module eco_cone (\n")
        handle.write(",\n".join(f"  {ports[name]['direction']} logic {name}" for name in names))
        handle.write("\n);\n\n")
        for wire in wires:
            handle.write(f"  logic {wire};\n")
        handle.write("\n" + "\n".join(lines + extra) + "\n\nendmodule\n")
    with open(arguments.map, "w") as handle:
        json.dump({"ports": ports, "registers": cone["registers"], "clock": cone["clock"]}, handle,
                  indent=1, sort_keys=True)
    counts = Counter(ports[name]["kind"] for name in ports)
    print(f"eco_spares: cone module with {len(lines)} gates, "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))


# Spares and the pins of the base layout
class Layout:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.net_of = {}
        for net in design.nets:
            for conn in net.conns:
                self.net_of[conn] = net.name
        self.spares = {}
        for name, (master, origin, orient, status) in design.components.items():
            match = SPARE.match(name)
            if match:
                self.spares[name] = {"master": master, "group": int(match.group(1)), "kind": match.group(2)}
        self.pin_cache = {}

    def point(self, inst, pin):
        key = (inst, pin)
        if key not in self.pin_cache:
            x, y = centre(terminal_shapes(self.design, self.lef, inst, pin))
            self.pin_cache[key] = (x / self.design.dbu, y / self.design.dbu)
        return self.pin_cache[key]

    def free(self, inst):
        """A spare is free while every input it has is on its group's low tie."""
        tie = f"spare_{self.spares[inst]['group']}_tie_low"
        master = self.spares[inst]["master"]
        if master.startswith("TIE"):
            return False
        pins = [pin for pin in ("A", "B", "A1", "A2", "B1", "B2", "C", "D")
                if pin in self.lef.macros[master]["pins"]]
        return all(self.net_of.get((inst, pin)) == tie for pin in pins)

    def buffer_tree(self, net_name):
        """The net and the nets behind buffers on it, as eco_number.tcl follows them."""
        nets = [net_name]
        for name in nets:
            for inst, pin in self.design.index[name].conns:
                if inst == "PIN" or pin != "A":
                    continue
                master = self.design.components[inst][0]
                if re.match(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_[A-Z]+$", master) and not inst.startswith("spare_"):
                    out = self.net_of.get((inst, "Y"))
                    if out and out not in nets:
                        nets.append(out)
        return nets

    def clock_root(self, inst):
        """The clock port that reaches a flop through buffers and inverters alone, or None
        behind a clock gate."""
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            conns = self.design.index[net].conns
            port = next((pin for owner, pin in conns if owner == "PIN"), None)
            if port is not None:
                return port
            source = self.driver(net)
            if source is None:
                return None
            master = self.design.components[source[0]][0]
            if not re.match(r"^(BUF|HB|CKINV|INV)\w*_ASAP7_75t_[A-Z]+$", master):
                return None
            net = self.net_of.get((source[0], "A"))
        return None

    def driver(self, net_name):
        for inst, pin in self.design.index[net_name].conns:
            if inst == "PIN":
                continue
            master = self.design.components[inst][0]
            if pin in self.lef.macros[master]["outputs"]:
                return inst, pin
        return None


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def span(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


# Kinds of the spare groups that a change can wire up
SPARE_KINDS = {"INVx2", "BUFx4", "NAND2x1", "NOR2x1", "AND2x2", "OR2x2", "AOI21x1", "OAI21x1",
               "AOI22x1", "OAI22x1", "XOR2x1", "AO22x1", "SDFHx1"}


def high_ties(design, lef, layout, top_layer):
    """The free spares whose tie wiring would lose a shape above the router's layers, which
    would change a mask that the change otherwise leaves alone."""
    allowed = lef.routing[:lef.routing.index(top_layer) + 1]
    found = set()
    for inst, spare in layout.spares.items():
        if not layout.free(inst):
            continue
        net = design.index[f"spare_{spare['group']}_tie_low"]
        graph = Graph(net, lef)
        removed = {conn for conn in net.conns if conn[0] == inst}
        remaining = [conn for conn in net.conns if conn not in removed]
        shapes = {terminal_name(conn): terminal_shapes(design, lef, *conn) for conn in remaining}
        nodes = pin_nodes(graph, shapes)
        alive = graph.prune(set().union(*nodes.values()))
        for number in set(range(len(graph.paths))) - alive:
            layers = set()
            for element in path_elements(graph.paths[number], lef):
                layers |= set(element[3]) if element[0] == "via" else {element[1]}
            if layers - set(allowed):
                found.add(inst)
                break
    return found


def held_losses(design, lef, net_name, removed, top_layer):
    """The spares whose pins lead the trimmed tie wiring of a net above the top layer."""
    allowed = lef.routing[:lef.routing.index(top_layer) + 1]
    net = design.index[net_name]
    graph = Graph(net, lef)
    remaining = [conn for conn in net.conns if conn not in removed]
    shapes = {terminal_name(conn): terminal_shapes(design, lef, *conn) for conn in remaining}
    alive = graph.prune(set().union(*pin_nodes(graph, shapes).values()))
    lost = False
    for number in set(range(len(graph.paths))) - alive:
        for element in path_elements(graph.paths[number], lef):
            layers = set(element[3]) if element[0] == "via" else {element[1]}
            lost = lost or bool(layers - set(allowed))
    return {inst for inst, pin in removed} if lost else set()


def assign_step(arguments, excluded=frozenset(), cache={}):
    if "base" not in cache:
        base = Def(arguments.base)
        lef = Lef(arguments.lef, base.dbu)
        lef.add_def_vias(base.vias)
        layout = Layout(base, lef)
        cache.update(base=base, lef=lef, layout=layout, high=high_ties(base, lef, layout, arguments.top_layer))
    base, lef, layout = cache["base"], cache["lef"], cache["layout"]
    with open(arguments.map) as handle:
        meaning = json.load(handle)
    ports = meaning["ports"]
    modules = parse(arguments.mapped)
    if "eco_cone" not in modules:
        fail(f"no module eco_cone in {arguments.mapped}")
    mapped = modules["eco_cone"]
    # A spare whose tie wiring reaches above the top layer is left out, as are those of a group
    # whose spares together would trim such wiring (found in an earlier pass)
    banned = cache["high"] | set(excluded)

    # Objects to place: the mapped gates and the new registers, each on a spare of its own master
    objects = {}
    for name, (cell, pins) in mapped.instances.items():
        if cell == "assign":
            continue
        kind = cell.split("_ASAP7")[0]
        if kind not in SPARE_KINDS or kind == "SDFHx1":
            fail(f"mapped cell {name} is a {cell}, which no spare group has")
        objects[name] = {"kind": kind, "pins": {pin: nets[0] for pin, nets in pins.items()}}
    for register in sorted(meaning["registers"]):
        q = next(port for port, item in ports.items() if item["kind"] == "q" and item["key"] == register)
        d = next(port for port, item in ports.items() if item["kind"] == "d" and item["key"] == register)
        objects[register] = {"kind": "SDFHx1", "pins": {"QN": q, "D": d}}
    assigns = {pins["Y"]: pins["A"] for name, (cell, pins) in mapped.instances.items() if cell == "assign"}

    def resolve(net):
        while net in assigns:
            net = assigns[net]
        return net

    # Nets of the cone: each has one driver and some loads, among objects and fixed pins
    nets = defaultdict(lambda: {"driver": None, "loads": []})
    for name, item in objects.items():
        for pin, net in item["pins"].items():
            net = resolve(net)
            output = pin in ("Y", "QN")
            if output:
                nets[net]["driver"] = (name, pin)
            else:
                nets[net]["loads"].append((name, pin))
    fixed = {}
    for port, item in ports.items():
        net = resolve(port)
        if item["kind"] == "tap":
            inst, pin = item["key"].rsplit("/", 1)
            if (inst, pin) not in layout.net_of:
                fail(f"tap {item['key']} is not a pin of the base layout")
            fixed[("tap", port)] = layout.point(inst, pin)
            nets[net]["driver"] = ("tap", port)
        elif item["kind"] == "output":
            fixed[("port", port)] = layout.point("PIN", item["key"])
            nets[net]["loads"].append(("port", port))
        elif item["kind"] == "input":
            fail(f"the cone reads input port {item['key']}, which this stage does not handle")

    spares_by_kind = defaultdict(list)
    for inst, spare in layout.spares.items():
        kind = spare["master"].split("_ASAP7")[0]
        if kind in SPARE_KINDS and layout.free(inst) and inst not in banned:
            # the new registers are on the free core clock, so flops on ring_clk or behind a
            # clock gate do not serve
            if kind == "SDFHx1" and layout.clock_root(inst) != arguments.clock:
                continue
            spares_by_kind[kind].append(inst)
    need = Counter(item["kind"] for item in objects.values())
    for kind, count in need.items():
        if count > len(spares_by_kind[kind]):
            fail(f"{count} {kind} needed, {len(spares_by_kind[kind])} free spares")

    place = {}

    def position(owner, pin):
        if owner in ("tap", "port"):
            return fixed[(owner, pin)]
        return layout.point(place[owner], pin)

    def net_cost(net):
        record = nets[net]
        points = [position(*pin) for pin in [record["driver"]] + record["loads"]
                  if pin is not None and (pin[0] in ("tap", "port") or pin[0] in place)]
        if len(points) < 2:
            return 0.0
        length = span(points)
        # Long wires cost more than their length: each needs buffers and adds delay
        owner = record["driver"][0] if record["driver"] else None
        limit = arguments.buffer_um if owner in objects and objects[owner]["kind"] == "BUFx4" else arguments.weak_um
        return length + max(0.0, length - limit) * 0.5

    nets_of = defaultdict(set)
    for net, record in nets.items():
        for pin in [record["driver"]] + record["loads"]:
            if pin is not None:
                nets_of[pin[0]].add(net)

    def cost_of(name):
        return sum(net_cost(net) for net in nets_of[name])

    # Start: each object at the free spare nearest the middle of its fixed neighbours
    taken = set()
    order = sorted(objects, key=lambda name: -len(nets_of[name]))
    for name in order:
        anchors = []
        for net in nets_of[name]:
            record = nets[net]
            for pin in [record["driver"]] + record["loads"]:
                if pin is not None and pin[0] in ("tap", "port"):
                    anchors.append(fixed[pin])
                elif pin is not None and pin[0] in place:
                    anchors.append(layout.point(place[pin[0]], pin[1]))
        if not anchors:
            # nothing placed beside it yet: start from the die's centre
            x1, y1, x2, y2 = base.die
            anchors = [((x1 + x2) / 2 / base.dbu, (y1 + y2) / 2 / base.dbu)]
        xs = sorted(a[0] for a in anchors)
        ys = sorted(a[1] for a in anchors)
        middle = (xs[len(xs) // 2], ys[len(ys) // 2])
        choices = [inst for inst in spares_by_kind[objects[name]["kind"]] if inst not in taken]
        best = min(choices, key=lambda inst: distance(layout.point(inst, next(iter(objects[name]["pins"]))), middle))
        place[name] = best
        taken.add(best)

    # Moves and swaps while they shorten the wires
    for sweep in range(20):
        better = 0
        for name in order:
            kind = objects[name]["kind"]
            here = place[name]
            current = cost_of(name)
            best_gain, best_move = 1e-6, None
            for inst in spares_by_kind[kind]:
                if inst == here:
                    continue
                other = next((o for o, spot in place.items() if spot == inst), None)
                before = current + (cost_of(other) if other else 0.0)
                place[name] = inst
                if other:
                    place[other] = here
                after = cost_of(name) + (cost_of(other) if other else 0.0)
                place[name] = here
                if other:
                    place[other] = inst
                if before - after > best_gain:
                    best_gain, best_move = before - after, (inst, other)
            if best_move:
                inst, other = best_move
                place[name] = inst
                if other:
                    place[other] = here
                better += 1
        if not better:
            break
    taken = set(place.values())

    # Connections in the base layout's names
    prefix = arguments.prefix
    new_nets = {}
    edits = []
    driver_pin = {}
    for net, record in nets.items():
        owner, pin = record["driver"]
        if owner == "tap":
            inst, tap_pin = ports[pin]["key"].rsplit("/", 1)
            driver_pin[net] = ("tap", layout.net_of[(inst, tap_pin)])
        elif objects[owner]["kind"] == "SDFHx1":
            driver_pin[net] = ("net", layout.net_of[(place[owner], "QN")])
        else:
            driver_pin[net] = ("new", (place[owner], pin))

    def load_pin(owner, pin):
        if owner == "port":
            return ("PIN", ports[pin]["key"])
        return (place[owner], pin)

    # Buffers: a wire longer than the limit is cut by spare buffers near the line to its far loads
    buffers = []
    free_buffers = [inst for inst in spares_by_kind["BUFx4"] if inst not in taken]

    def source_point(net):
        kind, value = driver_pin[net]
        if kind == "new":
            return layout.point(*value)
        if kind == "net":
            return layout.point(*layout.driver(value))
        return None

    def reach(owner):
        """How far a driver may take a wire unbuffered: a spare buffer the full length, an x2
        cell less, and x1 cells, flop outputs and the base's registers a short way, to keep the
        slew under the library's limit."""
        kind = objects[owner]["kind"] if owner in objects else None
        if kind == "BUFx4":
            return arguments.buffer_um
        if kind in ("INVx2", "AND2x2", "OR2x2"):
            return (arguments.buffer_um + arguments.weak_um) / 2
        return arguments.weak_um

    sources = []
    for net, record in sorted(nets.items()):
        loads = [load_pin(*pin) for pin in record["loads"]]
        kind, value = driver_pin[net]
        if kind == "tap":
            # each load joins the nearest net of the tapped signal's buffer tree
            tree = layout.buffer_tree(value)
            by_net = defaultdict(list)
            for load in loads:
                here = layout.point(*load)
                best = min(tree, key=lambda name: distance(layout.point(*layout.driver(name)), here))
                by_net[best].append(load)
            for name, found in sorted(by_net.items()):
                sources.append((("tap", name), layout.point(*layout.driver(name)), arguments.weak_um, found))
            continue
        sources.append(((kind, value, net), source_point(net), reach(record["driver"][0]), loads))

    groups = {}
    for key, start, first, loads in sources:
        far = [load for load in loads if distance(start, layout.point(*load)) > first]
        near = [load for load in loads if load not in far]
        if not far:
            groups.setdefault(key, []).extend(near)
            continue
        target = (sum(layout.point(*l)[0] for l in far) / len(far), sum(layout.point(*l)[1] for l in far) / len(far))
        stages = []
        point = start
        limit = first
        while distance(point, target) > limit:
            # the groups stand some 25 um apart, so a hop may stretch to the next group
            for stretch in (1.0, 1.5, 2.0):
                options = [inst for inst in free_buffers
                           if distance(point, layout.point(inst, "A")) <= limit * stretch
                           and distance(layout.point(inst, "A"), target) < distance(point, target) - 1.0]
                if options:
                    break
            if not options:
                fail(f"no spare buffer within {2 * limit} um on the way from {point} to {target}")
            pick = min(options, key=lambda inst: distance(layout.point(inst, "A"), target)
                       + 0.5 * (distance(point, layout.point(inst, "A")) + distance(layout.point(inst, "A"), target)
                                - distance(point, target)))
            free_buffers.remove(pick)
            taken.add(pick)
            stages.append(pick)
            point = layout.point(pick, "Y")
            limit = arguments.buffer_um
        if not stages:
            groups.setdefault(key, []).extend(loads)
            continue
        groups.setdefault(key, []).extend(near + [(stages[0], "A")])
        for number, stage in enumerate(stages):
            following = [(stages[number + 1], "A")] if number + 1 < len(stages) else far
            groups[("new", (stage, "Y"), f"{key[-1]}_buffer{number}")] = following
        buffers += stages

    # Hold: an end that missed the margin in the last round gets spare buffers in front of it,
    # the nearest free ones, about one for each step of a buffer's delay at the fast corner
    padded = []
    if arguments.hold:
        with open(arguments.hold) as handle:
            short = [line.split() for line in handle if line.strip()]
        for pin_name, slack in short:
            inst, pin = pin_name.rsplit("/", 1)
            key = next((key for key, loads in groups.items() if (inst, pin) in loads), None)
            if key is None:
                fail(f"hold end {pin_name} is no load of the change")
            count = max(1, math.ceil((arguments.hold_margin - float(slack)) / arguments.buffer_ps))
            here = layout.point(inst, pin)
            chain = sorted(free_buffers, key=lambda spare: distance(layout.point(spare, "A"), here))[:count]
            if len(chain) < count:
                fail(f"{count} spare buffers needed for hold at {pin_name}, {len(chain)} free")
            for spare in chain:
                free_buffers.remove(spare)
                taken.add(spare)
            groups[key] = [load for load in groups[key] if load != (inst, pin)] + [(chain[0], "A")]
            for number, spare in enumerate(chain):
                following = [(chain[number + 1], "A")] if number + 1 < len(chain) else [(inst, pin)]
                groups[("new", (spare, "Y"), f"hold_{inst}_{number}")] = following
            padded.append((pin_name, float(slack), chain))
            buffers += chain

    # The patched DEF
    patched = Def(arguments.base)
    removed_tie = defaultdict(list)
    counter = 0
    nets_written = []
    for key, loads in sorted(groups.items(), key=lambda item: str(item[0])):
        pins = []
        for load in loads:
            if load[0] == "PIN":
                continue
            pins.append(load)
        for inst, pin in pins:
            old = layout.net_of.get((inst, pin))
            if old is not None:
                removed_tie[old].append((inst, pin))
        port_loads = [load for load in loads if load[0] == "PIN"]
        if key[0] == "tap" or key[0] == "net":
            name = key[1]
            target = patched.index[name]
            target.conns += pins
            target.modified = True
            nets_written.append((name, "tap" if key[0] == "tap" else "spare flop output", len(pins)))
            if port_loads:
                fail(f"port {port_loads} is driven straight from {name}, which needs a cell of its own")
            continue
        driver = key[1]
        if port_loads:
            port = port_loads[0][1]
            net = patched.index[port]
            ties = [conn for conn in net.conns if conn[0] != "PIN"]
            for conn in ties:
                if not base.components[conn[0]][0].startswith("TIELO"):
                    fail(f"port {port} is driven by {conn}, not by a tie cell")
            net.conns = [conn for conn in net.conns if conn[0] == "PIN"] + [driver] + pins
            net.modified = True
            nets_written.append((port, "port", len(pins) + 1))
            edits.append(f"untie {port} " + " ".join(conn[0] for conn in ties))
            # the tie stays placed, its output on a net of its own
            for conn in ties:
                patched.new_net(f"{prefix}_untied_{conn[0]}", [conn])
                nets_written.append((f"{prefix}_untied_{conn[0]}", "tie output", 1))
            continue
        name = f"{prefix}_n{counter}"
        counter += 1
        patched.new_net(name, [driver] + pins)
        nets_written.append((name, "new", len(pins) + 1))
    losses = set()
    for net, conns in removed_tie.items():
        if not re.match(r"^spare_\d+_tie_low$", net):
            fail(f"pins {conns} leave net {net}, which is no spare tie")
        target = patched.index[net]
        target.conns = [conn for conn in target.conns if conn not in conns]
        target.modified = True
        losses |= held_losses(base, lef, net, set(conns), arguments.top_layer)
    if losses:
        if len(excluded) > 200:
            fail("no choice of spares keeps the tie wiring below the top layer")
        print(f"eco_spares: the spares {sorted(losses)} together trim tie wiring above {arguments.top_layer}; "
              "choosing again without them")
        return assign_step(arguments, frozenset(excluded) | losses, cache)
    patched.write(arguments.out)

    # Report
    used = defaultdict(list)
    for name, inst in sorted(place.items()):
        used[inst] = name
    by_kind = Counter(layout.spares[inst]["kind"] for inst in list(place.values()) + buffers)
    by_group = Counter(layout.spares[inst]["group"] for inst in list(place.values()) + buffers)
    summary = {
        "cells": {name: place[name] for name in sorted(place)},
        "buffers": buffers,
        "spares_by_kind": dict(sorted(by_kind.items())),
        "spares_by_group": {str(group): count for group, count in sorted(by_group.items())},
        "nets": [{"net": name, "kind": kind, "pins": count} for name, kind, count in nets_written],
        "ties": {net: [f"{i}/{p}" for i, p in conns] for net, conns in sorted(removed_tie.items())},
        "untie": edits,
        "hold": [{"end": end, "slack_ps": slack, "buffers": chain} for end, slack, chain in padded],
    }
    with open(arguments.report, "w") as handle:
        json.dump(summary, handle, indent=1)
    total = sum(net_cost(net) for net in nets)
    print(f"eco_spares: {len(cache['high'])} free spares have tie wiring above {arguments.top_layer}, "
          f"{len(excluded)} more left out for it, {sum(len(v) for v in spares_by_kind.values())} to choose from")
    print(f"eco_spares: {len(place)} cells and {len(buffers)} buffers on spares, "
          f"{sum(1 for n in nets_written if n[1] == 'new')} new nets, "
          f"{sum(1 for n in nets_written if n[1] in ('tap', 'spare flop output'))} nets tapped, "
          f"{len(removed_tie)} ties trimmed, {total:.0f} um of wire by the estimate")
    print("eco_spares: by kind " + ", ".join(f"{count} {kind}" for kind, count in sorted(by_kind.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    module = steps.add_parser("module", help="the cone's gates as a module of Boolean functions")
    module.add_argument("--cone", required=True, help="edit list of scripts/eco_cone.py")
    module.add_argument("--liberty", nargs="+", required=True)
    module.add_argument("--out", required=True)
    module.add_argument("--map", required=True, help="JSON: what each port of the module stands for")
    choose = steps.add_parser("assign", help="the spare that takes each cell, and the patched DEF")
    choose.add_argument("--mapped", required=True, help="the cone mapped onto the spare kinds")
    choose.add_argument("--map", required=True)
    choose.add_argument("--base", required=True, help="routed DEF of the base")
    choose.add_argument("--lef", nargs="+", required=True)
    choose.add_argument("--prefix", default="eco_metal")
    choose.add_argument("--clock", default="clk", help="clock port of the new registers, reached through buffers alone")
    choose.add_argument("--buffer-um", type=float, default=60.0, help="longest wire that a spare buffer drives")
    choose.add_argument("--weak-um", type=float, default=30.0,
                        help="longest wire that an x1 cell, a flop or a register of the base drives")
    choose.add_argument("--top-layer", default="M3", help="highest layer that the change may alter")
    choose.add_argument("--hold", help="ends under the hold margin in the last round, with their slack in ps")
    choose.add_argument("--exclude", help="spares not to use, such as those whose pins the router could not reach")
    choose.add_argument("--hold-margin", type=float, default=10.0, help="hold margin in ps")
    choose.add_argument("--buffer-ps", type=float, default=7.0, help="delay of a spare buffer at the fast corner")
    choose.add_argument("--out", required=True, help="the base DEF with the new connections")
    choose.add_argument("--report", required=True)
    arguments = parser.parse_args()
    if arguments.step == "module":
        module_step(arguments)
    elif arguments.step == "assign":
        excluded = set()
        if arguments.exclude and os.path.exists(arguments.exclude):
            with open(arguments.exclude) as handle:
                excluded = {line.strip() for line in handle if line.strip()}
        assign_step(arguments, frozenset(excluded))


if __name__ == "__main__":
    main()
