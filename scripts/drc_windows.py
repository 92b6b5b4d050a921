#!/usr/bin/env python3
"""Which of sign-off's DRC windows hold an ECO's new cells and rerouted wires, and which were drawn.

Sign-off's DRC deck runs on a draw of the die's 34 x 17 windows, which --seed changes; a window
is found as the one that every shape of its clipped GDS touches. The windows found are written
to drawn_windows.txt in each drc folder, and a folder whose clips were deleted is read from
that list."""

import argparse
import math
import pathlib
import re
import sys

import klayout.db as db

COLUMNS = 34
ROWS = 17
MARGIN = 1.0
SAVED = "drawn_windows.txt"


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


def window_of(point, die):
    width = (die[2] - die[0]) / COLUMNS
    height = (die[3] - die[1]) / ROWS
    column = min(COLUMNS - 1, max(0, int((point[0] - die[0]) // width)))
    row = min(ROWS - 1, max(0, int((point[1] - die[1]) // height)))
    return column, row


def windows_of_segment(start, end, die):
    found = set()
    steps = max(1, int(math.ceil(max(abs(end[0] - start[0]), abs(end[1] - start[1])) / 1.0)))
    for step in range(steps + 1):
        t = step / steps
        found.add(window_of((start[0] + t * (end[0] - start[0]), start[1] + t * (end[1] - start[1])), die))
    return found


def drawn_window(path, die):
    """The window a clipped GDS holds: the one that every shape of the clip touches."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    limit = int(30 / layout.dbu)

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
    width = (die[2] - die[0]) / COLUMNS
    height = (die[3] - die[1]) / ROWS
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the ECO's routed DEF")
    parser.add_argument("--changes", required=True, help="the ECO stage's list of changes")
    parser.add_argument("--drc", action="append", default=[], help="a sign-off run's drc folder, once for each seed")
    parser.add_argument("--list", action="store_true",
                        help="also print, for each folder, the windows that the ECO touches which its draw holds")
    arguments = parser.parse_args()

    die, components, nets = read_def(arguments.def_path)
    touched = {}
    for line in pathlib.Path(arguments.changes).read_text().splitlines():
        fields = line.split()
        if fields[0] == "added":
            name = fields[1]
            if name not in components:
                sys.exit(f"drc_windows: added cell {name} is not in {arguments.def_path}")
            touched.setdefault(window_of(components[name], die), set()).add("cell")
        elif fields[0] == "rerouted":
            name = fields[1]
            if name not in nets:
                sys.exit(f"drc_windows: rerouted net {name} is not in {arguments.def_path}")
            for start, end in nets[name]:
                for window in windows_of_segment(start, end, die):
                    touched.setdefault(window, set()).add("wire")
    if not touched:
        sys.exit("drc_windows: the change list names no added cell or rerouted net")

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
            lines = saved.read_text().splitlines()
            if not lines:
                sys.exit(f"drc_windows: {saved} is empty")
            for line in lines:
                fields = line.split()
                if len(fields) != 3 or not fields[0].endswith(".gds") \
                        or not fields[1].isdigit() or not fields[2].isdigit():
                    sys.exit(f"drc_windows: {saved}: unparsed line {line!r}")
                column, row = int(fields[1]), int(fields[2])
                if not (0 <= column < COLUMNS and 0 <= row < ROWS):
                    sys.exit(f"drc_windows: {saved}: no such window {line!r}")
                drawn.setdefault((column, row), []).append(folder)
            print(f"drc_windows: {folder}: {len(lines)} windows, read from {SAVED} (clips deleted)")
        else:
            sys.exit(f"drc_windows: no window GDS and no {SAVED} in {folder}")

    if arguments.list:
        for folder in arguments.drc:
            held = sorted(window for window in touched if folder in drawn.get(window, []))
            print(f"drc_windows: {folder}: holds {len(held)} of the ECO's windows: "
                  + (" ".join(f"c{column}r{row}" for column, row in held) or "none"))

    covered = sorted(window for window in touched if window in drawn)
    missed = sorted(window for window in touched if window not in drawn)
    print(f"drc_windows: {len(drawn)} of {COLUMNS * ROWS} windows drawn in all")
    print(f"drc_windows: the ECO touches {len(touched)} windows "
          f"({sum(1 for kinds in touched.values() if 'cell' in kinds)} with new cells), "
          f"{len(covered)} of them drawn")
    for column, row in missed:
        print(f"  not drawn: column {column} row {row} ({', '.join(sorted(touched[(column, row)]))})")
    if missed:
        print(f"DRC WINDOWS FAIL: {len(missed)} windows that the ECO touches were not drawn")
        sys.exit(1)
    print("DRC WINDOWS PASS: every window that the ECO touches was drawn")


if __name__ == "__main__":
    main()
