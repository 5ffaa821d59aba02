#!/usr/bin/env python3
"""Updated kit views for the ECO: banned cells, and M1 to M5 wire capacitance raised by 10%"""

import argparse
import gzip
import re
import shutil
import sys
from pathlib import Path

CAPACITANCE_SCALE = 1.1
SCALED_LAYERS = range(1, 6)
WEAK_DRIVE = 0.33

CLASSES = ("slvt_flop", "slvt_latch", "slvt_clock_gate", "drive_xp33")

STANDARD_CELL = re.compile(r"^(?P<stem>\w+?)_ASAP7_75t_(?P<vt>L|R|SL|SRAM)$")
DRIVE = re.compile(r"x(?P<whole>\d*)(?:p(?P<fraction>\d+))?[A-Za-z]*$")
CELL_GROUP = re.compile(r'^(?P<indent>[ \t]*)cell\s*\(\s*"?(?P<name>[\w$]+)"?\s*\)\s*\{')
CELL_HEADER = re.compile(CELL_GROUP.pattern + r".*\n", re.M)


# banned-cell rule

def is_standard_cell(name):
    return STANDARD_CELL.match(name) is not None


def drive_strength(name):
    """Drive in the cell name as a number (xp33 is 0.33, x1p5 is 1.5), or None."""
    cell = STANDARD_CELL.match(name)
    if not cell:
        return None
    drive = DRIVE.search(cell["stem"])
    if not drive or not (drive["whole"] or drive["fraction"]):
        return None
    return float(f"{drive['whole'] or 0}.{drive['fraction'] or 0}")


def banned_class(name, kind):
    """Class of a banned cell, or None. kind is flop, latch, clock_gate or None, as read from the Liberty."""
    cell = STANDARD_CELL.match(name)
    if not cell:
        return None

    # Every clock gate holds a latch on its enable, so an SLVT one is banned
    # with the latches.
    if cell["vt"] == "SL" and kind in ("flop", "latch", "clock_gate"):
        return f"slvt_{kind}"

    drive = drive_strength(name)
    if drive is not None and drive <= WEAK_DRIVE:
        return "drive_xp33"
    return None


# Liberty

def open_text(path, mode="rt"):
    return gzip.open(path, mode) if str(path).endswith(".gz") else open(path, mode)


def liberty_cells(path):
    """Cell names of one Liberty file, each with its sequential kind or None."""
    cells = {}
    name = None
    with open_text(path) as handle:
        for line in handle:
            group = CELL_GROUP.match(line)
            if group:
                name = group["name"]
                cells[name] = None
                continue
            if name is None:
                continue
            stripped = line.lstrip()
            if stripped.startswith("clock_gating_integrated_cell"):
                cells[name] = "clock_gate"
            elif stripped.startswith("ff ") or stripped.startswith("ff("):
                cells[name] = cells[name] or "flop"
            elif stripped.startswith("latch ") or stripped.startswith("latch("):
                cells[name] = cells[name] or "latch"
    return cells


def kit_cells(paths):
    cells = {}
    for path in paths:
        for name, kind in liberty_cells(path).items():
            if cells.get(name, kind) != kind:
                sys.exit(f"eco-kit: {name} is {cells[name]} in one file and {kind} in {path}")
            cells[name] = kind
    return cells


def banned_cells(cells):
    return {name: banned_class(name, kind) for name, kind in cells.items() if banned_class(name, kind)}


def class_counts(classes):
    return {name: sum(1 for found in classes if found == name) for name in CLASSES}


def mark_dont_use(source, target, banned):
    marked = 0

    def mark(group):
        nonlocal marked
        if group["name"] not in banned:
            return group[0]
        marked += 1
        return f"{group[0]}{group['indent']}  dont_use : true ;\n"

    with open_text(source) as handle:
        text = CELL_HEADER.sub(mark, handle.read())

    # mtime 0 keeps the gzip bytes the same from run to run
    if str(target).endswith(".gz"):
        with open(target, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", compresslevel=6, mtime=0) as handle:
            handle.write(text.encode())
    else:
        target.write_text(text)
    return marked


# placement RC

def scale_set_rc(source, target):
    """Scale -capacitance on the M1 to M5 set_layer_rc lines and on the set_wire_rc lines."""
    changed = []
    seen = set()
    output = []
    for line in source.read_text().splitlines(keepends=True):
        words = line.split()
        entry = None
        if words[:1] == ["set_layer_rc"] and "-layer" in words:
            layer = words[words.index("-layer") + 1]
            number = re.fullmatch(r"M(\d+)", layer)
            if number and int(number[1]) in SCALED_LAYERS:
                entry = layer
        # The platform gives the signal and clock wire RC as fitted numbers,
        # not from a layer. We scale them as M1 to M5 wire because the bank
        # routes on M2 to M5 only, which is pessimistic for the M6 and M7
        # share of the top's wires.
        elif words[:1] == ["set_wire_rc"] and len(words) > 1:
            entry = f"wire {words[1]}"
        if entry and "-capacitance" in words:
            index = words.index("-capacitance") + 1
            old = words[index]
            new = f"{float(old) * CAPACITANCE_SCALE:.5E}"
            words[index] = new
            changed.append((entry, old, new))
            seen.add(entry)
            line = " ".join(words) + "\n"
        output.append(line)

    missing = [f"M{number}" for number in SCALED_LAYERS if f"M{number}" not in seen]
    if missing:
        sys.exit(f"eco-kit: FAIL, {source} sets no layer RC for {' '.join(missing)}")
    target.write_text("".join(output))
    return changed


# extraction rules

def scale_rules(source, target):
    """Scale the capacitance of every table whose wire is on M1 to M5.

    A table row is: spacing, coupling capacitance, fringe capacitance,
    resistance. An entry counts as M1 to M5 capacitance when the wire it
    describes is on M1 to M5, that is the N of its "Metal N" header. The
    other layer in the header (the plane above or below, or the diagonal
    neighbour) does not decide, so "Metal 5 UNDER 6" is scaled and
    "Metal 6 OVER 5" is not. RESOVER tables hold resistance against two
    spacings and are left as they are.
    """
    scaled = {}
    layer = None
    table = None
    in_table = False
    output = []
    for line in source.read_text().splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["Metal"]:
            layer = int(words[1])
            table = "RESOVER" if words[2] == "RESOVER" else " ".join(words[2:3] + words[4:5])
        elif words[:2] == ["DIST", "count"]:
            in_table = True
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and layer in SCALED_LAYERS and table != "RESOVER":
            if len(words) != 4:
                sys.exit(f"eco-kit: FAIL, unexpected table row in Metal {layer} {table}: {line.strip()}")
            for column in (1, 2):
                if float(words[column]) != 0:
                    words[column] = f"{float(words[column]) * CAPACITANCE_SCALE:.6g}"
                    scaled.setdefault((layer, table), 0)
                    scaled[(layer, table)] += 1
            line = " ".join(words) + "\n"
        output.append(line)

    # M1 has nothing below it but the substrate, so it has no over-under table
    for number in SCALED_LAYERS:
        for kind in ("OVER", "UNDER", "DIAGUNDER") + (("OVER UNDER",) if number > 1 else ()):
            if not scaled.get((number, kind)):
                sys.exit(f"eco-kit: FAIL, {source} has no Metal {number} {kind} capacitance")
    target.write_text("".join(output))
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--set-rc", type=Path, required=True)
    parser.add_argument("--rules", type=Path, required=True)
    parser.add_argument("liberty", nargs="+", type=Path, help="every standard-cell Liberty file the flow reads")
    args = parser.parse_args()

    # banned cells
    cells = kit_cells(args.liberty)
    banned = banned_cells(cells)
    counts = class_counts(banned.values())
    for name in CLASSES:
        print(f"eco-kit: banned {counts[name]:4d} {name}")
    empty = [name for name in CLASSES if counts[name] == 0]
    if empty:
        sys.exit(f"eco-kit: FAIL, no banned cell in {' '.join(empty)}")

    # Views go to a new folder that replaces the old one only once every
    # step has passed, so a failed run never leaves half a kit behind.
    staging = args.out.with_name(args.out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    with open(staging / "banned.txt", "w") as handle:
        handle.write("# cell class, written by eco/kit_update.py from the kit's Liberty\n")
        for name in sorted(banned):
            handle.write(f"{name} {banned[name]}\n")

    # RC
    for layer, old, new in scale_set_rc(args.set_rc, staging / args.set_rc.name):
        print(f"eco-kit: {args.set_rc.name} {layer} capacitance {old} -> {new}")
    scaled = scale_rules(args.rules, staging / args.rules.name)
    for (layer, table), count in sorted(scaled.items()):
        print(f"eco-kit: {args.rules.name} Metal {layer} {table}: {count} entries scaled")

    # Liberty copies
    library = staging / "lib"
    library.mkdir(exist_ok=True)
    marks = 0
    for source in args.liberty:
        marks += mark_dont_use(source, library / source.name, banned)
    print(f"eco-kit: {len(args.liberty)} Liberty files, {marks} cells marked dont_use")

    shutil.rmtree(args.out, ignore_errors=True)
    staging.rename(args.out)
    print(f"eco-kit: PASS, {len(banned)} cells banned, views in {args.out}")


if __name__ == "__main__":
    main()
