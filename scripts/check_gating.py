#!/usr/bin/env python3
"""Share of flops whose clock comes through a clock gate, on one or more flat netlists."""

import argparse
import glob
import os
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 92.0
FLOP = re.compile(r"(DFF|SDF)\w*_ASAP7_75t_\w+")
GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+")
REPEATER = re.compile(r"(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def output_pins(lef_folder):
    """Output pin names of every cell and macro in the kit's LEF files."""
    outputs = {}
    for path in sorted(glob.glob(os.path.join(lef_folder, "*.lef"))):
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not outputs:
        sys.exit(f"gating: no cells in the LEF files of {lef_folder}")
    return outputs


def unit_of(name):
    """Unit of an instance: its top-level instance, with indices folded."""
    top = name.lstrip("\\").split(".")[0]
    return re.sub(r"\d+", "*", top) if "." in name else "(top level)"


def check(path, outputs):
    text = Path(path).read_text()
    drivers = {}
    flops = []
    gates = 0
    unknown = set()
    for master, name, body in INSTANCE.findall(text):
        if master == "module":
            continue
        pins = dict(CONNECTION.findall(body))
        if master not in outputs:
            unknown.add(master)
            continue
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (master, name, pins)
        if FLOP.fullmatch(master):
            flops.append((name, pins.get("CLK")))
        elif GATE.fullmatch(master):
            gates += 1
    if unknown:
        sys.exit(f"gating: {path}: cells missing from the LEF files: {', '.join(sorted(unknown))}")
    if not flops:
        sys.exit(f"gating: {path}: no flops found")

    # Walk each clock net up through buffers and inverters, remembering the verdict per net
    verdict = {}

    def source(net):
        seen = []
        while net not in verdict:
            seen.append(net)
            driver = drivers.get(net)
            if driver is None:
                result = f"port or undriven net {net}"
                break
            master, name, pins = driver
            if GATE.fullmatch(master):
                result = "gate"
                break
            if REPEATER.fullmatch(master) and "A" in pins and pins["A"] not in seen:
                net = pins["A"]
                continue
            shown = name.strip().lstrip("\\")
            result = f"{master} {shown}"
            break
        else:
            result = verdict[net]
        for visited in seen:
            verdict[visited] = result
        return result

    ungated = Counter()
    roots = Counter()
    unclocked = []
    for name, clock in flops:
        if clock is None:
            unclocked.append(name)
            continue
        root = source(clock)
        if root != "gate":
            ungated[unit_of(name)] += 1
            roots[root] += 1
    if unclocked:
        sys.exit(f"gating: {path}: {len(unclocked)} flops without a clock connection, first {unclocked[0]}")

    gated = len(flops) - sum(ungated.values())
    share = 100.0 * gated / len(flops)
    print(f"gating: read {path}: {len(flops)} flops, {gates} clock gates")
    print(f"gating: {gated} of {len(flops)} flops ({share:.2f}%) behind a clock gate, limit {LIMIT_PCT:.0f}%")
    print("gating: ungated flops by unit")
    for unit, count in sorted(ungated.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {unit:32s} {count:6d}")
    print("gating: ungated flops by clock source")
    for root, count in sorted(roots.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {root:60s} {count:6d}")
    return share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", metavar="STAGE=NETLIST")
    parser.add_argument("--lef-folder", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms/asap7/lef"))
    arguments = parser.parse_args()

    outputs = output_pins(arguments.lef_folder)
    failed = []
    for entry in arguments.netlists:
        stage, _, path = entry.partition("=")
        if not path or not os.path.isfile(path):
            print(f"gating: {stage}: no netlist at {path or entry}")
            failed.append(stage)
            continue
        share = check(path, outputs)
        print(f"FIGURE gated_flops_pct_{stage} {share:.2f}")
        if share < LIMIT_PCT:
            failed.append(stage)
    if failed:
        print(f"gating: fail on {' '.join(failed)}")
        sys.exit(1)
    print("gating: pass")


if __name__ == "__main__":
    main()
