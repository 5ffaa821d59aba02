"""Stream a routed DEF to GDS with the cells' own layouts, in KLayout."""

import argparse
import re
import sys

import klayout.db as db


def reader_options(lyt, lefs):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    # LEF paths are given in full here: the .lyt's own ones count from the
    # DEF's folder, and a GDS streamed from elsewhere loses its vias.
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = reader_options(args.lyt, args.lef)
    options.lefdef_config.macro_layout_files = args.gds
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every cell below the top must have a layout, but for the allowed ones.
    # Macros without GDS stay empty, which the decks take as black boxes.
    # Their LEF pins are kept out: the pin datatype counts as metal there,
    # and the SRAM LEF puts signal pins 24 nm from its own M4 supply strips.
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if args.allow_empty and re.fullmatch(args.allow_empty, cell.name):
                cell.ghost_cell = False
            else:
                missing.append(cell.name)
    if missing:
        print("gds: no layout for " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
