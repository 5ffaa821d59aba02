#!/usr/bin/env python3
"""Fill the empty partition cells of a streamed top with each partition's own GDS, in KLayout."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the top, streamed with its partitions left empty")
    parser.add_argument("--partition", nargs="+", required=True, metavar="NAME=GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top = db.Layout()
    top.read(args.gds)
    for entry in args.partition:
        name, path = entry.split("=", 1)
        target = top.cell(name)
        if target is None or not target.is_empty():
            print(f"gds: {name} is no empty cell of {args.gds}", file=sys.stderr)
            return 1
        block = db.Layout()
        block.read(path)
        source = block.cell(name)
        if source is None:
            print(f"gds: {path} has no cell {name}", file=sys.stderr)
            return 1

        # Cells below the partition are matched by name, so the kit's cells
        # that both levels use are not copied twice. The others come along.
        mapping = db.CellMapping()
        added = mapping.from_names_full(top, target.cell_index(), block, source.cell_index())
        target.copy_tree_shapes(source, mapping)
        print(f"gds: {name} from {path}, {len(added)} cells added, box {target.dbbox()}")

    top.write(args.out)
    print(f"gds: {args.out}, top cell {top.top_cell().name}, {top.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
