#!/usr/bin/env python3
"""Fill the empty partition cells of a streamed top with each partition's own GDS, in KLayout."""

import argparse
import re
import sys

import klayout.db as db

ORIENTS = {
    "N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}


def def_placements(path, master):
    """Lower-left corner and orientation of each copy of master in a DEF, in microns."""
    units = None
    found = []
    pattern = re.compile(r"-\s+(\S+)\s+" + re.escape(master) +
                         r"\s+\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = pattern.search(line)
            if match:
                name, x, y, orient = match.groups()
                found.append((name, int(x) / units, int(y) / units, orient))
    return found


def copy_partition(top, target, block, source):
    """Copy source and the cells below it into target. Cells that the top
    already has by name (the kit's) are used as they are, not copied again."""
    layers = {index: top.layer(block.get_info(index)) for index in block.layer_indexes()}
    below = set(source.called_cells())
    mapped = {}
    added = 0
    for index in block.each_cell_bottom_up():
        if index != source.cell_index() and index not in below:
            continue
        cell = block.cell(index)
        if index == source.cell_index():
            copy = target
        else:
            existing = top.cell(cell.name)
            if existing is not None:
                mapped[index] = existing.cell_index()
                continue
            copy = top.create_cell(cell.name)
            added += 1
        mapped[index] = copy.cell_index()
        for layer, top_layer in layers.items():
            copy.shapes(top_layer).insert(cell.shapes(layer))
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapped[array.cell_index]
            copy.insert(array)
    return added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the top, streamed with its partitions left empty")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF, for the copies' places")
    parser.add_argument("--partition", nargs="+", required=True, metavar="NAME=GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.gds)
    top_cell = top.top_cell()
    for entry in args.partition:
        name, path = entry.split("=", 1)
        target = top.cell(name)
        if target is None or not target.is_empty():
            print(f"gds: {name} is no empty cell of {args.gds}", file=sys.stderr)
            return 1
        block = db.Layout()
        block.read(path)
        source = block.cell(name)
        if source is None or abs(block.dbu - top.dbu) > 1e-12:
            print(f"gds: {path} has no cell {name} at the top's grid", file=sys.stderr)
            return 1
        added = copy_partition(top, target, block, source)
        print(f"gds: {name} from {path}, {added} cells added, box {target.dbbox()}")

        # The copies were streamed while the cell was empty, so a mirrored
        # one stands off its place. Each goes where the DEF puts its lower
        # left corner, with the DEF's orientation.
        box = target.dbbox()
        wanted = {}
        for inst_name, x, y, orient in def_placements(args.def_file, name):
            rotation = db.DTrans(ORIENTS[orient], db.DVector(0, 0))
            corner = box.transformed(rotation).p1
            wanted[(round(x, 4), round(y, 4), orient)] = (inst_name, db.DTrans(ORIENTS[orient], db.DVector(x, y) - db.DVector(corner)))
        placed = 0
        for inst in list(top_cell.each_inst()):
            if inst.cell_index != target.cell_index():
                continue
            trans = inst.dcplx_trans
            orient = next((key for key, code in ORIENTS.items()
                           if db.DTrans(code, db.DVector(0, 0)).to_s().split()[0] == trans.to_s().split()[0]), None)
            corner = inst.dbbox().p1
            key = next((key for key in ((round(trans.disp.x, 4), round(trans.disp.y, 4), orient),
                                        (round(corner.x, 4), round(corner.y, 4), orient)) if key in wanted), None)
            if key is None:
                print(f"gds: a copy of {name} at {trans} matches no DEF component", file=sys.stderr)
                return 1
            inst_name, place = wanted.pop(key)
            inst.dcplx_trans = db.DCplxTrans(place)
            print(f"gds: {inst_name} {orient} at {inst.dbbox()}")
            placed += 1
        if wanted:
            print(f"gds: {len(wanted)} copies of {name} in the DEF are missing from the GDS", file=sys.stderr)
            return 1

    top.write(args.out)
    print(f"gds: {args.out}, top cell {top_cell.name}, {top.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
