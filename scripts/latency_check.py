#!/usr/bin/env python3
"""Hit latency from the newest latency log of the bench, against its limit"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, default=11)
    parser.add_argument("logs", nargs="*", help="bench logs; the newest is read")
    args = parser.parse_args()

    logs = [Path(name) for name in args.logs if Path(name).is_file()]
    if not logs:
        print(f"latency-check: FAIL, no latency log found ({' '.join(args.logs) or 'none given'})")
        sys.exit(1)
    log = max(logs, key=lambda path: path.stat().st_mtime)
    text = log.read_text(errors="replace")

    figures = re.findall(r"^FIGURE hit_latency_cycles (\d+)\s*$", text, re.M)
    if not figures:
        print(f"latency-check: FAIL, {log} has no hit_latency_cycles figure")
        sys.exit(1)
    cycles = int(figures[-1])

    # A figure from a run that did not pass is not taken.
    passed = re.search(r"^BENCH PASS\s*$", text, re.M) and not re.search(r"^BENCH FAIL\s*$", text, re.M)
    if not passed:
        print(f"latency-check: FAIL, {log} gives {cycles} cycles but the run did not pass")
        sys.exit(1)
    if cycles > args.limit:
        print(f"latency-check: FAIL, hit latency {cycles} cycles, over {args.limit}, from {log}")
        sys.exit(1)
    print(f"latency-check: PASS, hit latency {cycles} cycles, limit {args.limit}, from {log}")


if __name__ == "__main__":
    main()
