#!/usr/bin/env python3
"""Runs a built bench once for each plusargs entry and judges its log"""

import argparse
import json
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log, status):
    lines = [line.strip() for line in log.splitlines() if line.strip()]
    # Verilator ends a run with its own notes ("- tb.sv:137: Verilog $finish"), which are not the bench's.
    while lines and lines[-1].startswith("- "):
        lines.pop()
    last = lines[-1] if lines else ""
    errors = [line for line in lines if "error" in line.lower()]
    if any(line == "BENCH FAIL" for line in lines):
        return "FAIL", errors[0][:120] if errors else "BENCH FAIL"
    if last != "BENCH PASS":
        shown = errors[0] if errors else last
        return "FAIL", shown[:120] if shown else "no output"
    if status != 0:
        return "FAIL", f"exit {status}"
    return "PASS", ""


def run(args, plusargs):
    name = run_name(plusargs) or args.label
    command = args.command + plusargs.split() + [f"+period_ns={args.period}"]
    log_path = Path(args.logs) / f"{name}.log"
    start = time.monotonic()
    try:
        done = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              errors="replace", timeout=args.timeout)
        output, status = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        output += f"\ntime-out after {args.timeout} s\n"
        status = -1
    seconds = time.monotonic() - start
    log_path.write_text(" ".join(command) + "\n" + output)
    verdict, reason = judge(output, status)
    if status == -1:
        reason = f"time-out after {args.timeout} s"
    return name, verdict, seconds, reason


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--design", help="take the runs from this design description's bench")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one more run")
    parser.add_argument("--period", help="default: the first clock's period_ns")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]

    runs = list(args.run)
    if args.design:
        design = json.loads(Path(args.design).read_text())
        runs = design["bench"]["plusargs"] + runs
        if args.period is None:
            args.period = design["clocks"][0]["period_ns"]
    if not runs or not args.command or args.period is None:
        sys.exit(f"{args.label}: nothing to run")
    Path(args.logs).mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run(args, plusargs), runs))

    width = max(len(name) for name, *_ in results)
    for name, verdict, seconds, reason in results:
        print(f"{args.label}  {name:<{width}}  {verdict}  {seconds:7.1f} s  {reason}".rstrip())
    failed = sum(verdict != "PASS" for _, verdict, _, _ in results)
    print(f"{args.label}: {len(results) - failed} of {len(results)} runs passed, logs in {args.logs}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
