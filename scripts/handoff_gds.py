"""Check that the merged top GDS holds the routed tile and the kit's register files as given."""

import argparse
import sys

import klayout.db as db

# Release 1.x: eight region banks and two jet memories
REGFILES = {"fakeregfile_64x64": 8, "fakeregfile_128x64": 2}


def shape_count(cell):
    return sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--regfile", action="append", metavar="NAME=COUNT",
                        help="register files placed in the top, in place of release 1.x's")
    args = parser.parse_args()
    regfiles = dict(REGFILES)
    if args.regfile:
        regfiles = {}
        for item in args.regfile:
            name, _, count = item.partition("=")
            if not count.isdigit():
                parser.error(f"--regfile {item}: not NAME=COUNT")
            regfiles[name] = int(count)

    top = db.Layout()
    top.read(args.top)
    tile = db.Layout()
    tile.read(args.tile)
    faults = []

    top_cell = top.top_cell()
    print(f"top cell {top_cell.name}, {top_cell.dbbox()}")
    if top_cell.name != "jet_builder":
        faults.append(f"top cell is {top_cell.name}, not jet_builder")

    # Routed tile: the same cells and geometry as its own GDS, eight times. The geometry is
    # compared merged, because the flow's merge reads a cell that both GDS files hold twice.
    merged = top.cell("jet_tile")
    if merged is None:
        faults.append("no jet_tile cell")
    else:
        own = tile.cell("jet_tile")
        placed = sum(1 for instance in top_cell.each_inst() if instance.cell.name == "jet_tile")
        print(f"jet_tile: {merged.dbbox()}, {merged.child_instances()} instances, {placed} placed")
        if merged.dbbox() != own.dbbox():
            faults.append(f"jet_tile box {merged.dbbox()} against {own.dbbox()}")
        if merged.child_instances() != own.child_instances():
            faults.append(f"jet_tile has {merged.child_instances()} instances, its own GDS {own.child_instances()}")
        if placed != 8:
            faults.append(f"{placed} jet_tile instances, not 8")
        doubled = 0
        for index in [own.cell_index()] + list(own.called_cells()):
            name = tile.cell(index).name
            other = top.cell(name)
            if other is None:
                faults.append(f"{name} missing below jet_tile")
                continue
            if shape_count(other) != shape_count(tile.cell(index)):
                doubled += 1
            for layer in tile.layer_indexes():
                info = tile.get_info(layer)
                expected = db.Region(tile.cell(index).shapes(layer))
                found = db.Region(other.shapes(top.layer(info)))
                if not (expected ^ found).is_empty():
                    faults.append(f"{name} differs on {info}")
        print(f"jet_tile cells: {len(list(own.called_cells())) + 1}, geometry equal, {doubled} with repeated shapes")

    # The kit gives the register files no layout, so they stay empty cells. A kind that is not
    # expected must not be placed at all.
    present = {cell.name for cell in top.each_cell() if cell.name.startswith("fakeregfile_")}
    for name in list(regfiles) + sorted(present - set(regfiles)):
        cell = top.cell(name)
        placed = sum(1 for instance in top_cell.each_inst() if instance.cell.name == name)
        shapes = "absent" if cell is None else f"{shape_count(cell)} shapes"
        print(f"{name}: {placed} placed, {shapes}")
        if placed != regfiles.get(name, 0):
            faults.append(f"{placed} {name} placed, not {regfiles.get(name, 0)}")

    for fault in faults:
        print(f"GDS FAIL: {fault}")
    if faults:
        return 1
    print("GDS PASS jet_builder.gds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
