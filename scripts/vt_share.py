#!/usr/bin/env python3
"""SLVT share of the standard cells of each level, from its DEF or netlist"""

import argparse
import gzip
import re
import sys
from pathlib import Path

TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return None
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)


def masters_of_netlist(text):
    # cell instances: a master, an instance name and an opening parenthesis
    return re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+|fakeram\w*|tfu_bank)\s+\\?\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=0.32)
    parser.add_argument("levels", nargs="+", help="LEVEL=FILE, a DEF or a Verilog netlist")
    args = parser.parse_args()

    failed = []
    for level_file in args.levels:
        level, _, name = level_file.partition("=")
        path = Path(name)
        if not path.is_file():
            print(f"vt-share: {level}: {name} is missing")
            failed.append(level)
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        masters = masters_of_netlist(text) if ".v" in path.suffixes else masters_of_def(text)
        if not masters:
            print(f"vt-share: {level}: no cells found in {name}")
            failed.append(level)
            continue

        taps = sum(1 for master in masters if TAP.match(master))
        fill = sum(1 for master in masters if FILL.match(master))
        cells = [master for master in masters
                 if STANDARD.search(master) and not TAP.match(master) and not FILL.match(master)]
        slvt = sum(1 for master in cells if master.endswith("_SL"))
        share = slvt / len(cells) if cells else 1.0
        over = share > args.limit
        if over:
            failed.append(level)
        print(f"vt-share: {level:9s} {slvt:6d} SLVT of {len(cells):7d} cells, {100 * share:5.1f}% "
              f"(limit {100 * args.limit:.0f}%{', OVER' if over else ''}), {taps} taps and {fill} fill "
              f"and decap cells left out, from {name}")

    if failed:
        print(f"vt-share: FAIL ({', '.join(failed)})")
        sys.exit(1)
    print(f"vt-share: PASS, every level at or under {100 * args.limit:.0f}% SLVT")


if __name__ == "__main__":
    main()
