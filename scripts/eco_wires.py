#!/usr/bin/env python3
"""Wiring of a metal-only ECO on a routed DEF: trimming, the scratch routing DEF and the splice."""

import argparse
import json
import re
import sys
from collections import defaultdict

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def fail(text):
    sys.exit(f"eco_wires: {text}")


# LEF: layer widths, via layers and enclosures, macro sizes and pin shapes, in database units
class Lef:
    def __init__(self, paths, dbu=1000):
        self.dbu = dbu
        self.widths = {}
        self.areas = {}
        self.routing = []
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def units(self, value):
        return round(float(value) * self.dbu)

    def read(self, path):
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if not words:
                index += 1
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                kind = None
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].split()
                    if inner[:1] == ["TYPE"]:
                        kind = inner[1]
                    if inner[:1] == ["WIDTH"] and name not in self.widths:
                        self.widths[name] = self.units(inner[1])
                    if inner[:1] == ["AREA"] and name not in self.areas:
                        self.areas[name] = round(float(inner[1]) * self.dbu * self.dbu)
                    index += 1
                if kind == "ROUTING" and name not in self.routing:
                    self.routing.append(name)
            elif words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                layers = []
                boxes = {}
                index += 1
                layer = None
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["LAYER"]:
                        layer = inner[1]
                        layers.append(layer)
                    elif inner[:1] == ["RECT"] and layer is not None:
                        boxes.setdefault(layer, tuple(self.units(value) for value in inner[1:5]))
                    index += 1
                self.vias[name] = (layers, boxes)
            elif words[0] == "MACRO":
                name = words[1]
                macro = {"size": (0, 0), "pins": {}, "outputs": set()}
                index += 1
                while index < len(lines) and lines[index].split()[:2] != ["END", name]:
                    inner = lines[index].replace(";", " ").split()
                    if inner[:1] == ["SIZE"]:
                        macro["size"] = (self.units(inner[1]), self.units(inner[3]))
                    elif inner[:1] == ["PIN"]:
                        pin = inner[1]
                        shapes = []
                        layer = None
                        index += 1
                        while index < len(lines) and lines[index].split()[:2] != ["END", pin]:
                            shape = lines[index].replace(";", " ").split()
                            if shape[:2] == ["DIRECTION", "OUTPUT"]:
                                macro["outputs"].add(pin)
                            if shape[:1] == ["LAYER"]:
                                layer = shape[1]
                            elif shape[:1] == ["RECT"] and layer is not None:
                                values = [self.units(value) for value in shape[-4:]]
                                shapes.append((layer, tuple(values)))
                            index += 1
                        macro["pins"][pin] = shapes
                    elif inner[:1] == ["OBS"]:
                        while index < len(lines) and lines[index].split()[:1] != ["END"]:
                            index += 1
                    index += 1
                self.macros[name] = macro
            index += 1

    def add_def_vias(self, vias):
        for name, layers in vias.items():
            self.vias.setdefault(name, (layers, {}))

    def via_layers(self, name):
        if name not in self.vias:
            fail(f"unknown via {name}")
        layers = [layer for layer in self.vias[name][0] if layer in self.routing]
        if len(layers) != 2:
            fail(f"via {name} has routing layers {layers}")
        return sorted(layers, key=self.routing.index)


def transform(point, origin, orient, size):
    x, y = point
    ox, oy = origin
    width, height = size
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    dx, dy = table[orient]
    return ox + dx, oy + dy


def transform_box(box, origin, orient, size):
    a = transform((box[0], box[1]), origin, orient, size)
    b = transform((box[2], box[3]), origin, orient, size)
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))


# DEF: the text is kept line by line, and only the nets that change are written anew
class Net:
    def __init__(self, name, lines):
        self.name = name
        self.lines = lines
        self.modified = False
        tokens = " ".join(lines).split()
        if tokens[0] != "-" or tokens[-1] != ";":
            fail(f"cannot read net entry {name}")
        tokens = tokens[2:-1]
        self.conns = []
        position = 0
        while position < len(tokens) and tokens[position] == "(":
            self.conns.append((tokens[position + 1], tokens[position + 2]))
            position += 4
        self.attrs = []
        self.wiring = None
        self.paths = []
        while position < len(tokens):
            if tokens[position] == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                self.wiring = self.wiring or tokens[position + 1]
                position += 2
                path = []
                while position < len(tokens) and tokens[position] != "+":
                    if tokens[position] == "NEW":
                        self.paths.append(path)
                        path = []
                    else:
                        path.append(tokens[position])
                    position += 1
                self.paths.append(path)
            else:
                self.attrs.append(tokens[position])
                position += 1
        # The writer puts one path on a line; its text is kept so that a kept path reads the same
        self.raw = {}
        for line in lines:
            text = line.strip()
            for lead in ("+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ", "NEW "):
                if text.startswith(lead):
                    body = line[line.index(lead) + len(lead):]
                    if body.endswith(" ;"):
                        body = body[:-2]
                    self.raw[tuple(body.split())] = body
                    break

    def path_text(self, path):
        return self.raw.get(tuple(path), " ".join(path))

    def text(self):
        if not self.modified:
            return self.lines
        out = []
        head = f"    - {self.name}"
        line = head
        for count, (inst, pin) in enumerate(self.conns):
            item = f"( {inst} {pin} )"
            if count and count % 8 == 0:
                out.append(line)
                line = "     "
            line += " " + item
        tail = " ".join(self.attrs)
        if tail:
            line += " " + tail
        if not self.paths:
            out.append(line + " ;")
            return out
        out.append(line)
        for number, path in enumerate(self.paths):
            lead = f"      + {self.wiring or 'ROUTED'} " if number == 0 else "      NEW "
            out.append(lead + self.path_text(path) + (" ;" if number == len(self.paths) - 1 else ""))
        return out


class Def:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.path = path
        self.components = {}
        self.pins = {}
        self.vias = {}
        start = self.find("NETS")
        end = self.find("END NETS")
        self.head = self.lines[:start + 1]
        self.tail = self.lines[end:]
        self.nets = []
        self.index = {}
        entry = []
        for line in self.lines[start + 1:end]:
            if line.startswith("    - ") and entry:
                self.add(entry)
                entry = []
            entry.append(line)
        if entry:
            self.add(entry)
        self.read_components()
        self.read_pins()
        self.read_vias()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.head[:20]))
        self.dbu = int(units.group(1)) if units else 1000
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", "\n".join(self.head[:20]))
        self.die = tuple(int(value) for value in die.groups()) if die else None

    def find(self, key):
        for number, line in enumerate(self.lines):
            if line == key or line.startswith(key + " "):
                return number
        fail(f"{self.path} has no {key} section")

    def add(self, entry):
        name = entry[0].split()[1]
        net = Net(name, entry)
        self.index[name] = net
        self.nets.append(net)

    def read_components(self):
        start = self.find("COMPONENTS")
        for line in self.lines[start + 1:]:
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            if "(" in words:
                at = words.index("(")
                self.components[name] = (master, (int(words[at + 1]), int(words[at + 2])), words[at + 4], words[at - 1])

    def read_pins(self):
        start = self.find("PINS")
        current = None
        for number in range(start + 1, len(self.lines)):
            line = self.lines[number]
            if line.startswith("END PINS"):
                break
            words = line.split()
            if words[:1] == ["-"]:
                current = {"name": words[1], "net": words[words.index("NET") + 1] if "NET" in words else None,
                           "shapes": [], "line": number}
                self.pins[words[1]] = current
            elif current is not None and "LAYER" in words:
                at = words.index("LAYER")
                current["layer_line"] = number
                current["shapes"].append((words[at + 1], tuple(int(words[at + k]) for k in (3, 4, 7, 8))))
            elif current is not None and ("FIXED" in words or "PLACED" in words):
                key = "FIXED" if "FIXED" in words else "PLACED"
                at = words.index(key)
                current["origin"] = (int(words[at + 2]), int(words[at + 3]))
                current["orient"] = words[at + 5]

    def read_vias(self):
        if not any(line.startswith("VIAS ") for line in self.lines):
            return
        start = self.find("VIAS")
        for line in self.lines[start + 1:]:
            if line.startswith("END VIAS"):
                break
            words = line.split()
            if words[:1] == ["-"] and "LAYERS" in words:
                at = words.index("LAYERS")
                self.vias[words[1]] = words[at + 1:at + 4]

    def write(self, path):
        nets = []
        for net in self.nets:
            nets += net.text()
        head = list(self.head)
        head[-1] = re.sub(r"^NETS \d+ ;", f"NETS {len(self.nets)} ;", head[-1])
        with open(path, "w") as handle:
            handle.write("\n".join(head + nets + self.tail))

    def new_net(self, name, conns, use="SIGNAL"):
        if name in self.index:
            fail(f"net {name} exists already")
        net = Net(name, [f"    - {name} + USE {use} ;"])
        net.conns = list(conns)
        net.modified = True
        self.index[name] = net
        self.nets.append(net)
        return net


# Shapes of a terminal: an instance pin from its LEF, or a block pin from the DEF
def terminal_shapes(design, lef, inst, pin):
    if inst == "PIN":
        bterm = design.pins[pin]
        return [(layer, transform_box(box, bterm["origin"], bterm["orient"], (0, 0)))
                for layer, box in bterm["shapes"]]
    master, origin, orient, _ = design.components[inst]
    if master not in lef.macros:
        fail(f"no LEF macro {master} for {inst}")
    macro = lef.macros[master]
    if pin not in macro["pins"]:
        fail(f"macro {master} has no pin {pin}")
    return [(layer, transform_box(box, origin, orient, macro["size"])) for layer, box in macro["pins"][pin]]


# A path's elements: segments, vias and patches, each with the nodes it touches
def path_elements(path, lef):
    layer = path[0]
    position = 1
    points = []
    elements = []
    last = None
    while position < len(path):
        token = path[position]
        if token == "(":
            close = path.index(")", position)
            values = path[position + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            point = (x, y)
            if last is not None and points:
                elements.append(("segment", layer, last, point))
            points.append(point)
            last = point
            position = close + 1
        elif token == "RECT":
            values = [int(value) for value in path[position + 2:position + 6]]
            elements.append(("patch", layer, last, tuple(values)))
            position += 7
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            position += 2
        elif token in ("TAPER", "VIRTUAL"):
            position += 1
        else:
            low, high = lef.via_layers(token)
            elements.append(("via", token, last, (low, high)))
            layer = high if layer == low else low
            position += 1
    return elements


class Graph:
    """Nodes are (layer, x, y); each path of a net is one edge group."""

    def __init__(self, net, lef):
        self.lef = lef
        self.paths = net.paths
        self.nodes_of = []
        for path in self.paths:
            nodes = set()
            for element in path_elements(path, lef):
                kind = element[0]
                if kind == "segment":
                    nodes.add((element[1], *element[2]))
                    nodes.add((element[1], *element[3]))
                elif kind == "via":
                    low, high = element[3]
                    nodes.add((low, *element[2]))
                    nodes.add((high, *element[2]))
                else:
                    nodes.add((element[1], *element[2]))
            self.nodes_of.append(nodes)
        self.patch_only = [all(element[0] == "patch" for element in path_elements(path, lef)) for path in self.paths]
        # Nodes that lie on another path's segment join that path too
        by_layer = defaultdict(list)
        for number, nodes in enumerate(self.nodes_of):
            for node in nodes:
                by_layer[node[0]].append((node, number))
        segments = defaultdict(list)
        for number, path in enumerate(self.paths):
            for element in path_elements(path, lef):
                if element[0] == "segment":
                    segments[element[1]].append((element[2], element[3], number))
        # A joint on a segment's centre line counts; one that only its end overhang covers does
        # not, because the router always puts a joint where two wires meet.
        for layer, items in segments.items():
            nodes = by_layer.get(layer, [])
            for (a, b, number) in items:
                x1, x2 = sorted((a[0], b[0]))
                y1, y2 = sorted((a[1], b[1]))
                for node, other in nodes:
                    if other == number:
                        continue
                    if x1 <= node[1] <= x2 and y1 <= node[2] <= y2:
                        self.nodes_of[number].add(node)

    def prune(self, terminal_nodes):
        """Paths left once every dangling path is taken away, dangling meaning it reaches the rest
        at one node at most. Patches go with the last real path at their node."""
        alive = set(range(len(self.paths)))
        changed = True
        while changed:
            changed = False
            table = defaultdict(set)
            for number in alive:
                if not self.patch_only[number]:
                    for node in self.nodes_of[number]:
                        table[node].add(number)
            for number in sorted(alive):
                if self.patch_only[number]:
                    node = next(iter(self.nodes_of[number]))
                    if not table.get(node) and node not in terminal_nodes:
                        alive.discard(number)
                        changed = True
                    continue
                joined = sum(1 for node in self.nodes_of[number]
                             if node in terminal_nodes or len(table[node] - {number}) > 0)
                if joined <= 1:
                    alive.discard(number)
                    for node in self.nodes_of[number]:
                        table[node].discard(number)
                    changed = True
        return alive

    def components(self, alive, pin_groups):
        """Connected groups of the alive paths and pins, as sets of pin names."""
        parent = {}

        def find(item):
            while parent.setdefault(item, item) != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        def join(a, b):
            parent[find(a)] = find(b)

        for number in alive:
            nodes = list(self.nodes_of[number])
            for node in nodes[1:]:
                join(nodes[0], node)
            join(("path", number), nodes[0])
        for name, nodes in pin_groups.items():
            join(("pin", name), ("pin", name))
            for node in nodes:
                join(("pin", name), node)
        groups = defaultdict(set)
        for name in pin_groups:
            groups[find(("pin", name))].add(name)
        return list(groups.values())


def element_rects(element, lef):
    """The metal of a path element, as (layer, box) pairs."""
    kind = element[0]
    if kind == "segment":
        layer, a, b = element[1:]
        half = lef.widths.get(layer, 0) // 2
        return [(layer, (min(a[0], b[0]) - half, min(a[1], b[1]) - half, max(a[0], b[0]) + half, max(a[1], b[1]) + half))]
    if kind == "via":
        name, point = element[1], element[2]
        boxes = lef.vias[name][1]
        return [(layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))
                for layer, box in boxes.items() if layer in lef.routing]
    layer, point, box = element[1:]
    return [(layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))]


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if any(box[0] <= xs[i] and xs[i + 1] <= box[2] and box[1] <= ys[j] and ys[j + 1] <= box[3] for box in boxes):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def area_patches(graph, alive, lef):
    """Where trimming leaves a piece of metal under the minimum area, a patch along the removed
    wire makes it up. The patch lies where the removed wire was, so it is clear of other nets."""
    patches = []
    kept = {number: [r for element in path_elements(graph.paths[number], lef) for r in element_rects(element, lef)]
            for number in alive}
    for number in set(range(len(graph.paths))) - alive:
        for element in path_elements(graph.paths[number], lef):
            if element[0] != "segment":
                continue
            layer, a, b = element[1:]
            for node, far in ((a, b), (b, a)):
                if not any((layer, *node) in graph.nodes_of[other] for other in alive):
                    continue
                # the kept metal on this layer that touches the node, grown piece by piece
                piece = [box for other in alive for box_layer, box in kept[other]
                         if box_layer == layer and box[0] <= node[0] <= box[2] and box[1] <= node[1] <= box[3]]
                grown = True
                while grown:
                    grown = False
                    for other in alive:
                        for box_layer, box in kept[other]:
                            if box_layer == layer and box not in piece and any(
                                    box[0] <= p[2] and p[0] <= box[2] and box[1] <= p[3] and p[1] <= box[3] for p in piece):
                                piece.append(box)
                                grown = True
                area = union_area(piece)
                need = lef.areas.get(layer, 0) - area
                if need <= 0:
                    continue
                width = lef.widths.get(layer, 18)
                half = width // 2
                # made long enough to meet the minimum alone, since the pieces overlap unevenly
                length = min(abs(far[0] - node[0]) + abs(far[1] - node[1]),
                             -(-lef.areas.get(layer, 0) // width) + half)
                if far[0] != node[0]:
                    step = length if far[0] > node[0] else -length
                    box = (min(0, step), -half, max(0, step), half)
                else:
                    step = length if far[1] > node[1] else -length
                    box = (-half, min(0, step), half, max(0, step))
                patches.append([layer, "(", str(node[0]), str(node[1]), ")", "RECT", "(", *map(str, box), ")"])
    return patches


def inside(node, shapes):
    layer, x, y = node
    return any(layer == shape_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for shape_layer, box in shapes)


def pin_nodes(graph, shapes_by_pin):
    nodes = set()
    for number in range(len(graph.paths)):
        nodes |= graph.nodes_of[number]
    return {name: {node for node in nodes if inside(node, shapes)} for name, shapes in shapes_by_pin.items()}


def centre(shapes):
    xs = [(box[0] + box[2]) / 2 for _, box in shapes]
    ys = [(box[1] + box[3]) / 2 for _, box in shapes]
    return sum(xs) / len(xs), sum(ys) / len(ys)


def terminal_name(conn):
    return f"{conn[0]}/{conn[1]}"


# Plan of the changed nets: what each keeps of its wiring, what the router must add, and how
def plan(base, patched, lef, top_layer, avoid=()):
    allowed = lef.routing[:lef.routing.index(top_layer) + 1]
    plans = {}
    for net in patched.nets:
        old = base.index.get(net.name)
        if old is None:
            if len(net.conns) > 1:
                plans[net.name] = {"kind": "new", "route": net.name, "conns": net.conns, "keep": []}
            elif net.conns:
                plans[net.name] = {"kind": "single", "conns": net.conns, "keep": []}
            continue
        before = set(old.conns)
        after = set(net.conns)
        if before == after:
            continue
        removed = before - after
        added = [conn for conn in net.conns if conn not in before]
        remaining = [conn for conn in old.conns if conn in after]
        graph = Graph(old, lef)
        shapes = {terminal_name(conn): terminal_shapes(patched, lef, *conn) for conn in remaining}
        nodes = pin_nodes(graph, shapes)
        unseen = [pin for pin, found in nodes.items() if not found and graph.paths]
        if unseen:
            fail(f"net {net.name}: no wire reaches pins {unseen} in the base")
        record = {"kind": "tap" if not removed else ("trim" if not added else "move"),
                  "removed": sorted(terminal_name(conn) for conn in removed),
                  "added": [terminal_name(conn) for conn in added]}
        alive = set(range(len(graph.paths)))
        if removed:
            terminals = set().union(*nodes.values()) if nodes else set()
            alive = graph.prune(terminals)
            if remaining and len(graph.components(alive, nodes)) > 1:
                # The wiring joined the remaining pins through a removed one: route it afresh
                record.update(kind="reroute", route=net.name, conns=net.conns, keep=[])
                plans[net.name] = record
                continue
        record["keep"] = sorted(alive)
        if not added:
            plans[net.name] = record
            continue
        record["route"] = f"{net.name}__eco"
        # Only pins that the router can reach on its layers serve as the joint
        iterms = [conn for conn in remaining if conn[0] != "PIN" and terminal_name(conn) not in avoid
                  and any(layer in allowed or layer == "M1" for layer, _ in shapes[terminal_name(conn)])]
        if not iterms and not any(conn[0] == "PIN" for conn in remaining):
            fail(f"net {net.name}: no pin left to join the new pins at")
        if iterms:
            # The new pins join the net at its nearest old pin, whose wiring stays as it is
            points = [centre(terminal_shapes(patched, lef, *conn)) for conn in added]
            middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            attach = min(iterms, key=lambda conn: abs(centre(shapes[terminal_name(conn)])[0] - middle[0])
                         + abs(centre(shapes[terminal_name(conn)])[1] - middle[1]))
            record["attach"] = terminal_name(attach)
            record["conns"] = [attach] + added
        else:
            # A block pin alone remains: keep its wiring down to the first node on a layer the
            # router may use, and let the router reach that node through a stand-in pin
            bterm = remaining[0]
            stub = restore_stub(graph, alive, allowed)
            if stub is None:
                fail(f"net {net.name}: no node of its wiring on {allowed}")
            kept, node, box = stub
            record["keep"] = sorted(kept)
            record["attach"] = terminal_name(bterm)
            record["stub"] = {"pin": bterm[1], "layer": node[0], "box": box}
            record["conns"] = [bterm] + added
        plans[net.name] = record
    for name, record in plans.items():
        if record.get("removed") and record["kind"] != "reroute" and "stub" not in record:
            record["patches"] = area_patches(Graph(base.index[name], lef), set(record["keep"]), lef)
    return plans


def restore_stub(graph, alive, allowed):
    """The alive paths, and the pruned paths from them to the nearest node on an allowed layer,
    with the patches at their nodes."""
    found = find_stub(graph, alive, allowed)
    if found is None:
        return None
    chain, node, box = found
    nodes = set().union(*(graph.nodes_of[number] for number in chain)) if chain else set()
    patches = {number for number in range(len(graph.paths))
               if graph.patch_only[number] and graph.nodes_of[number] & nodes}
    return chain | patches, node, box


def find_stub(graph, alive, allowed):
    """The shortest way back along pruned paths to a node on an allowed layer, breadth first."""
    alive = set(alive)
    for number in alive:
        for node in graph.nodes_of[number]:
            if node[0] in allowed:
                return alive, node, node_box(graph, node)
    frontier = [node for number in alive for node in graph.nodes_of[number]]
    seen = set(frontier)
    came = {}
    while frontier:
        following = []
        for node in frontier:
            for number in range(len(graph.paths)):
                if number in alive or node not in graph.nodes_of[number] or graph.patch_only[number]:
                    continue
                for other in graph.nodes_of[number]:
                    if other in seen:
                        continue
                    seen.add(other)
                    came[other] = (node, number)
                    if other[0] in allowed:
                        chain = set(alive)
                        step = other
                        while step in came:
                            step, used = came[step]
                            chain.add(used)
                        return chain, other, node_box(graph, other)
                    following.append(other)
        frontier = following
    return None


def node_box(graph, node):
    """A square of the wire's width at the node, so that the router ends its wire there."""
    layer, x, y = node
    half = graph.lef.widths.get(layer, 18) // 2
    return (x - half, y - half, x + half, y + half)


def apply_connectivity(design, plans, scratch):
    """The scratch DEF: routed nets carry only the pins that the router must join, the rest keep
    their wiring, and a block pin with a stub stands in at the stub's end."""
    for name, record in plans.items():
        net = design.index[name]
        keep = record.get("keep", [])
        if record["kind"] in ("new", "reroute", "single"):
            net.paths = []
            net.modified = True
            continue
        net.paths = [net.paths[number] for number in keep] + record.get("patches", [])
        net.modified = True
        if "route" not in record or not scratch:
            continue
        attach = tuple(record["attach"].split("/", 1))
        moved = set(tuple(conn.split("/", 1)) for conn in record["added"]) | {attach}
        net.conns = [conn for conn in net.conns if conn not in moved]
        if "stub" in record:
            # the stub lies above the router's layers, and the stand-in pin covers its end
            net.paths = []
        design.new_net(record["route"], [attach] + [tuple(conn.split("/", 1)) for conn in record["added"]])
        if "stub" in record:
            stub = record["stub"]
            bterm = design.pins[stub["pin"]]
            ox, oy = bterm["origin"]
            box = stub["box"]
            number = bterm["layer_line"]
            design.head[number] = (f"        + LAYER {stub['layer']} ( {box[0] - ox} {box[1] - oy} ) "
                                   f"( {box[2] - ox} {box[3] - oy} )")
            fix_pin_net(design, stub["pin"], record["route"])


def fix_pin_net(design, pin, net):
    number = design.pins[pin]["line"]
    design.head[number] = re.sub(r"\+ NET \S+", f"+ NET {net}", design.head[number])


def routed_nets(path):
    return Def(path).index


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["scratch", "splice"])
    parser.add_argument("--base", required=True, help="routed DEF before the change")
    parser.add_argument("--patched", required=True, help="the base DEF with the change's connections")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top-layer", default="M3", help="highest layer that the router may use")
    parser.add_argument("--plan", required=True, help="JSON plan of the changed nets")
    parser.add_argument("--routed", help="the scratch DEF after routing (splice)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--routes", help="list of the nets that the router must route (scratch)")
    parser.add_argument("--changed", help="list of the changed nets, as the layout names them (scratch)")
    parser.add_argument("--avoid", help="pins that the router found no way into, not to join new pins at (scratch)")
    arguments = parser.parse_args()

    base = Def(arguments.base)
    patched = Def(arguments.patched)
    lef = Lef(arguments.lef, base.dbu)
    lef.add_def_vias(base.vias)

    if arguments.step == "scratch":
        avoid = set()
        if arguments.avoid:
            with open(arguments.avoid) as handle:
                avoid = {line.strip() for line in handle if line.strip()}
        plans = plan(base, patched, lef, arguments.top_layer, avoid)
        with open(arguments.plan, "w") as handle:
            json.dump(plans, handle, indent=1, sort_keys=True)
        apply_connectivity(patched, plans, scratch=True)
        patched.write(arguments.out)
        routes = sorted(record["route"] for record in plans.values() if "route" in record)
        with open(arguments.routes, "w") as handle:
            handle.write("\n".join(routes) + "\n")
        if arguments.changed:
            names = sorted(plans)
            with open(arguments.changed, "w") as handle:
                handle.write("\n".join(sorted(set(names) | {name.replace("\\", "") for name in names})) + "\n")
        kinds = defaultdict(int)
        for record in plans.values():
            kinds[record["kind"]] += 1
        print(f"eco_wires: {len(plans)} changed nets ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))}), "
              f"{len(routes)} to route on {lef.routing[1]} to {arguments.top_layer}")
        return

    with open(arguments.plan) as handle:
        plans = json.load(handle)
    routed = routed_nets(arguments.routed)
    apply_connectivity(patched, plans, scratch=False)
    for name, record in plans.items():
        if "route" not in record:
            continue
        source = routed.get(record["route"])
        if source is None or not any(source.paths):
            fail(f"the router left {record['route']} without wires")
        net = patched.index[name]
        net.paths = net.paths + source.paths
        net.raw.update(source.raw)
        net.modified = True
    check(patched, lef, plans)
    patched.write(arguments.out)
    print(f"eco_wires: {len(plans)} changed nets spliced into {arguments.out}")


def check(design, lef, plans):
    """Every pin of a changed net is reached by its wiring, and nothing of it is left dangling."""
    opens = []
    for name in plans:
        net = design.index[name]
        if len(net.conns) < 2:
            continue
        graph = Graph(net, lef)
        shapes = {terminal_name(conn): terminal_shapes(design, lef, *conn) for conn in net.conns}
        nodes = pin_nodes(graph, shapes)
        bare = [pin for pin, found in nodes.items() if not found]
        groups = graph.components(set(range(len(graph.paths))), nodes)
        if bare or len(groups) > 1:
            opens.append(f"{name}: {len(groups)} pieces, pins without wire {bare}")
    if opens:
        fail("open nets after the splice:\n  " + "\n  ".join(opens))


if __name__ == "__main__":
    main()
