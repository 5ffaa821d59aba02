#!/usr/bin/env python3
"""Hold buffers of a routed level by the path they sit on, from its DEF"""

import argparse
import collections
import glob
import os
import re
import sys

HOLD = re.compile(r"hold\d+$")
BUFFER = re.compile(r"BUFx")
SKIPPED = re.compile(r"(FILLER|TAPCELL|DECAP)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
UNIT = re.compile(r"^(g_column\\\[\d\\\]\.u_\w+?_stop|u_[a-z_]+\d*)")
REPAIR = re.compile(r"(rebuffer|remap|load_slew|input|output|split|wire)\d+$")
CLASSES = {
    "partition": "partition ports, to or from a u_bank pin",
    "spine": "spine-internal, cell to cell",
    "chain": "chain hops, flop to scan input",
    "port": "top-level ports",
    "mixed": "scan and data loads behind one buffer",
}


def read_outputs(paths):
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] in ("OUTPUT", "INOUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and words[1:] == [macro]:
                    macro = pin = None
    return outputs


def read_def(path):
    masters, ports, nets = {}, {}, {}
    section, entry = None, None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            head = stripped.split(" ", 1)[0]
            if head == "END" and stripped[4:] in ("COMPONENTS", "PINS", "NETS"):
                section = None
            elif head in ("COMPONENTS", "PINS", "NETS") and stripped.endswith(";"):
                section = head
            elif section == "COMPONENTS" and head == "-":
                words = stripped.split()
                if not SKIPPED.match(words[2]):
                    masters[words[1]] = words[2]
            elif section == "PINS":
                if head == "-":
                    port = stripped.split()[1]
                if found := re.search(r"\+ DIRECTION (\w+)", stripped):
                    ports[port] = found.group(1)
            elif section == "NETS":
                if head == "-":
                    entry = nets[stripped.split()[1]] = []
                if entry is not None and head != "+":
                    entry.extend(CONNECTION.findall(stripped.split(" + ", 1)[0]))
                if " + " in stripped or head == "+" or stripped.endswith(";"):
                    entry = None
    return masters, ports, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", default="build/tfu/6_final.def")
    parser.add_argument("--lef", nargs="*", help="LEF files for pin directions (default: the kit's cells and the partition)")
    parser.add_argument("--partition", default="tfu_bank")
    parser.add_argument("--list", help="write each hold buffer, its class, driver and loads to this file")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
        lefs.append(f"build/{args.partition}/abstract/{args.partition}.lef")
    missing = [path for path in [args.def_file, *lefs] if not os.path.isfile(path)]
    if missing or len(lefs) < 2:
        sys.exit(f"hold-buffers: FAIL, missing {' '.join(missing) or 'the cell LEFs'}")

    # pin directions and the level's cells, ports and nets
    outputs = read_outputs(lefs)
    masters, ports, nets = read_def(args.def_file)

    # driver and loads of every net
    driver, loads, net_of = {}, collections.defaultdict(list), {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                is_driver = ports.get(pin) == "INPUT"
            elif inst in masters:
                is_driver = pin in outputs.get(masters[inst], ())
            else:
                continue
            if is_driver:
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
            net_of[inst, pin] = net

    holds = sorted(inst for inst in masters if HOLD.match(inst))
    if not holds:
        sys.exit(f"hold-buffers: FAIL, no cell named hold<N> in {args.def_file}")
    odd = sorted({masters[inst] for inst in holds if not BUFFER.match(masters[inst])})
    if odd:
        sys.exit(f"hold-buffers: FAIL, hold<N> cells that are no buffers: {' '.join(odd)}")

    def is_buffer(inst):
        return inst in masters and BUFFER.match(masters[inst])

    # Every buffer is passed through, so port buffers (input<N>) and the
    # repair's rebuffers leave the path's own driver and loads.
    def source(inst):
        seen = set()
        while is_buffer(inst):
            net = net_of.get((inst, "A"))
            if inst in seen or net not in driver:
                return ("none", "")
            seen.add(inst)
            inst = driver[net][0]
        return inst, driver[net][1]

    reached = {}

    def sinks(inst):
        if inst not in reached:
            reached[inst] = found = set()
            for load in loads.get(net_of.get((inst, "Y")), []):
                found |= sinks(load[0]) if is_buffer(load[0]) else {load}
        return reached[inst]

    # column tap above a flop, the clock gate between, if any, and the cells between
    def clock_tap(inst):
        net, gate = net_of.get((inst, "CLK")), None
        for depth in range(64):
            if net is None or net.startswith("clock_trunk_tap_") or net not in driver:
                return net, gate, depth
            cell = driver[net][0]
            if masters.get(cell, "").startswith("ICG"):
                gate = gate or cell
                net = net_of.get((cell, "CLK"))
            else:
                net = net_of.get((cell, "A"))
        return None, gate, depth

    def unit(inst):
        if re.match(r"_\d+_$", inst):
            return "top-level logic"
        if REPAIR.match(inst):
            return "repair cells"
        found = UNIT.match(inst)
        return re.sub(r"\\\[\d\\\]", "[i]", re.sub(r"\d+$", "#", found.group(1) if found else inst))

    # A buffer counts once, in the first class that its path meets: a
    # partition pin, a top-level port, then scan inputs only.
    sys.setrecursionlimit(100000)
    partitions = {inst for inst, master in masters.items() if master == args.partition}
    counts, leaves, places = collections.Counter(), collections.Counter(), collections.Counter()
    endpoints = collections.defaultdict(set)
    rows = []
    for inst in holds:
        (start, start_pin), ends = source(inst), sinks(inst)
        if start == "none":
            sys.exit(f"hold-buffers: FAIL, no driver found before {inst}")
        end_insts = {end for end, _ in ends}
        if start in partitions or end_insts & partitions:
            kind = "partition"
        elif start == "PIN" or "PIN" in end_insts:
            kind = "port"
        elif ends and all(pin == "SI" for _, pin in ends):
            kind = "chain"
        elif any(pin == "SI" for _, pin in ends):
            kind = "mixed"
        else:
            kind = "spine"
        counts[kind] += 1
        endpoints[kind] |= ends
        if kind == "chain":
            launch = net_of.get((start, "CLK"))
            taps = {clock_tap(name)[0] for name in [start, *end_insts]}
            gates = {clock_tap(name)[1] for name in [start, *end_insts]}
            if all(net_of.get((end, "CLK")) == launch for end in end_insts):
                leaves["on one leaf net"] += 1
            elif len(taps) > 1:
                leaves["under two column taps"] += 1
            elif None in gates and len(gates) > 1:
                leaves["under one tap, gated on one side only"] += 1
            elif len(gates) > 1:
                leaves["under one tap, behind two clock gates"] += 1
            else:
                leaves["under one tap and one clock gate or none, on two leaf nets"] += 1
        if kind == "partition":
            side = "outputs" if start in partitions else "inputs"
            places[kind, f"{side} of {start if start in partitions else min(end_insts & partitions)}"] += 1
        else:
            places[kind, f"loads in {unit(min(end_insts, default=start))}"] += 1
        described = " ".join(sorted(f"{end}/{pin}" for end, pin in ends)[:3])
        rows.append(f"{inst} {masters[inst]} {kind} {start}/{start_pin} {len(ends)} {described}")

    depths = collections.Counter()
    for inst, master in masters.items():
        if (inst, "CLK") in net_of and (inst, "QN") in net_of:
            tap, _, depth = clock_tap(inst)
            if tap and tap.startswith("clock_trunk_tap_"):
                depths[depth] += 1

    total = sum(counts.values())
    print(f"hold-buffers: {total} cells named hold<N> in {args.def_file}")
    print(f"hold-buffers: {'class':40s} {'buffers':>8s} {'share':>6s} {'endpoints':>10s}")
    for kind, title in CLASSES.items():
        print(f"hold-buffers: {title:40s} {counts[kind]:8d} {100 * counts[kind] / total:5.1f}% {len(endpoints[kind]):10d}")
    print("hold-buffers: flops by clock cells below their column tap: "
          + ", ".join(f"{depth}: {count}" for depth, count in sorted(depths.items())))
    for leaf, count in sorted(leaves.items()):
        print(f"hold-buffers: chain hops {leaf}: {count}")
    for (kind, place), count in sorted(places.items(), key=lambda item: (list(CLASSES).index(item[0][0]), -item[1])):
        if count >= 10 or kind == "partition":
            print(f"hold-buffers: {kind} {place}: {count}")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
