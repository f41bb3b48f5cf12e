#!/usr/bin/env python3
"""Prepares the scan shift simulation of a stitched netlist: cell models, file list and,
for the check's own test, a copy of the netlist with two chain links swapped."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).absolute().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
KIT_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
MACRO_MODELS = ["models/fakeram_256x128.sv", "models/fakeregfile_64x64.sv", "models/fakeregfile_128x64.sv"]
TESTBENCH = "scripts/scan_shift_sim.sv"

# Flops get 10 ps from clock to output, the only delay in the models, so that a link between a
# flop and its neighbour behind a clock gate or a deeper clock tree does not rest on the order
# in which the simulator takes delta cycles.
CLOCK_TO_OUTPUT = "#(0.01)"

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.M | re.S)
UDP = re.compile(r"^`ifdef\s+_udp_def_\w+.*?^`endif", re.M | re.S)
OUTPUT_BUFFER = re.compile(r"^(\s*)buf \((QN?|Q), ", re.M)


def used_cells(netlist_text):
    """Kit cells instantiated in the netlist, as {base name: set of threshold suffixes}."""
    cells = {}
    for master, _ in INSTANCE.findall(netlist_text):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|SL|R)", master)
        if match:
            cells.setdefault(match.group(1), set()).add(match.group(2))
    return cells


def write_cells(cells, path):
    """Run-time copy of the kit's models for the cells in use, renamed to their threshold."""
    primitives = {}
    modules = {}
    for name in KIT_FILES:
        text = (KIT_MODELS / name).read_text()
        for block in UDP.findall(text):
            primitives.setdefault(block.split()[1], block)
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))

    missing = sorted(set(cells) - set(modules))
    if missing:
        sys.exit(f"scan shift: no kit model for {', '.join(missing)}")

    with open(path, "w") as out:
        out.write("// Kit cell models for the scan shift simulation, written by scripts/scan_shift_sim.py\n")
        out.write("`timescale 1ns/1ps\n")
        for block in primitives.values():
            out.write(block + "\n\n")
        for base in sorted(cells):
            body = modules[base]
            if base.startswith(("DFF", "SDF")):
                body = OUTPUT_BUFFER.sub(rf"\1buf {CLOCK_TO_OUTPUT} (\2, ", body)
            for threshold in sorted(cells[base]):
                out.write("`celldefine\n")
                out.write(body.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{threshold}", 1))
                out.write("\n`endcelldefine\n\n")


def read_chains(path):
    """Flop names by (chain, position) from the chain description."""
    flops = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0].isdigit():
            flops[(int(fields[0]), int(fields[1]))] = fields[2]
    if not flops:
        sys.exit(f"scan shift: no flops in {path}")
    return flops


def swap_links(netlist_text, flops, first, second):
    """Swaps the SI nets of two flops, so each chain continues in the other from there on."""
    nets = {}
    spans = {}
    for key in (first, second):
        name = flops[key]
        written = "\\" + name if re.search(r"\W", name) else name
        found = re.search(r"\s" + re.escape(written) + r"\s+\(", netlist_text)
        if not found:
            sys.exit(f"scan shift: flop {name} not in the netlist")
        start = found.start()
        end = netlist_text.index(");", start)
        match = re.search(r"\.SI\(([^)]*)\)", netlist_text[start:end])
        if not match:
            sys.exit(f"scan shift: flop {name} has no SI connection")
        nets[key] = match.group(1)
        spans[key] = (start + match.start(1), start + match.end(1))
    low, high = sorted((first, second), key=lambda key: spans[key][0])
    return (netlist_text[:spans[low][0]] + nets[high] + netlist_text[spans[low][1]:spans[high][0]]
            + nets[low] + netlist_text[spans[high][1]:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--swap-links", action="store_true",
                        help="swap the links into the middle flops of chains 0 and 1")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist).absolute()
    netlist_text = netlist.read_text()

    if arguments.swap_links:
        flops = read_chains(arguments.chains)
        position = max(p for c, p in flops if c == 0) // 2
        netlist_text = swap_links(netlist_text, flops, (0, position), (1, position))
        netlist = (out / "swapped.v").absolute()
        netlist.write_text(netlist_text)
        print(f"scan shift: SI of chain 0 and chain 1 at position {position} swapped in {netlist}")

    cells = out / "cells.v"
    write_cells(used_cells(netlist_text), cells)

    with open(out / "files.f", "w") as listing:
        listing.write(f"-v {cells.absolute()}\n")
        for name in MACRO_MODELS:
            listing.write(f"-v {ROOT / name}\n")
        listing.write(f"{netlist}\n{ROOT / TESTBENCH}\n")


if __name__ == "__main__":
    main()
