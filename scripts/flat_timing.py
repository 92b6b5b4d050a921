#!/usr/bin/env python3
"""Flat timing of the top with every tile instance, against each level's own timing."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
VIEWS = ["tile", "top", "flat"]
FIGURES = ["setup", "hold", "into_setup", "into_hold", "out_setup", "out_hold"]


# The tree builder names its buffers and nets clkbuf_ and clknet_
def has_clock_tree(netlist):
    with open(netlist) as handle:
        return any("clknet_" in line or "clkbuf_" in line for line in handle)


def stage_of(path):
    match = re.search(r"_(\d)_[a-z_]+\.(v|def)$", path)
    return int(match.group(1)) if match else 0


# Extracted parasitics of a full sign-off run, by corner, with its netlist
def signoff_parasitics(signoff, name):
    netlist = os.path.join(signoff, name, "layout", "final.v")
    found = {}
    for path in glob.glob(os.path.join(signoff, name, "parasitics", "*.spef")):
        label = os.path.basename(path).lower()
        if "slow" in label or "ss" in label or "max" in label:
            found["SS"] = path
        elif "fast" in label or "ff" in label or "min" in label:
            found["FF"] = path
    if os.path.exists(netlist) and set(found) == set(CORNERS):
        return netlist, found
    return None, {}


def run(command, log, timeout, environment=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment)
        except subprocess.TimeoutExpired:
            return "time-out"
    return result.returncode


# A level's netlist and parasitics: sign-off's where a full run has them, else extracted from
# a routed DEF or estimated from a placed one, on copies, so that a flow run that rewrites a
# stage's files cannot mix two of its runs here.
def level_parasitics(arguments, level, netlist, definition, lefs, libs):
    final, spefs = signoff_parasitics(arguments.signoff, level)
    if final:
        return {"method": "sign-off", "netlist": final, "spefs": spefs}, None
    copies = os.path.join(arguments.work, "inputs")
    os.makedirs(copies, exist_ok=True)
    paths = []
    for path in (netlist, definition):
        if not os.path.exists(path):
            return None, f"missing {path}"
        paths.append(os.path.join(copies, os.path.basename(path)))
        shutil.copyfile(path, paths[-1])
    stage = stage_of(definition)
    method = "extraction" if stage >= 5 else "placement"
    spef = os.path.join(arguments.work, f"{level}_{method}.spef")
    environment = dict(os.environ, PARASITICS_METHOD=method, PARASITICS_DEF=os.path.abspath(paths[1]),
                       PARASITICS_SPEF=os.path.abspath(spef), PARASITICS_LEFS=" ".join(map(os.path.abspath, lefs)),
                       PARASITICS_LIBS=" ".join(map(os.path.abspath, libs)))
    log = os.path.join(arguments.work, f"parasitics_{level}.log")
    status = run(["openroad", "-threads", str(arguments.threads), "-no_splash", "-exit",
                  os.path.abspath("scripts/parasitics.tcl")], log, arguments.timeout, environment)
    if status != 0 or not os.path.exists(spef):
        return None, f"{method} of {level} parasitics failed (exit {status}), see {log}"

    # The writers escape the underscores of names that the tree builder derived from bus bits
    # (region_g\_0\_), which sta's reader stops at. An underscore needs no escape in SPEF.
    with open(spef) as handle:
        text = handle.read()
    with open(spef, "w") as handle:
        handle.write(text.replace("\\_", "_"))
    return {"method": method, "netlist": paths[0], "spefs": {corner: spef for corner in CORNERS}}, None


def parse(line):
    return dict(item.split("=", 1) for item in line.split())


def slack(value):
    return None if value in ("none", None) else float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-views", required=True)
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    problems = []

    # Parasitics of each level
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    regfile_lefs = [os.path.join(platform, "lef", f"fakeregfile_{size}.lef") for size in ("64x64", "128x64")]
    regfile_libs = [os.path.join(platform, "lib", "NLDM", f"fakeregfile_{size}.lib") for size in ("64x64", "128x64")]
    tile_libs = {corner: os.path.join(arguments.tile_views, f"jet_tile_{corner}.lib") for corner in CORNERS}
    tile_lef = os.path.join(arguments.tile_views, "jet_tile.lef")
    for path in list(tile_libs.values()) + [tile_lef]:
        if not os.path.exists(path):
            problems.append(f"missing tile view {path}")
    tile = top = None
    if not problems:
        tile, problem = level_parasitics(arguments, "jet_tile", arguments.tile_netlist, arguments.tile_def, [], [])
        top, other = level_parasitics(arguments, "jet_builder", arguments.top_netlist, arguments.top_def,
                                      [tile_lef] + regfile_lefs, [tile_libs["SS"]] + regfile_libs)
        problems += [item for item in (problem, other) if item]
    propagated = bool(tile and top and has_clock_tree(tile["netlist"]) and has_clock_tree(top["netlist"]))
    if tile and top:
        print(f"flat timing: tile {tile['netlist']} ({tile['method']}), top {top['netlist']} ({top['method']}),"
              f" clocks {'propagated' if propagated else 'ideal'}")
        source = "placement estimate" if "placement" in (tile["method"], top["method"]) else "extracted"
    else:
        source = "none"

    # One session for each view, mode and corner
    results = {}
    result_file = os.path.join(arguments.work, "results.txt")
    if os.path.exists(result_file):
        os.remove(result_file)
    if not problems:
        for mode in MODES:
            for corner in CORNERS:
                for view in VIEWS:
                    environment = dict(os.environ, FLAT_VIEW=view, FLAT_MODE=mode, FLAT_CORNER=corner,
                                       FLAT_RESULT=result_file, FLAT_TILE_NETLIST=tile["netlist"],
                                       FLAT_TOP_NETLIST=top["netlist"], FLAT_TILE_SPEF=tile["spefs"][corner],
                                       FLAT_TOP_SPEF=top["spefs"][corner], FLAT_TILE_LIB=tile_libs[corner],
                                       FLAT_PROPAGATED="1" if propagated else "0")
                    log = os.path.join(arguments.work, f"{view}_{mode}_{corner}.log")
                    status = run(["sta", "-threads", str(arguments.threads), "-no_splash", "-exit",
                                  "scripts/flat_timing.tcl"], log, arguments.timeout, environment)
                    line = None
                    with open(log) as handle:
                        for text in handle:
                            if text.startswith("flat timing: view="):
                                line = parse(text[len("flat timing: "):])
                    if status != 0 or line is None:
                        problems.append(f"{view} {mode} {corner}: sta failed (exit {status}), see {log}")
                        continue
                    results[(view, mode, corner)] = line

    # Table, in ps: each view's worst setup and hold, then the paths across the tile boundary
    print(f"  {'mode':<6}{'corner':<7}{'view':<6}{'setup':>8}{'hold':>8}{'into setup':>12}{'into hold':>11}"
          f"{'out setup':>11}{'out hold':>10}{'failing':>9}")
    for mode in MODES:
        for corner in CORNERS:
            for view in VIEWS:
                line = results.get((view, mode, corner))
                if not line:
                    continue
                failing = int(line["setup_failing"]) + int(line["hold_failing"])
                print(f"  {mode:<6}{corner:<7}{view:<6}" + "".join(
                    f"{line[key]:>{width}}" for key, width in zip(FIGURES, (8, 8, 12, 11, 11, 10))) + f"{failing:>9}")
                if int(line["unannotated"]):
                    problems.append(f"{view} {mode} {corner}: {line['unannotated']} loaded nets without parasitics")
                if view == "flat":
                    for key in FIGURES:
                        value = slack(line[key])
                        if value is not None and value < 0:
                            problems.append(f"flat {mode} {corner}: {key.replace('_', ' ')} slack {value} ps")

    # Flat against the levels' own views, on the boundary
    for mode in MODES:
        for corner in CORNERS:
            flat = results.get(("flat", mode, corner))
            own = [results.get((view, mode, corner)) for view in ("top", "tile")]
            if not flat or not all(own):
                continue
            for key in ("into_setup", "into_hold", "out_setup", "out_hold"):
                levels = [slack(line[key]) for line in own if slack(line[key]) is not None]
                value = slack(flat[key])
                if value is not None and levels and value < min(levels):
                    print(f"  {mode} {corner} {key.replace('_', ' ')}: flat {value} ps, below both levels' own ({min(levels)} ps)")

    worst_setup = min((slack(line["setup"]) for key, line in results.items() if key[0] == "flat"
                       and slack(line["setup"]) is not None), default=None)
    worst_hold = min((slack(line["hold"]) for key, line in results.items() if key[0] == "flat"
                      and slack(line["hold"]) is not None), default=None)
    for problem in problems:
        print(f"  problem: {problem}")
    figures = f"worst flat setup {worst_setup} ps, hold {worst_hold} ps over {len(MODES)} modes and {len(CORNERS)} corners"
    if len(results) != len(MODES) * len(CORNERS) * len(VIEWS):
        problems.append("some views did not run")
    if problems:
        print(f"FLAT TIMING FAIL: {len(problems)} problems; {figures} ({source} parasitics)")
        return 1
    if source != "extracted":
        print(f"FLAT TIMING FAIL: a level is only placed, so its parasitics are a placement estimate; that estimate meets, {figures}")
        return 1
    print(f"FLAT TIMING PASS: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
