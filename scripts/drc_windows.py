#!/usr/bin/env python3
"""Which of sign-off's DRC windows hold an ECO's changes or the top's own cells, and which were drawn.

Sign-off's DRC deck runs on a draw of the die's windows, which --seed changes. Release 1.x's die
is 34 x 17 windows, and another die's grid is given or derived from its clips. A clip's window
is the one that every shape of its clipped GDS touches. The windows found are written to
drawn_windows.txt in each drc folder, and a folder whose clips were deleted is read from that list."""

import argparse
import hashlib
import json
import math
import pathlib
import re
import sys
import time

import klayout.db as db
import numpy

RELEASE_1X_GRID = (34, 17)
MARGIN = 1.0
SAVED = "drawn_windows.txt"
SMALL = 30.0


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    components = {}
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    for match in re.finditer(r"\n\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end]):
        components[match.group(1)] = (int(match.group(3)) / units, int(match.group(4)) / units)
    nets = {}
    start = text.index("\nNETS ")
    # The slice keeps the newline after the last net, which closes its entry
    end = text.index("\nEND NETS", start) + 1
    for match in re.finditer(r"\n    - (\S+) (.*?);(?=\n)", text[start:end], re.S):
        points = []
        for segment in re.findall(r"(?:ROUTED|NEW) \S+ ((?:\( [-\d* ]+ \) ?)+)", match.group(2)):
            last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
                x = last[0] if x == "*" else int(x) / units
                y = last[1] if y == "*" else int(y) / units
                if last is not None:
                    points.append((last, (x, y)))
                else:
                    points.append(((x, y), (x, y)))
                last = (x, y)
        nets[match.group(1)] = points
    return die, components, nets


def read_placement(path):
    """Die and every component of a DEF with its master, lower left corner and orientation."""
    text = pathlib.Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    header = re.search(r"\nCOMPONENTS (\d+) ;", text)
    start = header.start()
    end = text.index("\nEND COMPONENTS", start)
    components = []
    for match in re.finditer(r"\n\s+- (\S+) (\S+) ([^;]*);", text[start:end]):
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if place is None:
            sys.exit(f"drc_windows: {path}: component {match.group(1)} is not placed")
        components.append((match.group(1), match.group(2), int(place.group(1)) / units,
                           int(place.group(2)) / units, place.group(3)))
    if len(components) != int(header.group(1)):
        sys.exit(f"drc_windows: {path}: read {len(components)} components of {header.group(1)}")
    return die, components


def read_lef(paths):
    macros = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([^;]*?)\s*;", match.group(2), re.M)
            size = re.search(r"^\s*SIZE (\S+) BY (\S+)\s*;", match.group(2), re.M)
            if kind is None or size is None:
                sys.exit(f"drc_windows: {path}: macro {match.group(1)} has no CLASS or SIZE")
            macros[match.group(1)] = (kind.group(1).split(), float(size.group(1)), float(size.group(2)))
    return macros


def window_of(point, die, grid=RELEASE_1X_GRID):
    columns, rows = grid
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    column = min(columns - 1, max(0, int((point[0] - die[0]) // width)))
    row = min(rows - 1, max(0, int((point[1] - die[1]) // height)))
    return column, row


def window_box(window, die, grid):
    width = (die[2] - die[0]) / grid[0]
    height = (die[3] - die[1]) / grid[1]
    return (die[0] + window[0] * width, die[1] + window[1] * height,
            die[0] + (window[0] + 1) * width, die[1] + (window[1] + 1) * height)


def windows_of_segment(start, end, die):
    found = set()
    steps = max(1, int(math.ceil(max(abs(end[0] - start[0]), abs(end[1] - start[1])) / 1.0)))
    for step in range(steps + 1):
        t = step / steps
        found.add(window_of((start[0] + t * (end[0] - start[0]), start[1] + t * (end[1] - start[1])), die))
    return found


def drawn_window(path, die):
    """The window a clipped GDS holds: the one that every shape of the clip touches."""
    columns, rows = RELEASE_1X_GRID
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    limit = int(SMALL / layout.dbu)

    def small(shapes):
        region = db.Region(shapes)
        region.merged_semantics = False
        return region.with_bbox_width(0, limit).with_bbox_height(0, limit)

    total = 0
    box = db.Box()
    for index in layout.layer_indexes():
        region = small(top.begin_shapes_rec(index))
        total += region.count()
        box += region.bbox()
    if not total:
        return None

    # Take the window that every shape touches, not the middle of the layers. Cells and wires
    # that cross a window's edge are kept whole in its clip, and over a macro the cells of the
    # next window can outnumber the window's own wires.
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    box = box.to_dtype(layout.dbu)
    first = window_of((box.left, box.bottom), die)
    last = window_of((box.right, box.top), die)
    best = None
    for column in range(first[0], last[0] + 1):
        for row in range(first[1], last[1] + 1):
            probe = db.DBox(die[0] + column * width - MARGIN, die[1] + row * height - MARGIN,
                            die[0] + (column + 1) * width + MARGIN, die[1] + (row + 1) * height + MARGIN)
            probe = probe.to_itype(layout.dbu)
            outside = total - sum(small(top.begin_shapes_rec_touching(index, probe)).count()
                                  for index in layout.layer_indexes())
            if best is None or outside < best[0]:
                best = (outside, (column, row))
            if not outside:
                return best[1]
    return best[1]


def clip_boxes(path):
    """Boxes in um of a clip's shapes under 30 um, the same shapes that drawn_window counts."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    limit = int(SMALL / layout.dbu)
    boxes = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        region.merged_semantics = False
        for polygon in region.with_bbox_width(0, limit).with_bbox_height(0, limit).each():
            box = polygon.bbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    return numpy.array(boxes, dtype=float).reshape(-1, 4) * layout.dbu


def fit_clip(boxes, die, grid):
    """The window whose box, widened by the margin, the most shapes touch, how many shapes miss
    it, and how many miss the next best window."""
    columns, rows = grid
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows

    # Range of windows that each shape touches, then a summed-area count over the grid
    first_column = numpy.clip(numpy.ceil((boxes[:, 0] - die[0] - MARGIN) / width - 1), 0, columns - 1).astype(int)
    last_column = numpy.clip(numpy.floor((boxes[:, 2] - die[0] + MARGIN) / width), 0, columns - 1).astype(int)
    first_row = numpy.clip(numpy.ceil((boxes[:, 1] - die[1] - MARGIN) / height - 1), 0, rows - 1).astype(int)
    last_row = numpy.clip(numpy.floor((boxes[:, 3] - die[1] + MARGIN) / height), 0, rows - 1).astype(int)
    size = (columns + 1) * (rows + 1)
    counts = (numpy.bincount(first_column * (rows + 1) + first_row, minlength=size)
              - numpy.bincount((last_column + 1) * (rows + 1) + first_row, minlength=size)
              - numpy.bincount(first_column * (rows + 1) + last_row + 1, minlength=size)
              + numpy.bincount((last_column + 1) * (rows + 1) + last_row + 1, minlength=size))
    touching = counts.reshape(columns + 1, rows + 1).cumsum(0).cumsum(1)[:columns, :rows]
    outside = len(boxes) - touching
    order = numpy.argsort(outside, axis=None, kind="stable")
    best = numpy.unravel_index(order[0], outside.shape)
    return (int(best[0]), int(best[1])), int(outside.flat[order[0]]), int(outside.flat[order[1]])


def candidate_grids(die):
    # Windows are about 10 um, so the grid is searched a few windows either side of that
    columns = (die[2] - die[0]) / 10
    rows = (die[3] - die[1]) / 10
    return [(c, r) for c in range(max(1, math.floor(columns) - 2), math.ceil(columns) + 3)
            for r in range(max(1, math.floor(rows) - 2), math.ceil(rows) + 3)]


def read_saved(saved, grid, named=False):
    """Windows of a saved list, and the grid its first line names. Release 1.x's lists name none
    and are on its grid, and lists that name none are refused where named is set."""
    lines = saved.read_text().splitlines()
    if not lines:
        sys.exit(f"drc_windows: {saved} is empty")
    listed = RELEASE_1X_GRID
    if lines[0].startswith("grid "):
        fields = lines.pop(0).split()
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
            sys.exit(f"drc_windows: {saved}: unparsed grid line")
        listed = (int(fields[1]), int(fields[2]))
    elif named:
        sys.exit(f"drc_windows: {saved} names no grid")
    if grid is not None and listed != grid:
        sys.exit(f"drc_windows: {saved} is listed on a {listed[0]} x {listed[1]} grid, "
                 f"not {grid[0]} x {grid[1]}")
    if not lines:
        sys.exit(f"drc_windows: {saved} lists no window")
    windows = []
    for line in lines:
        fields = line.split()
        if len(fields) != 3 or not fields[0].endswith(".gds") \
                or not fields[1].isdigit() or not fields[2].isdigit():
            sys.exit(f"drc_windows: {saved}: unparsed line {line!r}")
        column, row = int(fields[1]), int(fields[2])
        if not (0 <= column < listed[0] and 0 <= row < listed[1]):
            sys.exit(f"drc_windows: {saved}: no such window {line!r}")
        windows.append((column, row))
    return windows, listed


def name(window):
    return f"c{window[0]}r{window[1]}"


def eco_main(arguments):
    die, components, nets = read_def(arguments.def_path)
    touched = {}
    for line in pathlib.Path(arguments.changes).read_text().splitlines():
        fields = line.split()
        if fields[0] == "added":
            cell = fields[1]
            if cell not in components:
                sys.exit(f"drc_windows: added cell {cell} is not in {arguments.def_path}")
            touched.setdefault(window_of(components[cell], die), set()).add("cell")
        elif fields[0] == "rerouted":
            net = fields[1]
            if net not in nets:
                sys.exit(f"drc_windows: rerouted net {net} is not in {arguments.def_path}")
            for start, end in nets[net]:
                for window in windows_of_segment(start, end, die):
                    touched.setdefault(window, set()).add("wire")
    if not touched:
        sys.exit("drc_windows: the change list names no added cell or rerouted net")

    columns, rows = RELEASE_1X_GRID
    drawn = {}
    for folder in arguments.drc:
        files = sorted(pathlib.Path(folder).glob("window*.gds"))
        saved = pathlib.Path(folder) / SAVED
        if files:
            # Each clip's window is written beside the clips, so that the clips can be deleted
            # once the draw is counted and the list still names what the draw held
            lines = []
            for path in files:
                window = drawn_window(path, die)
                if window is None:
                    sys.exit(f"drc_windows: {path} holds no shape")
                drawn.setdefault(window, []).append(folder)
                lines.append(f"{path.name} {window[0]} {window[1]}")
            saved.write_text("".join(line + "\n" for line in lines))
            print(f"drc_windows: {folder}: {len(files)} windows, listed in {SAVED}")
        elif saved.is_file():
            windows, _ = read_saved(saved, RELEASE_1X_GRID)
            for window in windows:
                drawn.setdefault(window, []).append(folder)
            print(f"drc_windows: {folder}: {len(windows)} windows, read from {SAVED} (clips deleted)")
        else:
            sys.exit(f"drc_windows: no window GDS and no {SAVED} in {folder}")

    if arguments.list:
        for folder in arguments.drc:
            held = sorted(window for window in touched if folder in drawn.get(window, []))
            print(f"drc_windows: {folder}: holds {len(held)} of the ECO's windows: "
                  + (" ".join(name(window) for window in held) or "none"))

    covered = sorted(window for window in touched if window in drawn)
    missed = sorted(window for window in touched if window not in drawn)
    print(f"drc_windows: {len(drawn)} of {columns * rows} windows drawn in all")
    print(f"drc_windows: the ECO touches {len(touched)} windows "
          f"({sum(1 for kinds in touched.values() if 'cell' in kinds)} with new cells), "
          f"{len(covered)} of them drawn")
    for column, row in missed:
        print(f"  not drawn: column {column} row {row} ({', '.join(sorted(touched[(column, row)]))})")
    if missed:
        print(f"DRC WINDOWS FAIL: {len(missed)} windows that the ECO touches were not drawn")
        sys.exit(1)
    print("DRC WINDOWS PASS: every window that the ECO touches was drawn")


def own_cells(die, components, macros, grid):
    """For each window, the top's standard cells that overlap it (logic, and fill, decap and
    tap cells apart) and the macros over it."""
    width = (die[2] - die[0]) / grid[0]
    height = (die[3] - die[1]) / grid[1]
    windows = {}
    unknown = sorted({master for _, master, _, _, _ in components if master not in macros})
    if unknown:
        sys.exit(f"drc_windows: no LEF macro for {len(unknown)} masters of the DEF: {' '.join(unknown[:5])}")
    for instance, master, x, y, orientation in components:
        kind, cell_width, cell_height = macros[master]
        if orientation in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if kind[0] == "CORE":
            label = "fill" if len(kind) > 1 and kind[1] in ("SPACER", "WELLTAP") else "logic"
        else:
            label = "macro"

        # A cell belongs to every window that its footprint overlaps by some area
        first_column = max(0, math.floor((x - die[0]) / width))
        last_column = min(grid[0] - 1, math.ceil((x + cell_width - die[0]) / width) - 1)
        first_row = max(0, math.floor((y - die[1]) / height))
        last_row = min(grid[1] - 1, math.ceil((y + cell_height - die[1]) / height) - 1)
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                entry = windows.setdefault((column, row), {"logic": 0, "fill": 0, "macro": []})
                if label == "macro":
                    entry["macro"].append(f"{instance} ({master})")
                else:
                    entry[label] += 1
    return {window: entry for window, entry in windows.items() if entry["logic"] or entry["fill"]}, windows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def passing_draw(folder, layout_hash):
    """Sign-off's own verdict of a draw, read from its run folder above drc."""
    report = pathlib.Path(folder).parent / "report.json"
    if not report.is_file():
        sys.exit(f"drc_windows: {folder}: no report.json beside it, so no verdict of its draw")
    content = json.loads(report.read_text())
    status = content.get("checks", {}).get("drc", {}).get("status")
    if status != "pass":
        sys.exit(f"drc_windows: {folder}: its drc check is {status or 'absent'}, not pass")
    if layout_hash not in content.get("inputs", {}).values():
        sys.exit(f"drc_windows: {folder}: its draw ran on another layout than the DEF given")
    return content["checks"]["drc"].get("seconds")


def fewest(left, held, limit):
    """The fewest screens that hold every window left that some screen holds. The search is exact
    unless it runs out of time, when the greedy choice stands."""
    reachable = set().union(*held.values()) & left if held else set()
    greedy = []
    open_windows = set(reachable)
    while open_windows:
        best = max(sorted(held), key=lambda screen: len(held[screen] & open_windows))
        greedy.append(best)
        open_windows -= held[best]
    chosen = list(greedy)
    deadline = time.monotonic() + limit
    largest = max((len(windows & reachable) for windows in held.values()), default=1)
    timed_out = False

    def search(open_windows, picked):
        nonlocal chosen, timed_out
        if not open_windows:
            if len(picked) < len(chosen):
                chosen = list(picked)
            return
        if len(picked) + math.ceil(len(open_windows) / largest) >= len(chosen):
            return
        if time.monotonic() > deadline:
            timed_out = True
            return
        # Branch on the window that the fewest screens hold
        window = min(sorted(open_windows), key=lambda item: sum(1 for windows in held.values() if item in windows))
        for screen in sorted(held, key=lambda item: -len(held[item] & open_windows)):
            if window in held[screen]:
                search(open_windows - held[screen], picked + [screen])

    search(reachable, [])

    # Order the choice by what each screen adds, so that the most useful draws run first
    ordered = []
    open_windows = set(reachable)
    while len(ordered) < len(chosen):
        best = max(sorted(set(chosen) - {screen for screen, _ in ordered}),
                   key=lambda screen: len(held[screen] & open_windows))
        ordered.append((best, len(held[best] & open_windows)))
        open_windows -= held[best]
    return ordered, reachable, not timed_out


def own_main(arguments):
    die, components = read_placement(arguments.def_path)
    macros = read_lef(arguments.lef)
    layout_hash = sha256(arguments.def_path)

    # Grid given, or else derived from the first folder that holds clips
    grid = None
    if arguments.columns or arguments.rows:
        if not (arguments.columns and arguments.rows):
            sys.exit("drc_windows: give both --columns and --rows, or neither")
        grid = (arguments.columns, arguments.rows)
        print(f"drc_windows: grid {grid[0]} x {grid[1]} given")
    folders = [(folder, True) for folder in arguments.drc] + [(folder, False) for folder in arguments.screen]
    drawn = {}
    for folder, counted in folders:
        files = sorted(pathlib.Path(folder).glob("window*.gds"))
        saved = pathlib.Path(folder) / SAVED
        if counted:
            seconds = passing_draw(folder, layout_hash)
        elif files:
            # A screen has no report, but its run folder holds sign-off's copy of the DEF
            copy = pathlib.Path(folder).parent / "layout" / "final.def"
            if not copy.is_file() or sha256(copy) != layout_hash:
                sys.exit(f"drc_windows: {folder}: its run folder holds no copy of the DEF given")
        if files:
            # Fits on every candidate grid are kept only until the grid is known, since a clip's
            # shapes take some 8 MB
            fits = {}
            for path in files:
                shapes = clip_boxes(path)
                if not len(shapes):
                    sys.exit(f"drc_windows: {path} holds no shape")
                fits[path.name] = {candidate: fit_clip(shapes, die, candidate)
                                   for candidate in ([grid] if grid else candidate_grids(die))}
            if grid is None:
                totals = {}
                for candidate in candidate_grids(die):
                    windows = [fit[candidate][0] for fit in fits.values()]
                    if len(set(windows)) == len(windows):
                        totals[candidate] = sum(fit[candidate][1] for fit in fits.values())
                if not totals:
                    sys.exit(f"drc_windows: {folder}: no grid near 10 um windows puts its {len(files)} clips in different windows")
                ranked = sorted(totals, key=lambda candidate: (totals[candidate], candidate))
                grid = ranked[0]
                runner = (f", against {totals[ranked[1]]} on {ranked[1][0]} x {ranked[1][1]}, the next best"
                          if len(ranked) > 1 else "")
                if len(ranked) > 1 and totals[ranked[1]] <= totals[grid]:
                    sys.exit(f"drc_windows: {folder}: grids {grid[0]} x {grid[1]} and {ranked[1][0]} x "
                             f"{ranked[1][1]} fit its clips equally well")
                print(f"drc_windows: grid {grid[0]} x {grid[1]}, windows of {(die[2] - die[0]) / grid[0]:.3f} x "
                      f"{(die[3] - die[1]) / grid[1]:.3f} um, derived from the {len(files)} clips of {folder}: "
                      f"{totals[grid]} of their shapes lie beyond their window's edge and {MARGIN:g} um{runner}")
            windows = []
            lines = [f"grid {grid[0]} {grid[1]}"]
            for clip, fit in fits.items():
                window = fit[grid][0]
                windows.append(window)
                lines.append(f"{clip} {window[0]} {window[1]}")
            saved.write_text("".join(line + "\n" for line in lines))
            source = f"listed in {SAVED}"
        elif saved.is_file():
            windows, listed = read_saved(saved, grid, named=True)
            if grid is None:
                grid = listed
                print(f"drc_windows: grid {grid[0]} x {grid[1]}, read from {saved}")
            source = f"read from {SAVED} (clips deleted)"
        else:
            sys.exit(f"drc_windows: no window GDS and no {SAVED} in {folder}")
        if len(set(windows)) != len(windows):
            sys.exit(f"drc_windows: {folder}: two clips lie in one window, so the grid is wrong")
        verdict = f", drc passed in {seconds:.0f} s" if counted else ", a screen, which counts for nothing"
        print(f"drc_windows: {folder}: {len(windows)} windows, {source}{verdict}")
        drawn[folder] = set(windows)

    if grid is None:
        sys.exit("drc_windows: no grid given and no folder to derive it from")
    own, everything = own_cells(die, components, macros, grid)
    logic = sum(1 for entry in own.values() if entry["logic"])
    macro_only = sum(1 for window, entry in everything.items() if window not in own)
    print(f"drc_windows: the top's own standard cells overlap {len(own)} of the {grid[0] * grid[1]} windows "
          f"({logic} with logic cells, {len(own) - logic} with fill, decap and tap cells alone); "
          f"{macro_only} hold only tiles and memories and {grid[0] * grid[1] - len(everything)} hold nothing")

    counted = arguments.drc
    covered = set().union(*(drawn[folder] for folder in counted)) if counted else set()
    if arguments.list:
        earlier = set()
        for folder in counted:
            held = sorted(drawn[folder] & set(own))
            new = sorted(set(held) - earlier)
            earlier |= set(held)
            print(f"drc_windows: {folder}: holds {len(held)} of the top's windows, {len(new)} of them "
                  f"held by no folder above: " + (" ".join(name(window) for window in new) or "none"))

    missed = sorted(set(own) - covered)
    if arguments.screen:
        held = {folder: drawn[folder] & set(missed) for folder in arguments.screen}
        if arguments.list:
            for folder in arguments.screen:
                print(f"drc_windows: {folder}: screen holds {len(held[folder])} of the windows left: "
                      + (" ".join(name(window) for window in sorted(held[folder])) or "none"))
        chosen, reachable, proven = fewest(set(missed), held, arguments.search_seconds)
        print(f"drc_windows: {len(reachable)} of the {len(missed)} windows left are held by some screen; "
              f"{'the fewest' if proven else 'a greedy choice of'} {len(chosen)} screens that hold them, "
              f"with the windows that each adds: "
              + (" ".join(f"{screen} (+{added})" for screen, added in chosen) or "none"))

    print(f"drc_windows: {len(covered)} of {grid[0] * grid[1]} windows drawn in all by the counted draws")
    print(f"drc_windows: {len(set(own) & covered)} of the top's {len(own)} windows drawn")
    for window in missed:
        box = window_box(window, die, grid)
        entry = everything[window]
        over = ", with part of " + ", ".join(sorted(entry["macro"])) if entry["macro"] else ""
        print(f"  not drawn: column {window[0]} row {window[1]} (x {box[0]:.1f} to {box[2]:.1f} um, "
              f"y {box[1]:.1f} to {box[3]:.1f} um): {entry['logic']} logic and {entry['fill']} fill, "
              f"decap and tap cells{over}")
    if missed:
        beside = sum(1 for window in missed if everything[window]["macro"])
        print(f"DRC WINDOWS FAIL: {len(missed)} of the top's {len(own)} windows not drawn, "
              f"{beside} of them shared with a tile or memory")
        sys.exit(1)
    print("DRC WINDOWS PASS: every window that holds the top's own cells was drawn")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--changes", help="the ECO stage's list of changes; windows that it touches must be drawn")
    mode.add_argument("--own", action="store_true",
                      help="windows that the DEF's own standard cells overlap must be drawn")
    parser.add_argument("--lef", action="append", default=[],
                        help="with --own, a LEF of the DEF's masters, once for each file")
    parser.add_argument("--columns", type=int, help="with --own, the grid's columns; derived from the clips if not given")
    parser.add_argument("--rows", type=int, help="with --own, the grid's rows")
    parser.add_argument("--drc", action="append", default=[], help="a sign-off run's drc folder, once for each seed")
    parser.add_argument("--screen", action="append", default=[],
                        help="with --own, the drc folder of a screened draw, stopped once its clips were written")
    parser.add_argument("--search-seconds", type=float, default=120,
                        help="with --screen, time for the search for the fewest screens")
    parser.add_argument("--list", action="store_true",
                        help="also print, for each folder, the windows of interest that its draw holds")
    arguments = parser.parse_args()
    if arguments.changes:
        if arguments.lef or arguments.columns or arguments.rows or arguments.screen:
            parser.error("--lef, --columns, --rows and --screen go with --own")
        eco_main(arguments)
    else:
        if not arguments.lef:
            parser.error("--own needs the LEF of the DEF's masters (--lef)")
        own_main(arguments)


if __name__ == "__main__":
    main()
