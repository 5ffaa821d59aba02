#!/usr/bin/env python3
"""Copy of a netlist with one scan chain cut: the chain's last flop takes its SI from a constant"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    last = None
    for line in Path(args.report).read_text().splitlines():
        if line.startswith(f"scan_in[{args.chain}] "):
            last = line.split()[-1].replace("\\", "")
    if last is None:
        sys.exit(f"cut_chain: chain {args.chain} is not in {args.report}")

    text = Path(args.netlist).read_text()
    instance = re.compile(r"(\s\\?" + re.escape(last) + r"\s+\(.*?\.SI\()[^)]*(\))", re.S)
    cut, count = instance.subn(r"\g<1>1'b0\g<2>", text, count=1)
    if count != 1:
        sys.exit(f"cut_chain: no SI pin of {last} found in {args.netlist}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(cut)
    print(f"cut_chain: chain {args.chain} cut at the SI of {last}")


if __name__ == "__main__":
    main()
