#!/usr/bin/env python3
"""Cells that the layout adds to the synthesized netlist, by the step that added them."""

import argparse
import collections
import pathlib
import re
import sys

# Instance name patterns of the layout's steps, first match wins
CATEGORIES = (
    ("hold buffers (tree and routing stages)", r"^hold\d+$"),
    ("hold buffers (ECO, test modes)", r"^eco_test_hold"),
    ("hold buffers (ECO, single ends)", r"^eco_hold"),
    ("clock tree buffers", r"^clkbuf_"),
    ("clock tree delay stages", r"^(register_tree_delay|register_port_delay|test_clock_delay|macro_clock)"),
    ("timing repair buffers", r"^(rebuffer|split|wire)\d+$"),
    ("slew and capacitance repair", r"^load_slew\d+$"),
    ("port buffers", r"^(port_buffer|input|output)\d+$"),
    ("logic rebuilt by repair", r"^remap\d+$"),
    ("tie buffers at macro pins", r".*\.u_macro_\d+$"),
    ("scan output gates", r"^scan_out_gate_"),
    ("lock-up latches", r"^lockup"),
)

# Cells told by their master
MASTERS = (
    ("ties", r"^TIE(HI|LO)"),
)


def instances(netlist):
    text = netlist.read_text()
    found = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\(", text, re.M):
        cell, name = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        found[name.lstrip("\\")] = cell
    if not found:
        print(f"cell breakdown: fail, no instances read from {netlist}", file=sys.stderr)
        sys.exit(1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("synthesized", type=pathlib.Path)
    parser.add_argument("final", type=pathlib.Path)
    parser.add_argument("--def", dest="layout", type=pathlib.Path, help="the final DEF, for the taps")
    args = parser.parse_args()

    before = instances(args.synthesized)
    after = instances(args.final)
    macros = sum(1 for cell in after.values() if cell.startswith("fake"))
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    resized = sum(1 for name in after if name in before and after[name] != before[name])

    counts = collections.Counter()
    unsorted = collections.Counter()
    for name in added:
        for label, pattern in MASTERS:
            if re.match(pattern, after[name]):
                counts[label] += 1
                break
        else:
            for label, pattern in CATEGORIES:
                if re.match(pattern, name):
                    counts[label] += 1
                    break
            else:
                unsorted[re.sub(r"[\d_\[\]]+$", "", name.split(".")[-1]) or name] += 1

    print(f"synthesized instances {len(before)}, final instances {len(after)} ({macros} macros)")
    print(f"added {len(added)}, removed {len(removed)}, kept with another size or flavour {resized}")
    print()
    print(f"{'added by':45s} {'cells':>7s}")
    for label, _ in CATEGORIES + MASTERS:
        print(f"{label:45s} {counts[label]:7d}")
    for label, count in unsorted.most_common():
        print(f"{'other: ' + label:45s} {count:7d}")
    print(f"{'net added':45s} {len(after) - len(before):7d}")
    if args.layout:
        taps = len(re.findall(r"^\s*- \S+ TAPCELL\S*", args.layout.read_text(), re.M))
        if not taps:
            print(f"cell breakdown: fail, no taps found in {args.layout}", file=sys.stderr)
            sys.exit(1)
        print(f"{'taps (in the layout, not in the netlist)':45s} {taps:7d}")


if __name__ == "__main__":
    main()
