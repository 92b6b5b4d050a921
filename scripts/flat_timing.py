#!/usr/bin/env python3
"""Flat timing of the top with every tile instance, on both levels' sign-off parasitics."""

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
VIEWS = ["tile", "top", "flat"]
FIGURES = ["setup", "hold", "into_setup", "into_hold", "out_setup", "out_hold"]
KEYS = ["view", "mode", "corner", "period", "unannotated", "tns", "setup_failing", "hold_failing"] + FIGURES
SECTIONS = ["all, setup", "all, hold", "into, setup", "into, hold", "out_of, setup", "out_of, hold"]


# Netlist and parasitics of one level's whole sign-off run
def signoff_inputs(folder, problems):
    level = {"folder": folder, "netlist": os.path.join(folder, "layout", "final.v"),
             "spefs": {corner: os.path.join(folder, "parasitics", f"{corner}.spef") for corner in CORNERS}}
    report = os.path.join(folder, "report.json")
    for path in [report, level["netlist"]] + list(level["spefs"].values()):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"missing {path}")
    level["verdict"] = "none"
    if os.path.isfile(report):
        try:
            with open(report) as handle:
                level["verdict"] = json.load(handle).get("verdict", "none")
        except ValueError:
            problems.append(f"unreadable {report}")
    return level


def run(command, log, timeout, environment):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  env=environment).returncode
        except subprocess.TimeoutExpired:
            return "time-out"


# The result line and every path section of one session's log
def read_log(log):
    line = None
    sections = {}
    current = None
    with open(log) as handle:
        for text in handle:
            if text.startswith("flat timing: view="):
                line = dict(item.split("=", 1) for item in text[len("flat timing: "):].split())
            elif text.startswith("# ") and text[2:].strip() in SECTIONS:
                current = text[2:].strip()
                sections[current] = False
            elif current and "slack (" in text:
                sections[current] = True
    return line, sections


def slack(value):
    return None if value in ("none", None) else float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--tile-views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--period", type=float, required=True, help="the grade's clk period in ps, which func mode must read")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    problems = []

    tile = signoff_inputs(arguments.tile_signoff, problems)
    top = signoff_inputs(arguments.top_signoff, problems)
    tile_libs = {corner: os.path.join(arguments.tile_views, f"jet_tile_{corner}.lib") for corner in CORNERS}
    for path in tile_libs.values():
        if not os.path.isfile(path):
            problems.append(f"missing tile view {path}")
    print(f"flat timing: tile {tile['folder']} (sign-off {tile['verdict']}), top {top['folder']}"
          f" (sign-off {top['verdict']}), their netlists and SPEF at SS and FF")

    # One sta session for each view, mode and corner, a few at a time
    sessions = {}
    if not problems:
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            for mode in MODES:
                for corner in CORNERS:
                    for view in VIEWS:
                        environment = dict(os.environ, FLAT_VIEW=view, FLAT_MODE=mode, FLAT_CORNER=corner,
                                           FLAT_TILE_NETLIST=tile["netlist"], FLAT_TOP_NETLIST=top["netlist"],
                                           FLAT_TILE_SPEF=tile["spefs"][corner], FLAT_TOP_SPEF=top["spefs"][corner],
                                           FLAT_TILE_LIB=tile_libs[corner])
                        log = os.path.join(arguments.work, f"{view}_{mode}_{corner}.log")
                        command = ["sta", "-threads", "1", "-no_splash", "-exit", "scripts/flat_timing.tcl"]
                        sessions[(view, mode, corner)] = (log, pool.submit(run, command, log, arguments.timeout,
                                                                           environment))

    # Each session must give its result line, every figure and a path in every section
    results = {}
    for key, (log, future) in sessions.items():
        status = future.result()
        name = " ".join(key)
        mode = key[1]
        line, sections = read_log(log)
        if status != 0 or line is None:
            problems.append(f"{name}: sta failed (exit {status}), see {log}")
            continue
        missing = [item for item in KEYS if item not in line]
        missing += [f"{item} figure" for item in FIGURES if line.get(item, "none") == "none"]
        missing += [f"'{section}' paths" for section in SECTIONS if not sections.get(section)]
        if missing:
            problems.append(f"{name}: no {', '.join(missing)} in {log}")
            continue
        if mode == "func" and abs(float(line["period"]) - arguments.period) > 0.05:
            problems.append(f"{name}: clk period {line['period']} ps read, not {arguments.period:g}")
        if int(line["unannotated"]):
            problems.append(f"{name}: {line['unannotated']} loaded nets without parasitics")
        results[key] = line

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
                if view == "flat":
                    for key in FIGURES:
                        if slack(line[key]) < 0:
                            problems.append(f"flat {mode} {corner}: {key.replace('_', ' ')} slack {line[key]} ps")

    # Flat against the levels' own views, on the boundary
    for mode in MODES:
        for corner in CORNERS:
            flat = results.get(("flat", mode, corner))
            own = [results.get((view, mode, corner)) for view in ("top", "tile")]
            if not flat or not all(own):
                continue
            for key in ("into_setup", "into_hold", "out_setup", "out_hold"):
                level = min(slack(line[key]) for line in own)
                if slack(flat[key]) < level:
                    print(f"  {mode} {corner} {key.replace('_', ' ')}: flat {flat[key]} ps, below both levels' own"
                          f" ({level} ps)")

    if len(results) != len(MODES) * len(CORNERS) * len(VIEWS) and not problems:
        problems.append("some views did not run")
    flats = [line for key, line in results.items() if key[0] == "flat"]
    worst_setup = min((slack(line["setup"]) for line in flats), default=None)
    worst_hold = min((slack(line["hold"]) for line in flats), default=None)
    figures = (f"worst flat setup {worst_setup} ps, hold {worst_hold} ps over {len(MODES)} modes and {len(CORNERS)} corners"
               f" at a clk period of {arguments.period:g} ps")
    for problem in problems:
        print(f"  problem: {problem}")
    if problems:
        print(f"FLAT TIMING FAIL: {len(problems)} problems; {figures}")
        return 1
    print(f"FLAT TIMING PASS: {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
