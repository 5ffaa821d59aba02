#!/usr/bin/env python3
"""Macros, partitions, pins and outlines of each level's ECO DEF against its frozen DEF"""

import argparse
import re
import sys
from pathlib import Path

from kit_update import is_standard_cell

SHOWN = 10


# DEF reading

def read_def(path, sections=("COMPONENTS", "PINS")):
    """Units, die area, rows and the statements of the given sections."""
    design = {"units": None, "die": None, "rows": [], "declared": {}, **{name: [] for name in sections}}
    section = None
    pending = []
    left = set(sections)
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in left and len(words) > 1:
                    section = words[0]
                    design["declared"][section] = int(words[1])
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = points(words)
                elif words[0] == "ROW":
                    design["rows"].append(words)
                continue

            # a statement can run over several lines, up to its semicolon
            if line.startswith("END ") and line.split()[1] == section:
                left.discard(section)
                section = None
                if not left:
                    break
                continue
            pending.extend(line.split())
            if line.rstrip().endswith(";"):
                design[section].append(pending)
                pending = []
    design["complete"] = not left and all(len(design[name]) == design["declared"][name] for name in sections)
    return design


def points(words):
    coordinates = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
    return tuple(zip(coordinates[0::2], coordinates[1::2]))


def fields(statement):
    """Split a statement at its '+' words: [[name...], [KEY words...], ...]."""
    groups = [[]]
    for word in statement:
        if word == "+":
            groups.append([])
        elif word != ";":
            groups[-1].append(word)
    return [group for group in groups if group]


PLACEMENT = ("PLACED", "FIXED", "COVER")


def placement(group):
    coordinates = points(group)
    orient = group[-1] if len(group) > 1 and not re.fullmatch(r"-?\d+|\)", group[-1]) else ""
    return (coordinates[0] if coordinates else None, orient)


# what is compared

def macros(design):
    """Place and orientation of every component that is not a standard cell."""
    found = {}
    for statement in design["COMPONENTS"]:
        head, *rest = fields(statement)
        name, master = head[1], head[2]
        if is_standard_cell(master):
            continue
        place = next((placement(group) for group in rest if group[0] in PLACEMENT), (None, ""))
        found[name] = (master, *place)
    return found


def pins(design):
    """Every pin's ports, each with its shapes (layer and geometry) and place."""
    found = {}
    for statement in design["PINS"]:
        head, *rest = fields(statement)
        ports = []
        for group in rest:
            if group[0] == "PORT" or not ports and group[0] in ("LAYER", "POLYGON", "VIA") + PLACEMENT:
                ports.append({"shapes": [], "place": None})
            if group[0] in ("LAYER", "POLYGON", "VIA"):
                ports[-1]["shapes"].append(" ".join(group))
            elif group[0] in PLACEMENT:
                ports[-1]["place"] = placement(group)
        found[head[1]] = tuple(sorted(((tuple(sorted(port["shapes"])), port["place"]) for port in ports), key=repr))
    return found


def core(design, sites):
    """Bounding box of the rows."""
    boxes = []
    for row in design["rows"]:
        site, x, y = row[2], int(row[3]), int(row[4])
        columns, lines = (int(row[7]), int(row[9])) if "DO" in row else (1, 1)
        step_x, step_y = (int(row[11]), int(row[12])) if "STEP" in row else (0, 0)
        if site not in sites:
            return None
        width, height = (round(size * design["units"]) for size in sites[site])
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
    if not boxes:
        return None
    return ((min(row_box[0] for row_box in boxes), min(row_box[1] for row_box in boxes)),
            (max(row_box[2] for row_box in boxes), max(row_box[3] for row_box in boxes)))


def read_sites(lefs):
    sites = {}
    for lef in lefs:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["SITE"] and len(words) == 2:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sites[name] = (float(words[1]), float(words[3]))
                name = None
    return sites


def compare(kind, frozen, eco, report):
    differences = 0
    for name in sorted(frozen.keys() | eco.keys()):
        if frozen.get(name) == eco.get(name):
            continue
        differences += 1
        if differences <= SHOWN:
            if name not in eco:
                report(f"{kind} {name} is missing from the ECO DEF")
            elif name not in frozen:
                report(f"{kind} {name} is new in the ECO DEF")
            else:
                report(f"{kind} {name} differs: frozen {describe(frozen[name])}, ECO {describe(eco[name])}")
    if differences > SHOWN:
        report(f"{kind}: {differences - SHOWN} more differences")
    return differences


def describe(value):
    """Macro (master, point, orient) or pin ((shapes, (point, orient)), ...) as text."""
    def place(point, orient):
        return f"at ({point[0]} {point[1]}) {orient}" if point else "unplaced"

    if isinstance(value[0], str):
        return f"{value[0]} {place(value[1], value[2])}"
    text = "; ".join(f"{', '.join(shapes)} {place(*where) if where else 'unplaced'}" for shapes, where in value)
    return text if len(text) < 200 else text[:197] + "..."


def box(corners):
    return " ".join(f"({x} {y})" for x, y in corners)


def check_level(level, frozen_path, eco_path, sites):
    def report(text):
        print(f"eco-frozen: {level} {text}")

    for path in (frozen_path, eco_path):
        if not Path(path).is_file():
            report(f"FAIL, {path} is missing")
            return False
    frozen, eco = read_def(frozen_path), read_def(eco_path)
    for path, design in ((frozen_path, frozen), (eco_path, eco)):
        if not design["complete"] or design["die"] is None or design["units"] is None:
            report(f"FAIL, {path} lacks its units, die area, components or pins")
            return False
    if frozen["units"] != eco["units"]:
        report(f"FAIL, units differ: frozen {frozen['units']}, ECO {eco['units']}")
        return False

    frozen_core, eco_core = core(frozen, sites), core(eco, sites)
    if frozen_core is None or eco_core is None:
        report("FAIL, the core outline cannot be found from the rows and the LEF sites")
        return False

    frozen_macros, eco_macros = macros(frozen), macros(eco)
    frozen_pins, eco_pins = pins(frozen), pins(eco)
    if not frozen_macros or not frozen_pins:
        report(f"FAIL, {frozen_path} has {len(frozen_macros)} macros and {len(frozen_pins)} pins")
        return False

    differences = 0
    for kind, old, new in (("die", frozen["die"], eco["die"]), ("core", frozen_core, eco_core)):
        if old != new:
            differences += 1
            report(f"{kind} outline differs: frozen {box(old)}, ECO {box(new)}")
    differences += compare("macro", frozen_macros, eco_macros, report)
    differences += compare("pin", frozen_pins, eco_pins, report)

    report(f"die {box(frozen['die'])}, core {box(frozen_core)}, {len(frozen_macros)} macros and partitions, "
           f"{len(frozen_pins)} pins compared, {differences} difference{'' if differences == 1 else 's'}")
    report(f"{'PASS' if differences == 0 else 'FAIL'}, {frozen_path} against {eco_path}")
    return differences == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LEVEL", "FROZEN", "ECO"))
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that define the row sites")
    args = parser.parse_args()

    sites = read_sites(args.lef)
    failed = [level for level, frozen, eco in args.level if not check_level(level, frozen, eco, sites)]
    if failed:
        print(f"eco-frozen: FAIL in {' '.join(failed)}")
        sys.exit(1)
    print(f"eco-frozen: PASS, {' '.join(level for level, _, _ in args.level)} keep their frozen outlines, macros and pins")


if __name__ == "__main__":
    main()
