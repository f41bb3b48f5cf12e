#!/usr/bin/env python3
"""Switching activity of every cell pin, in SAIF, from the simulator's SAIF of the netlist's nets.

The simulator writes the nets of the design's top level but no entry for the kit's cells, and
power analysis matches a SAIF only to pins, so each pin takes the activity of its net."""

import argparse
import re
import sys
from pathlib import Path

MIN_SHARE_PCT = 95.0
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
NET = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC \d+\))\)$", re.M)
DURATION = re.compile(r"^\(DURATION (\d+)\)$", re.M)
TIMESCALE = re.compile(r"^\(TIMESCALE (\d+ \w+)\)$", re.M)


def plain(name):
    """A net or instance name without Verilog or SAIF escapes."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name.replace("\\", "")


def saif_name(name):
    return re.sub(r"([\[\].\\/])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True, help="the simulator's SAIF of the design's nets")
    parser.add_argument("--scope", required=True, help="instance path of the design in the SAIF, with / between levels")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.saif):
        if not Path(path).is_file():
            sys.exit(f"activity: no file at {path}")

    saif = Path(arguments.saif).read_text()
    duration = DURATION.search(saif)
    timescale = TIMESCALE.search(saif)
    if not duration or not timescale or int(duration.group(1)) == 0:
        sys.exit(f"activity: no duration or time scale in {arguments.saif}")
    nets = {plain(name): values for name, values in NET.findall(saif)}
    if not nets:
        sys.exit(f"activity: no nets in {arguments.saif}")

    scope = [level for level in arguments.scope.split("/") if level]
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
             '(PROGRAM_NAME "scripts/check_activity.py")', "(DIVIDER / )",
             f"(TIMESCALE {timescale.group(1)})", f"(DURATION {duration.group(1)})"]
    lines += [f"(INSTANCE {saif_name(level)}" for level in scope]

    pins = 0
    found = 0
    constants = 0
    buses = 0
    missing = []
    for master, name, body in INSTANCE.findall(Path(arguments.netlist).read_text()):
        if master == "module":
            continue
        entries = []
        for pin, net in CONNECTION.findall(body):
            if not net:
                continue
            if net.startswith("{"):
                buses += 1
                continue
            if re.fullmatch(r"\d+'[bh][01]", net):
                constants += 1
                continue
            pins += 1
            values = nets.get(plain(net))
            if values is None:
                missing.append(f"{plain(name)}/{pin} on {plain(net)}")
                continue
            found += 1
            entries.append(f"({pin} {values})")
        if entries:
            lines += [f"(INSTANCE {saif_name(plain(name))}", "(NET", *entries, ")", ")"]
    lines += [")"] * (len(scope) + 1)

    if pins == 0:
        sys.exit(f"activity: no cell pins in {arguments.netlist}")
    share = 100.0 * found / pins
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"activity: read {arguments.saif}, {len(nets)} nets over {duration.group(1)} x {timescale.group(1)}")
    print(f"activity: {found} of {pins} cell pins of {arguments.netlist} have their net's activity ({share:.2f}%), "
          f"{constants} tied pins and {buses} macro buses left out, written to {arguments.out}")
    for text in missing[:5]:
        print(f"activity: no activity for {text}")
    if share < MIN_SHARE_PCT:
        sys.exit(f"activity: fail, under {MIN_SHARE_PCT:.0f}% of the pins have an activity")


if __name__ == "__main__":
    main()
