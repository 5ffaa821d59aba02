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


def copy_cell(source_layout, name, target_layout, target):
    source = source_layout.cell(name)
    if source is None:
        return False
    target.clear()
    target.copy_tree(source)
    target.ghost_cell = False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="*", default=[])
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    options = reader_options(args.lyt, args.lef)
    options.lefdef_config.macro_layout_files = args.gds
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Macros with no GDS get their LEF pins and labels, and stay black boxes.
    for lef in args.macro_lef:
        macro_layout = db.Layout()
        macro_layout.read(lef, reader_options(args.lyt, [args.lef[0]]))
        for cell in macro_layout.each_cell():
            target = layout.cell(cell.name)
            if target is not None and target.is_empty():
                copy_cell(macro_layout, cell.name, layout, target)
                print(f"gds: {cell.name} from its LEF")

    # Every cell below the top must have a layout, but for the allowed ones.
    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if not (args.allow_empty and re.fullmatch(args.allow_empty, cell.name)):
                missing.append(cell.name)
    if missing:
        print("gds: no layout for " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
