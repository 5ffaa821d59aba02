"""Squares of the die that DRC runs have checked.

Sign-off checks an ASAP7 die on a sample of 10 um squares and keeps each
checked cut as drc/windowN.gds in its run folder, but names no square. This
places every cut on its square by the gate shapes that it holds, all of
which lie within the square and a 0.6 um halo but for the tap cell that
each cut gets. A cut without other gate shapes (over a macro, say) is
placed by its other shapes, and listed.
It prints the squares that each run adds, the total, and a map:
'#' checked, 'o' unchecked over a macro or partition, '.' unchecked elsewhere.
With --describe it also says what each unchecked square holds: where it
lies (in a block, over an SRAM or in the logic area; at the top, over a
partition, in the spine between the partition rows, in a channel between
two partitions of a row, or in the margin outside them all) and whether any
signal wire of the layout's DEF or any cell other than fill, tap and decap
lies in it.

    python3 scripts/drc_windows.py --def L.def --lef M.lef ... RUN_DIR ...

--earlier EXCERPT adds the squares of the map that an earlier run of this
script printed for the same name, for draws whose folders are gone.

Fails on a run without cuts, on a cut count that differs from the run's
report, on a cut that fits no square, and on two cuts of a run on one square.
"""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db
import numpy

SQUARE_UM = 10.0
HALO_UM = 0.6
GATE = (7, 0)
BOUNDARY = (235, 0)
TAP_SHAPES = 2
MISSED_SHARE = 0.01


def die_and_macros(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    text = open(def_path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    boxes = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = float(x) / unit, float(y) / unit
        boxes.append((x0, y0, x0 + w, y0 + h))
    if not boxes:
        sys.exit(f"drc-windows: no macro of the LEF files placed in {def_path}")
    return die, boxes


def shape_boxes(gds):
    """Boxes of the cut's gate shapes and of all its shapes, in um."""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    gates, shapes = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key == BOUNDARY:
            continue
        found = shapes if key != GATE else gates
        it = top.begin_shapes_rec(index)
        while not it.at_end():
            box = it.shape().bbox().transformed(it.trans())
            found.append((box.left, box.bottom, box.right, box.top))
            it.next()
    shapes.extend(gates)
    unit = layout.dbu
    return (numpy.array(gates, dtype=float).reshape(-1, 4) * unit,
            numpy.array(shapes, dtype=float).reshape(-1, 4) * unit)


def outside(boxes, grid, square):
    """How many shapes miss a square and its halo."""
    x0, y0, sx, sy, nx, ny = grid
    column, row = square
    left, bottom = x0 + column * sx - HALO_UM, y0 + row * sy - HALO_UM
    right, top = left + sx + 2 * HALO_UM, bottom + sy + 2 * HALO_UM
    return int(numpy.count_nonzero((boxes[:, 2] < left) | (boxes[:, 0] > right) |
                                   (boxes[:, 3] < bottom) | (boxes[:, 1] > top)))


def votes_of(boxes, grid):
    x0, y0, sx, sy, nx, ny = grid
    columns = numpy.clip(((boxes[:, 0] + boxes[:, 2]) / 2 - x0) // sx, 0, nx - 1).astype(int)
    rows = numpy.clip(((boxes[:, 1] + boxes[:, 3]) / 2 - y0) // sy, 0, ny - 1).astype(int)
    votes = {}
    for column, row in zip(columns.tolist(), rows.tolist()):
        votes[(column, row)] = votes.get((column, row), 0) + 1
    return votes


def place(gates, shapes, grid):
    """The cut's square. A cut holds every shape that touches its square and
    halo, whole, so the square is the one that leaves the fewest of all the
    cut's shapes outside its halo; ties go to the square that holds the most
    gate centers. Candidates are the squares that hold the most centers and
    their neighbours: a square mostly over a macro, or sparse, can hold fewer
    centers than the cells along its edges."""
    nx, ny = grid[4], grid[5]
    gate_votes = votes_of(gates, grid)
    votes = gate_votes if len(gates) > TAP_SHAPES else votes_of(shapes, grid)
    top = sorted(votes, key=votes.get, reverse=True)[:3]
    candidates = {(c + dc, r + dr) for c, r in top for dc in (-1, 0, 1) for dr in (-1, 0, 1)
                  if 0 <= c + dc < nx and 0 <= r + dr < ny}
    scored = sorted((outside(shapes, grid, square), -gate_votes.get(square, 0), square)
                    for square in candidates)
    best, _, square = scored[0]
    tied = len(scored) > 1 and scored[1][:2] == scored[0][:2]
    return square, best, tied


FILL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def square_of(grid, x, y):
    x0, y0, sx, sy, nx, ny = grid
    return (min(max(int((x - x0) // sx), 0), nx - 1), min(max(int((y - y0) // sy), 0), ny - 1))


def component_names(def_path):
    text = open(def_path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return set(re.findall(r"^\s*- (\S+) ", components, re.M))


def contents(def_path, grid, known=None):
    """Signal wire layers and cells by square, from the DEF's NETS and
    COMPONENTS, and the cells whose names are not in KNOWN. A wire marks
    every square that its segment crosses."""
    text = open(def_path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    wires, logic, fill, added = {}, {}, {}, {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y in re.findall(
            r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", components):
        square = square_of(grid, float(x) / unit, float(y) / unit)
        found = fill if FILL_MASTER.match(master) else logic
        found[square] = found.get(square, 0) + 1
        if known is not None and name not in known and not FILL_MASTER.match(master):
            added[square] = added.get(square, 0) + 1
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    for statement in re.split(r"\+ ROUTED|\bNEW\b", nets):
        words = statement.split(None, 1)
        if len(words) < 2 or not words[0].startswith("M"):
            continue
        layer = words[0]
        last = None
        for px, py in POINT.findall(words[1].split(";")[0].split("\n-")[0]):
            x = last[0] if px == "*" else float(px) / unit
            y = last[1] if py == "*" else float(py) / unit
            start = square_of(grid, *(last or (x, y)))
            end = square_of(grid, x, y)
            for column in range(min(start[0], end[0]), max(start[0], end[0]) + 1):
                for row in range(min(start[1], end[1]), max(start[1], end[1]) + 1):
                    wires.setdefault((column, row), set()).add(layer)
            last = (x, y)
    return wires, logic, fill, added


def earlier_squares(path, name, nx, ny):
    """The '#' squares of NAME's map in an earlier excerpt of this script."""
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        found = re.match(rf"{re.escape(name)}: (\d+) of (\d+) squares checked", line)
        if found:
            break
    else:
        sys.exit(f"drc-windows: FAIL, {path} has no map of {name}")
    rows = lines[index + 1:index + 1 + ny]
    if int(found.group(2)) != nx * ny or len(rows) != ny or any(
            len(row) != nx or set(row) - set("#o.") for row in rows):
        sys.exit(f"drc-windows: FAIL, the map of {name} in {path} is not a {nx} x {ny} map")
    squares = {(column, ny - 1 - number) for number, row in enumerate(rows)
               for column, mark in enumerate(row) if mark == "#"}
    if len(squares) != int(found.group(1)):
        sys.exit(f"drc-windows: FAIL, the map of {name} in {path} has {len(squares)} squares, "
                 f"its line says {found.group(1)}")
    return squares


REGIONS = {
    "block": {"macro": "over an SRAM", "rows": "logic area", "row": "logic area", "margin": "logic area"},
    "top": {"macro": "over a partition", "rows": "spine", "row": "channel", "margin": "margin"},
}


def region_of(grid, macros, square):
    """Over a macro, between macro rows, between macros of a row, or outside them all."""
    cx = grid[0] + (square[0] + 0.5) * grid[2]
    cy = grid[1] + (square[1] + 0.5) * grid[3]
    if any(x0 <= cx <= x1 and y0 <= cy <= y1 for x0, y0, x1, y1 in macros):
        return "macro"
    if not (min(b[0] for b in macros) <= cx <= max(b[2] for b in macros) and
            min(b[1] for b in macros) <= cy <= max(b[3] for b in macros)):
        return "margin"
    if any(y0 <= cy <= y1 for x0, y0, x1, y1 in macros):
        return "row"
    return "rows"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--name", default="")
    parser.add_argument("--describe", choices=sorted(REGIONS),
                        help="say what each unchecked square holds, in a block's or a top's terms")
    parser.add_argument("--added-since", help="with --describe, also count the cells (fill, tap and decap aside) "
                        "whose names this earlier DEF of the layout lacks")
    parser.add_argument("--earlier", help="also count the squares of the map of this name in an earlier excerpt")
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()

    die, macros = die_and_macros(args.def_path, args.lef)
    nx = math.ceil((die[2] - die[0]) / SQUARE_UM)
    ny = math.ceil((die[3] - die[1]) / SQUARE_UM)
    grid = (die[0], die[1], (die[2] - die[0]) / nx, (die[3] - die[1]) / ny, nx, ny)
    name = args.name or os.path.splitext(os.path.basename(args.def_path))[0]

    checked = set()
    failed = False
    if args.earlier:
        checked = earlier_squares(args.earlier, name, nx, ny)
        print(f"{name}: {args.earlier}: {len(checked)} squares checked by earlier draws of the same layout")
    for run in args.runs:
        cuts = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        report = json.load(open(os.path.join(run, "report.json")))
        note = " ".join(report["checks"]["drc"].get("notes", []))
        drawn = re.search(r"ran on (\d+) of the die's (\d+) windows", note)
        if not cuts or not drawn:
            print(f"drc-windows: FAIL, {run}: no cuts or no window count in its report")
            failed = True
            continue
        if int(drawn.group(2)) != nx * ny or int(drawn.group(1)) != len(cuts):
            print(f"drc-windows: FAIL, {run}: {len(cuts)} cuts of {nx * ny} squares, "
                  f"the report says {drawn.group(1)} of {drawn.group(2)}")
            failed = True
            continue
        squares = set()
        worst = 0
        worst_all = 0
        few_gates = 0
        for cut in cuts:
            gates, shapes = shape_boxes(cut)
            square, missed, tied = place(gates, shapes, grid)
            gates_out = outside(gates, grid, square)
            worst = max(worst, gates_out)
            worst_all = max(worst_all, missed)
            few_gates += len(gates) <= TAP_SHAPES
            if len(gates) <= TAP_SHAPES:
                print(f"{name}: {cut}: no gate but the tap's, placed on square {square} by its other "
                      f"shapes, {len(shapes) - missed} of {len(shapes)} inside its halo")
            elif gates_out > TAP_SHAPES or missed > MISSED_SHARE * len(shapes):
                print(f"drc-windows: FAIL, {cut}: {gates_out} gate shapes and {missed} shapes "
                      f"outside square {square}")
                failed = True
            if tied:
                print(f"drc-windows: FAIL, {cut}: two squares fit it equally well")
                failed = True
            if square in squares:
                print(f"drc-windows: FAIL, {cut}: a second cut on square {square}")
                failed = True
            squares.add(square)
        new = len(squares - checked)
        checked |= squares
        print(f"{name}: {run}: {len(cuts)} cuts, {new} new squares, {len(checked)} of {nx * ny} checked; "
              f"at most {worst} gate shapes and {worst_all} shapes outside a square's halo, "
              f"{few_gates} cuts with no gate but the tap's")

    def over_macro(column, row):
        cx = grid[0] + (column + 0.5) * grid[2]
        cy = grid[1] + (row + 0.5) * grid[3]
        return any(x0 <= cx <= x1 and y0 <= cy <= y1 for x0, y0, x1, y1 in macros)

    unchecked = [(c, r) for c in range(nx) for r in range(ny) if (c, r) not in checked]
    under = sum(1 for c, r in unchecked if over_macro(c, r))
    print(f"{name}: {len(checked)} of {nx * ny} squares checked ({100 * len(checked) / (nx * ny):.0f}%), "
          f"{len(unchecked)} unchecked, {under} of them over a macro or partition")
    for row in reversed(range(ny)):
        print("".join("#" if (c, row) in checked else "o" if over_macro(c, row) else "."
                      for c in range(nx)))
    if args.describe:
        known = component_names(args.added_since) if args.added_since else None
        wires, logic, fill, added = contents(args.def_path, grid, known)
        kinds = {}
        for square in unchecked:
            region = REGIONS[args.describe][region_of(grid, macros, square)]
            held = ("signal wire" if square in wires else
                    "cells, no signal wire" if square in logic else "supply and fill only")
            kinds[(region, held)] = kinds.get((region, held), 0) + 1
            print(f"{name}: unchecked {square}: {region}; signal wire layers "
                  f"{','.join(sorted(wires.get(square, []))) or 'none'}; "
                  f"{logic.get(square, 0)} cells, {fill.get(square, 0)} fill, tap and decap")
        for (region, held), count in sorted(kinds.items()):
            print(f"{name}: unchecked by kind: {count:4d}  {region}, {held}")
        if known is not None:
            missed = [square for square in unchecked if square in added]
            print(f"{name}: {sum(added.values())} cells added since {args.added_since} in "
                  f"{len(added)} squares; {sum(added[square] for square in missed)} of them in "
                  f"{len(missed)} unchecked squares")
    if failed:
        print("drc-windows: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
