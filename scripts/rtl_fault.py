#!/usr/bin/env python3
"""Scratch copy of the RTL with one control flop's reset taken out, to show that the reset check fails."""

import argparse
import os
import shutil
import sys

FAULTS = {
    "tile-stage": (
        "rtl/tile/jet_tile_control.sv",
        "    if (!rst_n || list_start) begin\n      stage <= '0;",
        "    if (list_start) begin\n      stage <= '0;",
    ),
    "tile-loading": (
        "rtl/tile/jet_tile_control.sv",
        "    if (!rst_n) begin\n      loading <= 1'b0;\n    end else if (list_start) begin",
        "    if (list_start) begin",
    ),
    "top-merging": (
        "rtl/top/jet_output_merge.sv",
        "    if (!core_rst_n) begin\n      merging <= 1'b0;\n    end else begin\n"
        "      merging <= merge_start | (merging & ~last_beat);\n    end",
        "    merging <= merge_start | (merging & ~last_beat);",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    parser.add_argument("--source", default=".", help="folder whose rtl/ is copied")
    parser.add_argument("--out", required=True, help="folder that receives the copy of rtl/")
    arguments = parser.parse_args()

    path, old, new = FAULTS[arguments.fault]
    target = os.path.join(arguments.out, "rtl")
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(os.path.join(arguments.source, "rtl"), target)
    original = os.path.normpath(os.path.join(arguments.source, path))
    copy = os.path.join(arguments.out, path)
    with open(copy) as handle:
        text = handle.read()
    if text.count(old) != 1:
        sys.exit(f"rtl_fault: the reset of {arguments.fault} is no longer written as expected in {original}")
    with open(copy, "w") as handle:
        handle.write(text.replace(old, new))
    print(f"rtl_fault: {arguments.fault}: reset taken out of {original} in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
