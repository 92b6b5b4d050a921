#!/usr/bin/env python3
"""Scan chains of a placed netlist: traced from the netlist, then shifted in simulation."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|SDFL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|INVxp\d+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)


def tokens(path):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    return [match.group(0) for match in TOKEN.finditer(text)]


def clean(name):
    return name[1:] if name.startswith("\\") else name


# Bits of an expression, most significant first
def bits(module, items, position):
    token = items[position]
    if token == "{":
        found = []
        position += 1
        while items[position] != "}":
            part, position = bits(module, items, position)
            found += part
            if items[position] == ",":
                position += 1
        return found, position + 1
    if "'" in token:
        width, value = token.split("'")
        value = value.lstrip("sS")
        return [f"const:{value}"] * int(width or 1), position + 1
    name = clean(token)
    position += 1
    if position < len(items) and items[position] == "[":
        high = int(items[position + 1])
        if items[position + 2] == ":":
            low = int(items[position + 3])
            position += 5
        else:
            low = high
            position += 3
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)], position
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)], position
    return [name], position


def parse(path):
    items = tokens(path)
    modules = {}
    position = 0
    module = None
    while position < len(items):
        token = items[position]
        if token == "module":
            module = Module(clean(items[position + 1]))
            modules[module.name] = module
            while items[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif token in ("input", "output", "inout", "wire", "reg"):
            position += 1
            span = None
            if items[position] == "[":
                span = (int(items[position + 1]), int(items[position + 3]))
                position += 5
            while items[position] != ";":
                if items[position] != ",":
                    name = clean(items[position])
                    if span:
                        module.ranges[name] = span
                    if token != "wire" and token != "reg":
                        module.ports[name] = token
                position += 1
            position += 1
        elif token == "assign":
            left, position = bits(module, items, position + 1)
            right, position = bits(module, items, position + 1)
            for target, source in zip(left, right):
                module.instances[f"assign:{target}"] = ("assign", {"A": source, "Y": target})
            position += 1
        else:
            cell = clean(token)
            position += 1
            if items[position] == "#":
                depth = 0
                while True:
                    position += 1
                    if items[position] == "(":
                        depth += 1
                    elif items[position] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                position += 1
            name = clean(items[position])
            position += 2
            pins = {}
            while items[position] != ")":
                if items[position] == ".":
                    pin = clean(items[position + 1])
                    position += 3
                    if items[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = bits(module, items, position)
                    position += 1
                else:
                    position += 1
            module.instances[name] = (cell, pins)
            position += 2
    return modules


# Nets of each pin bit, with the direction from the library cell or a parsed module
def connect(module, library):
    for name, (cell, pins) in module.instances.items():
        for pin, nets in pins.items():
            if cell == "assign":
                names = [pin]
                output = pin == "Y"
            elif cell in library:
                child = library[cell]
                if pin in child.ranges:
                    high, low = child.ranges[pin]
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                else:
                    names = [pin]
                output = child.ports.get(pin) == "output"
            else:
                names = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - i}]" for i in range(len(nets))]
                output = pin in OUTPUT_PINS or pin.endswith("_out")
            for bit, net in zip(names, nets):
                if net.startswith("const:"):
                    continue
                if output:
                    module.drivers[net].append((name, bit))
                else:
                    module.loads[net].append((name, bit))
    for port, direction in module.ports.items():
        if port in module.ranges:
            high, low = module.ranges[port]
            step = -1 if high >= low else 1
            names = [f"{port}[{index}]" for index in range(high, low + step, step)]
        else:
            names = [port]
        for net in names:
            if direction == "input":
                module.drivers[net].append(("port", net))
            else:
                module.loads[net].append(("port", net))


def pin_net(module, instance, pin):
    cell, pins = module.instances[instance]
    base = pin.split("[")[0]
    nets = pins.get(base, [])
    if "[" not in pin:
        return nets[0] if nets else None
    index = int(pin.split("[")[1].rstrip("]"))
    high, low = module_range(module, cell, base, len(nets))
    offset = high - index if high >= low else index - high
    return nets[offset] if 0 <= offset < len(nets) else None


LIBRARY = {}


def module_range(module, cell, pin, width):
    if cell in LIBRARY and pin in LIBRARY[cell].ranges:
        return LIBRARY[cell].ranges[pin]
    return width - 1, 0


# Clock port behind a pin, through buffers, inverters and clock gates, with the inversions passed
def clock_root(module, net):
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            return None, inversions
        instance, pin = drivers[0]
        if instance == "port":
            return pin, inversions
        cell = module.instances[instance][0]
        if cell == "assign" or BUFFER.match(cell):
            net = pin_net(module, instance, "A")
        elif INVERTER.match(cell):
            inversions += 1
            net = pin_net(module, instance, "A")
        elif CLOCK_GATE.match(cell):
            net = pin_net(module, instance, "CLK")
        else:
            return f"{cell}/{pin}", inversions
    return None, inversions


# Scan loads reached from a net through buffers and inverters
def scan_loads(module, net, inversions, tiles):
    found = []
    stack = [(net, inversions)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in module.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, inversions))
                continue
            cell = module.instances[instance][0]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append((instance, "SI", inversions))
            elif cell in tiles and pin.startswith("scan_in"):
                found.append((instance, pin, inversions))
            elif cell == "assign" or BUFFER.match(cell):
                stack.append((pin_net(module, instance, "Y"), inversions))
            elif INVERTER.match(cell):
                stack.append((pin_net(module, instance, "Y"), inversions + 1))
    return found


def trace(module, tiles):
    problems = []
    scan_inputs = sorted((net for net in module.drivers if re.fullmatch(r"scan_in(\[\d+\])?", net)),
                         key=lambda net: int(re.sub(r"\D", "", net) or 0))
    flops = {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
    plain = sorted(name for name, (cell, _) in module.instances.items() if PLAIN_SEQUENTIAL.match(cell))
    for name in plain[:10]:
        problems.append(f"{name} is a sequential cell without scan ({module.instances[name][0]})")
    if len(plain) > 10:
        problems.append(f"{len(plain) - 10} more sequential cells without scan")
    chained = {}
    used_tiles = {}
    chains = []
    for scan_input in scan_inputs:
        index = int(re.sub(r"\D", "", scan_input) or 0)
        output = scan_input.replace("scan_in", "scan_out")
        chain = {"index": index, "input": scan_input, "output": output, "length": 0, "inversions": 0,
                 "clocks": {}, "segments": [], "flops": [], "complete": False}
        net = scan_input
        inversions = 0
        while True:
            loads = scan_loads(module, net, inversions, tiles)
            if not loads:
                problems.append(f"chain {index} is cut after {chain['length']} flops: net {net} reaches no scan input or scan_out")
                break
            if len(loads) > 1:
                names = ", ".join(f"{instance}/{pin}" for instance, pin, _ in loads[:4])
                problems.append(f"chain {index} forks after {chain['length']} flops at net {net}: {names}")
                break
            instance, pin, inversions = loads[0]
            if instance == "port":
                if pin != output:
                    problems.append(f"chain {index} from {scan_input} ends at {pin}")
                chain["complete"] = pin == output
                break
            if instance in chained or (instance, pin) in used_tiles:
                problems.append(f"chain {index} runs into {instance}/{pin} a second time (a loop or a merge)")
                break
            cell = module.instances[instance][0]
            if cell in tiles:
                used_tiles[(instance, pin)] = index
                segment = tiles[cell][int(re.sub(r"\D", "", pin) or 0)]
                for port, count in segment["clocks"].items():
                    root, clock_inversions = clock_root(module, pin_net(module, instance, port.split("~")[0]))
                    key = f"{root}~{(clock_inversions + port.count('~')) % 2}" if root else f"{instance}/{port}: unknown"
                    chain["clocks"][key] = chain["clocks"].get(key, 0) + count
                chain["segments"].append(f"{instance}:{pin}:{segment['length']}")
                chain["length"] += segment["length"]
                inversions += segment["inversions"]
                net = pin_net(module, instance, pin.replace("scan_in", "scan_out"))
                if net is None:
                    problems.append(f"chain {index}: {instance}/{pin.replace('scan_in', 'scan_out')} is open")
                    break
            else:
                chained[instance] = index
                chain["flops"].append(instance)
                root, clock_inversions = clock_root(module, pin_net(module, instance, "CLK"))
                key = f"{root}~{clock_inversions % 2}" if root else f"{instance}/CLK: unknown"
                chain["clocks"][key] = chain["clocks"].get(key, 0) + 1
                chain["length"] += 1
                inversions += 1
                if not chain["segments"] or not chain["segments"][-1].startswith("flops:"):
                    chain["segments"].append("flops:0")
                chain["segments"][-1] = f"flops:{int(chain['segments'][-1].split(':')[1]) + 1}"
                net = pin_net(module, instance, "QN")
                if net is None:
                    problems.append(f"chain {index}: {instance}/QN is open")
                    break
        chain["inversions"] = inversions
        if len(chain["clocks"]) != 1:
            problems.append(f"chain {index} mixes clocks: {chain['clocks']}")
        chains.append(chain)
    unchained = sorted(flops - set(chained))
    for name in unchained[:10]:
        problems.append(f"scan flop {name} is on no chain")
    if len(unchained) > 10:
        problems.append(f"{len(unchained) - 10} more scan flops on no chain")
    for instance, (cell, _) in module.instances.items():
        if cell in tiles:
            for chain_index in range(len(tiles[cell])):
                if (instance, f"scan_in[{chain_index}]") not in used_tiles:
                    problems.append(f"{instance} chain {chain_index} is on no chain of this level")
    return chains, problems


def segment_of(chain):
    return {"length": chain["length"], "inversions": chain["inversions"],
            "clocks": {key.replace("~0", "").replace("~1", "~"): count for key, count in chain["clocks"].items()}}


def report(level, chains, problems):
    print(f"{level}: {len(chains)} chains")
    print(f"  {'chain':>5} {'length':>7} {'inverts':>7}  clock        segments")
    for chain in chains:
        clocks = ", ".join(f"{key.replace('~0', '').replace('~1', ' inverted')} x{count}" for key, count in chain["clocks"].items())
        segments = " ".join(chain["segments"]) if len(chain["segments"]) <= 4 else \
            f"{' '.join(chain['segments'][:3])} ... ({len(chain['segments'])} segments)"
        print(f"  {chain['index']:>5} {chain['length']:>7} {chain['inversions'] % 2:>7}  {clocks:<12} {segments}")
    for problem in problems:
        print(f"  problem: {problem}")


def simulate(arguments, chains, work):
    plusargs = [f"+chains={len(chains)}"]
    for chain in chains:
        length = chain["length"] if chain["complete"] else -1
        plusargs += [f"+length{chain['index']}={length}", f"+invert{chain['index']}={chain['inversions'] % 2}"]
    plusargs.append(f"+seed={arguments.seed}")
    listing = os.path.join(work, "sim.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(arguments.sources + plusargs) + "\n")
    command = arguments.simulator.split() + ["-f", listing]
    log = os.path.join(work, "sim.log")
    print(f"  simulating: {' '.join(command)} > {log}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    with open(log) as handle:
        lines = [line.rstrip() for line in handle if line.startswith(("scan chain", "scan shift"))]
    for line in lines:
        print(f"  {line}")
    passed = status == 0 and any(line.startswith("scan shift: PASS") for line in lines)
    if not passed:
        print(f"  simulation failed (exit {status}); see {log}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="placed netlist of the level")
    parser.add_argument("--tile", help="placed tile netlist, for a level that instantiates the tile")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", help="simulator command line, without the sources")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3000)
    parser.add_argument("--expect", type=int, help="number of chains the level must have")
    parser.add_argument("sources", nargs="*", help="bench, cell models and netlists for the simulator")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    tiles = {}
    problems = []
    if arguments.tile:
        library = parse(arguments.tile)
        tile = library["jet_tile"]
        connect(tile, {})
        tile_chains, tile_problems = trace(tile, {})
        report("jet_tile (as instantiated)", tile_chains, tile_problems)
        problems += [f"jet_tile: {problem}" for problem in tile_problems]
        tiles["jet_tile"] = [segment_of(chain) for chain in tile_chains]
        LIBRARY.update(library)

    modules = parse(arguments.netlist)
    top = [module for name, module in modules.items() if name not in LIBRARY]
    module = top[-1]
    connect(module, LIBRARY)
    chains, level_problems = trace(module, tiles)
    if arguments.expect is not None and len(chains) != arguments.expect:
        level_problems.append(f"{len(chains)} scan inputs found, {arguments.expect} expected")
    for chain in chains:
        if not chain["complete"]:
            level_problems.append(f"chain {chain['index']} does not reach {chain['output']}")
    # The interface's order: tile k's chain c on chain 2k + c, or every tile's ring_clk chain
    # from u_tile0 to u_tile7 on chain 16, then a segment of the top's own flops
    if tiles:
        for chain in chains:
            order = [segment.rsplit(":", 1)[0] if not segment.startswith("flops:") else "flops"
                     for segment in chain["segments"]]
            if chain["index"] < 16:
                want = [f"u_tile{chain['index'] // 2}:scan_in[{chain['index'] % 2}]", "flops"]
            else:
                want = [f"u_tile{tile}:scan_in[2]" for tile in range(8)] + ["flops"]
            if order != want:
                level_problems.append(f"chain {chain['index']} passes {' '.join(order)}, not {' '.join(want)}")
    report(module.name, chains, level_problems)
    problems += level_problems
    with open(os.path.join(arguments.work, "chains.json"), "w") as handle:
        json.dump({"level": module.name, "chains": chains, "problems": problems}, handle, indent=1)

    simulated = False
    if arguments.simulator and chains:
        simulated = simulate(arguments, chains, arguments.work)
    elif not arguments.simulator:
        problems.append("no simulator given")

    longest = max((chain["length"] for chain in chains), default=0)
    if not problems and simulated:
        print(f"SCAN PASS {module.name}: {len(chains)} chains traced and shifted, longest {longest} flops")
        return 0
    reasons = []
    if problems:
        reasons.append(f"{len(problems)} netlist problems")
    if not simulated:
        reasons.append("shift simulation failed or not run")
    print(f"SCAN FAIL {module.name}: {', '.join(reasons)} ({len(chains)} chains, longest {longest} flops)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
