#!/usr/bin/env python3
"""Copy of a DEF with one component's master swapped or its place shifted"""

import argparse
import re
import sys

PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--swap", nargs=2, metavar=("MASTER", "NEW_MASTER"))
    change.add_argument("--shift", nargs=3, metavar=("MASTER", "DX", "DY"))
    args = parser.parse_args()

    master = (args.swap or args.shift)[0]
    done = None
    components = False
    with open(args.source) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("COMPONENTS "):
                components = True
            elif line.startswith("END COMPONENTS"):
                components = False
            elif components and done is None:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and words[2] == master:
                    if args.swap:
                        line = line.replace(f" {master} ", f" {args.swap[1]} ", 1)
                        done = f"{words[1]} {master} -> {args.swap[1]}"
                    else:
                        place = PLACE.search(line)
                        if not place:
                            sys.exit(f"def-fault: {words[1]} has no place on its line")
                        x = int(place[2]) + int(args.shift[1])
                        y = int(place[3]) + int(args.shift[2])
                        line = line[:place.start()] + f"+ {place[1]} ( {x} {y} )" + line[place.end():]
                        done = f"{words[1]} {master} moved from ( {place[2]} {place[3]} ) to ( {x} {y} )"
            target.write(line)

    if done is None:
        sys.exit(f"def-fault: no component of {master} in {args.source}")
    print(f"def-fault: {args.out}: {done}")


if __name__ == "__main__":
    main()
