#!/usr/bin/env python3
"""Chain lengths of a level for the scan shift bench, from the layout's chain reports"""

import argparse
import re
import sys
from pathlib import Path


def read_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\S+)\s+(\d+)\s", line)
        if not match:
            continue
        chain_in, chain_out, _, length = match.groups()
        if chain_in != chain_out:
            sys.exit(f"scan-shift: FAIL, {path} pairs scan_in[{chain_in}] with scan_out[{chain_out}]")
        lengths[int(chain_in)] = int(length)
    return lengths


def netlist_chains(path, module):
    # width of the scan_in port in the module's own header
    text = Path(path).read_text()
    body = re.search(rf"^module {module}\b.*?^endmodule", text, re.S | re.M)
    if not body:
        sys.exit(f"scan-shift: FAIL, no module {module} in {path}")
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", body.group(0), re.M)
    if not width:
        sys.exit(f"scan-shift: FAIL, {module} in {path} has no scan_in bus")
    return int(width.group(1)) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--bank-report", help="the bank's report, for the chains that run through the banks")
    parser.add_argument("--bank-chains", type=int, default=6)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.report] + ([args.bank_report] if args.bank_report else []):
        if not Path(path).is_file():
            sys.exit(f"scan-shift: FAIL, {path} is missing")

    lengths = read_report(args.report)

    # Bank b carries the top's chains 6b to 6b+5 on its own pins, so those
    # take the bank's lengths.
    if args.bank_report:
        bank = read_report(args.bank_report)
        if sorted(bank) != list(range(args.bank_chains)):
            sys.exit(f"scan-shift: FAIL, {args.bank_report} lists chains {sorted(bank)}")
        first_own = min(lengths) if lengths else 0
        for chain in range(first_own):
            lengths[chain] = bank[chain % args.bank_chains]

    chains = netlist_chains(args.netlist, args.module)
    missing = [chain for chain in range(chains) if chain not in lengths]
    extra = [chain for chain in lengths if chain >= chains]
    if missing or extra:
        sys.exit(f"scan-shift: FAIL, {args.module} has {chains} chains, the reports lack {missing} and add {extra}")

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(f"{chain} {lengths[chain]}\n" for chain in range(chains)))
    print(f"scan-shift: {chains} chains of {args.module}, {min(lengths.values())} to {max(lengths.values())} flops")


if __name__ == "__main__":
    main()
