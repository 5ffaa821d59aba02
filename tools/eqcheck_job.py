#!/usr/bin/env python3
"""Netlist copies, job files and result lines for eqcheck"""

import argparse
import json
import re
import sys
from pathlib import Path


# netlist copy

def drop_output(text, port):
    """Turns an output port into an internal wire, so that its drivers stay but nothing compares it."""
    header_end = text.index(");")
    header = text[:header_end]
    header, count = re.subn(r",\s*\b%s\b(?=\s*(,|$))" % re.escape(port), "", header, count=1)
    if count == 0:
        header, count = re.subn(r"\b%s\b\s*,\s*" % re.escape(port), "", header, count=1)
    if count == 0:
        sys.exit(f"netlist: no port {port} in the module header")
    text = header + text[header_end:]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
    wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?%s\s*;" % re.escape(port), re.M)
    if wire.search(text):
        text, count = declaration.subn("", text, count=1)
    else:
        text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
    if count == 0:
        sys.exit(f"netlist: no output declaration of {port}")
    return text


# The first gate found of these kinds takes its twin's master, with the same pins.
FAULTS = [("AND2x2", "OR2x2"), ("AND2x4", "OR2x4"), ("NAND2xp33", "NOR2xp33"), ("NAND2x1", "NOR2x1")]


def inject_fault(text):
    for old, new in FAULTS:
        match = re.search(r"^(\s*)%s(_ASAP7_75t_\w+)(\s+)(\S+)" % old, text, re.M)
        if match:
            indent, flavour, gap, name = match.groups()
            print(f"netlist: {name} changed from {old}{flavour} to {new}{flavour}")
            return text[:match.start()] + indent + new + flavour + gap + name + text[match.end():]
    sys.exit("netlist: no gate found to change")


def netlist(args):
    text = Path(args.source).read_text()
    for port in args.drop_output:
        text = drop_output(text, port)
    if args.fault:
        text = inject_fault(text)
    Path(args.output).write_text(text)


# design description

def files(args):
    print(" ".join(json.loads(Path(args.design).read_text())["files"]))


# job file

def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def job(args):
    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    boxes = [] if args.box_lib else [args.reference + ".boxes"]
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference] + boxes)}",
        f"  - {quoted([args.netlist] + boxes)}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(str(Path(lib).resolve()) for lib in args.lib + args.box_lib)}",
        "mode: replace",
        # The reference holds x where no case item matches and where the
        # 24-entry prefetch queue is read past its end. Reset never leads
        # there, but a free register state does, so x has to match anything.
        "golden_x: dont_care",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
    ]
    # With two clocks the control rule is off, so glitches and crossings go unchecked.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if args.constant:
        lines.append("constants: {" + ", ".join(c.replace("=", ": ") for c in args.constant) + "}")
    if args.hints:
        lines.append(f"hints: {quoted([args.hints])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        f"budget_rss_gb: {args.memory}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")


# verdict

def verdict(args):
    report = json.loads(Path(args.report).read_text())
    seconds = report.get("resources", {}).get("wall_s") or 0.0
    counted = report.get("counted", {})
    stores = counted.get("stores", [0, 0])
    line = (f"{args.name}: {args.netlist} ({args.kind}) {report.get('verdict', 'no verdict')} "
            f"(exit {report.get('exit_code')}) in {seconds:.0f} s, "
            f"{counted.get('outputs_compared', 0)} outputs, {counted.get('box_pins_compared', 0)} box pins, "
            f"{stores[0]} registers")
    differences = report.get("comparison", {}).get("differences") or []
    if differences:
        first = differences[0]
        line += f", first difference at {first.get('golden')} after {first.get('frames')} frames"
    elif report.get("why"):
        line += f", {report['why'][:200]}"
    print(line)
    Path(args.output).write_text(line + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    copy = commands.add_parser("netlist")
    copy.add_argument("source")
    copy.add_argument("output")
    copy.add_argument("--drop-output", action="append", default=[])
    copy.add_argument("--fault", action="store_true")

    sources = commands.add_parser("files")
    sources.add_argument("design")

    settings = commands.add_parser("job")
    settings.add_argument("output")
    settings.add_argument("--design", required=True)
    settings.add_argument("--reference", required=True)
    settings.add_argument("--netlist", required=True)
    settings.add_argument("--lib", nargs="+", required=True)
    settings.add_argument("--box-lib", nargs="*", default=[],
                          help="Liberty of the boxes, in place of the reference's box file")
    settings.add_argument("--constant", action="append", default=[])
    settings.add_argument("--hints")
    settings.add_argument("--threads", type=int, default=4)
    settings.add_argument("--wall", type=int, default=540)
    settings.add_argument("--memory", type=int, default=8)

    result = commands.add_parser("verdict")
    result.add_argument("report")
    result.add_argument("output")
    result.add_argument("--name", required=True)
    result.add_argument("--netlist", required=True)
    result.add_argument("--kind", required=True)

    args = parser.parse_args()
    {"netlist": netlist, "files": files, "job": job, "verdict": verdict}[args.command](args)


if __name__ == "__main__":
    main()
