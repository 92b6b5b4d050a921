#!/usr/bin/env python3
"""Scratch copy of a placed netlist with one scan fault, to show that the scan check fails."""

import argparse
import re
import shutil
import sys

import scan_chains


def instance_span(text, name):
    escaped = re.escape("\\" + name) + r"\s+\(" if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) \
        else r"\s" + re.escape(name) + r"\s+\("
    match = re.search(escaped, text)
    if not match:
        sys.exit(f"netlist_fault: instance {name} not found")
    end = text.index(");", match.end())
    return match.start(), end


def pin_value(text, span, pin):
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, span[0], span[1])
    if not match:
        sys.exit(f"netlist_fault: pin {pin} not found")
    return match


def set_pin(text, name, pin, value):
    match = pin_value(text, instance_span(text, name), pin)
    return text[:match.start(1)] + value + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", default="", choices=["", "cut", "swap", "enable", "clock"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not arguments.fault:
        shutil.copyfile(arguments.netlist, arguments.out)
        return 0

    # The level's own first chain that holds flops of its own
    modules = scan_chains.parse(arguments.netlist)
    module = list(modules.values())[-1]
    scan_chains.connect(module, {})
    chains, _ = scan_chains.trace(module, {})
    chain = max(chains, key=lambda entry: len(entry["flops"]))
    flops = chain["flops"]
    with open(arguments.netlist) as handle:
        text = handle.read()

    if arguments.fault == "cut":
        victim = flops[len(flops) // 2]
        text = set_pin(text, victim, "SI", "")
        print(f"netlist_fault: chain {chain['index']} cut at {victim} (SI open), flop {len(flops) // 2 + 1} of {len(flops)}")
    elif arguments.fault == "swap":
        first = flops[len(flops) // 3]
        second = flops[2 * len(flops) // 3]
        first_net = pin_value(text, instance_span(text, first), "SI").group(1)
        second_net = pin_value(text, instance_span(text, second), "SI").group(1)
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        print(f"netlist_fault: chain {chain['index']} links into {first} and {second} swapped")
    elif arguments.fault == "enable":
        victim = flops[len(flops) // 2]
        text = set_pin(text, victim, "SE", "1'b0")
        print(f"netlist_fault: chain {chain['index']}: {victim} has SE tied low")

    elif arguments.fault == "clock":
        victim = flops[len(flops) // 2]
        other = "ring_clk" if "clk~0" in chain["clocks"] else "clk"
        text = set_pin(text, victim, "CLK", other)
        print(f"netlist_fault: chain {chain['index']}: {victim} clocked by {other}")

    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
