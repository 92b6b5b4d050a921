#!/usr/bin/env python3
"""Mutated copy of the derivative's frozen RTL for one sign-off mutant.

    s18_mutant_src.py --src build/s18/src --out DIR MUTANT

The mutation goes in through parameters of the copied modules, so every instance keeps its
hierarchical name and only the instance that sign-off mutated changes. Each edit has to match
exactly once, so that a change of the frozen sources cannot leave a copy unmutated.
"""
import argparse
import pathlib
import shutil
import sys

MUTANTS = {
    "top11": "clock inverted at pin CLK of u_tile3.u_slots.slot_g[12].u_gate.u_icg",
    "top98": "bit 2 of 'load_count + SLOT_W'(1)' inverted in u_tile2.u_control",
    "top14": "u_tile0.u_control.start_loop inverted (caught)",
    "tile4": "pin SE of unit_g[13].u_unit.u_difference_gate.u_icg stuck at 1",
    "tile104": "'load_count == SLOT_W'(SLOTS - 1)' stuck at 1 in u_control.start_loop (caught)",
    "top11_tile": "top11's change in a lone jet_tile",
    "top98_tile": "top98's change in a lone jet_tile",
}


def edit(path, old, new):
    text = path.read_text()
    count = text.count(old)
    if count != 1:
        sys.exit(f"s18_mutant_src: {path}: {count} matches of {old!r}, not 1")
    path.write_text(text.replace(old, new))


def tile_control(rtl):
    # MUTANT: 98 load count bit 2, 14 start_loop inverted, 104 count compare stuck at 1
    path = rtl / "tile/jet_tile_control.sv"
    edit(path, "module jet_tile_control\n  import jet_pkg::*;\n(",
         "module jet_tile_control\n  import jet_pkg::*;\n#(parameter int MUTANT = 0)\n(")
    edit(path, "load_count <= load_count + SLOT_W'(1);",
         "load_count <= (load_count + SLOT_W'(1)) ^ ((MUTANT == 98) ? SLOT_W'(4) : SLOT_W'(0));")
    edit(path, "assign start_loop = loading && (load_count == SLOT_W'(SLOTS - 1));",
         "assign start_loop = (MUTANT == 14) ^ (loading && ((MUTANT == 104) || "
         "(load_count == SLOT_W'(SLOTS - 1))));")


def slot_array(rtl):
    path = rtl / "tile/jet_slot_array.sv"
    edit(path, "module jet_slot_array\n  import jet_pkg::*;\n(",
         "module jet_slot_array\n  import jet_pkg::*;\n#(parameter int MUTANT_SLOT = -1)\n(")
    edit(path, "jet_clock_gate u_gate (\n      .clk(clk),",
         "jet_clock_gate u_gate (\n      .clk((k == MUTANT_SLOT) ? ~clk : clk),")


def distance_unit(rtl):
    path = rtl / "tile/jet_distance_unit.sv"
    edit(path, "module jet_distance_unit\n  import jet_pkg::*;\n(",
         "module jet_distance_unit\n  import jet_pkg::*;\n#(parameter bit MUTANT_SE = 1'b0)\n(")
    edit(path, ".enable(broadcast && free && jet_open),\n    .scan_en(scan_en),",
         ".enable(broadcast && free && jet_open),\n    .scan_en(MUTANT_SE ? 1'b1 : scan_en),")


def tile(rtl, control=0, slot=-1, se_unit=-1):
    path = rtl / "tile/jet_tile.sv"
    edit(path, "module jet_tile\n  import jet_pkg::*;\n(",
         "module jet_tile\n  import jet_pkg::*;\n#(parameter int MUTANT_CONTROL = %d, "
         "parameter int MUTANT_SLOT = %d)\n(" % (control, slot))
    edit(path, "jet_tile_control u_control (",
         "jet_tile_control #(.MUTANT(MUTANT_CONTROL)) u_control (")
    edit(path, "jet_slot_array u_slots (", "jet_slot_array #(.MUTANT_SLOT(MUTANT_SLOT)) u_slots (")
    edit(path, "jet_distance_unit u_unit (",
         "jet_distance_unit #(.MUTANT_SE(k == %d)) u_unit (" % se_unit)


def builder(rtl, instance, setting):
    edit(rtl / "top/jet_builder.sv", f"jet_tile {instance} (", f"jet_tile #({setting}) {instance} (")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    shutil.copytree(pathlib.Path(args.src) / "rtl", out / "rtl")
    rtl = out / "rtl"
    tile_control(rtl)
    slot_array(rtl)
    distance_unit(rtl)

    if args.mutant == "top11":
        tile(rtl)
        builder(rtl, "u_tile3", ".MUTANT_SLOT(12)")
    elif args.mutant == "top98":
        tile(rtl)
        builder(rtl, "u_tile2", ".MUTANT_CONTROL(98)")
    elif args.mutant == "top14":
        tile(rtl)
        builder(rtl, "u_tile0", ".MUTANT_CONTROL(14)")
    elif args.mutant == "tile4":
        tile(rtl, se_unit=13)
    elif args.mutant == "tile104":
        tile(rtl, control=104)
    elif args.mutant == "top11_tile":
        tile(rtl, slot=12)
    elif args.mutant == "top98_tile":
        tile(rtl, control=98)
    (out / "mutant.txt").write_text(f"{args.mutant}: {MUTANTS[args.mutant]}\n")


if __name__ == "__main__":
    main()
