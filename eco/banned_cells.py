#!/usr/bin/env python3
"""Banned instances in each level's DEF, by the kit update's rule"""

import argparse
import sys
from collections import Counter
from pathlib import Path

from frozen_compare import read_def
from kit_update import CLASSES, banned_cells, banned_class, class_counts, kit_cells

SHOWN = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=DEF")
    parser.add_argument("liberty", nargs="+", type=Path, help="the kit's standard-cell Liberty")
    args = parser.parse_args()

    # The rule needs each cell's sequential kind, so a Liberty set that
    # yields an empty class is taken as the wrong files.
    cells = kit_cells(args.liberty)
    empty = [name for name, count in class_counts(banned_cells(cells).values()).items() if count == 0]
    if empty:
        sys.exit(f"eco-banned: FAIL, the Liberty gives no cell of {' '.join(empty)}")

    total = 0
    failed = []
    for level_def in args.level:
        level, _, path = level_def.partition("=")
        if not Path(path).is_file():
            print(f"eco-banned: {level} FAIL, {path} is missing")
            failed.append(level)
            continue
        design = read_def(path, ("COMPONENTS",))
        if not design["complete"]:
            print(f"eco-banned: {level} FAIL, {path} has no complete COMPONENTS section")
            failed.append(level)
            continue

        found = []
        for statement in design["COMPONENTS"]:
            instance, master = statement[1], statement[2]
            kind = banned_class(master, cells.get(master))
            if kind:
                found.append((kind, instance, master))
        for kind, instance, master in found[:SHOWN]:
            print(f"eco-banned: {level} {kind} {instance} {master}")
        if len(found) > SHOWN:
            print(f"eco-banned: {level} {len(found) - SHOWN} more banned instances")

        counts = Counter(kind for kind, _, _ in found)
        print(f"eco-banned: {level} " + ", ".join(f"{name} {counts[name]}" for name in CLASSES)
              + f" of {len(design['COMPONENTS'])} instances in {path}")
        total += len(found)
        if found:
            failed.append(level)

    if failed:
        print(f"eco-banned: FAIL, {total} banned instance{'' if total == 1 else 's'}, in {' '.join(failed)}")
        sys.exit(1)
    print(f"eco-banned: PASS, no banned instance in {' '.join(level.partition('=')[0] for level in args.level)}")


if __name__ == "__main__":
    main()
