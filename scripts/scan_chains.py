#!/usr/bin/env python3
"""Writes the scan chain description for the tester, traced on the final netlist and held to the
order that the stitching wrote."""

import argparse
import re
import sys
from pathlib import Path

TOP = "tianguan_ccc"
CHAINS = 32
GROUPS = 4
CHAINS_PER_GROUP = CHAINS // GROUPS
PERIOD_NS = 10.0
ROOT_MUXES = {
    "u_clock_mux_group0.u_mux": 0,
    "g_group_clock[1].u_clock_mux.u_mux": 1,
    "g_group_clock[2].u_clock_mux.u_mux": 2,
    "g_group_clock[3].u_clock_mux.u_mux": 3,
    "u_clock_mux_reg.u_mux": 3,
}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """Cells of the flat netlist with their connections, and the driver of each net."""

    def __init__(self, text):
        start = re.search(rf"^module\s+{TOP}\b", text, re.M)
        if not start:
            raise ValueError(f"no module {TOP}")
        body = text[start.start():]
        self.cells = {}
        self.driver = {}
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(connections)}
            name = plain(name)
            self.cells[name] = (master, pins)
            for pin in ("Y", "QN", "Q", "GCLK"):
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)

    def master(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        return self.cells[name][1].get(pin)


def trace_back(netlist, net, stop_ports):
    """Walks from a net back through buffers, inverters and latches to a scan flop's QN or a
    port. Returns (flop or port, inversions, latches)."""
    inversions = 0
    latches = []
    seen = set()
    while True:
        if net in stop_ports:
            return net, inversions, latches
        if net in seen or net not in netlist.driver:
            raise ValueError(f"net {net} has no driver that a scan path can pass")
        seen.add(net)
        cell, pin = netlist.driver[net]
        master = netlist.master(cell)
        if SCAN_FLOP.match(master):
            return cell, inversions + (pin == "QN"), latches
        if BUFFER.match(master):
            net = netlist.pin(cell, "A")
        elif INVERTER.match(master):
            inversions += 1
            net = netlist.pin(cell, "A")
        elif LATCH.match(master):
            latches.append(cell)
            net = netlist.pin(cell, "D")
        else:
            raise ValueError(f"net {net} is driven by {master} {cell}, which a scan path cannot pass")


def clock_group(netlist, net, groups):
    """Scan group of a clock net: up through buffers, inverters and clock gates to a root mux."""
    path = []
    group = None
    while group is None:
        if net in groups:
            group = groups[net]
            break
        path.append(net)
        if net not in netlist.driver:
            group = -1
            break
        cell, _ = netlist.driver[net]
        master = netlist.master(cell)
        if cell in ROOT_MUXES:
            group = ROOT_MUXES[cell]
        elif BUFFER.match(master) or INVERTER.match(master):
            net = netlist.pin(cell, "A")
        elif master.startswith("ICG"):
            net = netlist.pin(cell, "CLK")
        else:
            group = -1
    for name in path:
        groups[name] = group
    return group


def trace(text):
    """Chains of a stitched netlist, traced from each scan_out back to its scan_in.

    Returns {chain: {"flops": [(name, load_inverted)], "inverted": scan_out against scan_in,
    "latches": [...], "groups": set of the flops' clock groups}}; every scan flop must sit in
    exactly one chain."""
    netlist = Netlist(text)
    ports = {f"scan_in[{chain}]" for chain in range(CHAINS)}
    chains = {}
    placed = set()
    groups = {}
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        if port not in netlist.driver:
            raise ValueError(f"{port} has no driver")
        cell, _ = netlist.driver[port]
        net = port
        latches = []
        inversions = 0
        # through the output buffers to the test_mode gate
        while not netlist.master(cell).startswith("AND2"):
            if BUFFER.match(netlist.master(cell)):
                pass
            elif INVERTER.match(netlist.master(cell)):
                inversions += 1
            else:
                raise ValueError(f"{port} is driven through {netlist.master(cell)} {cell}")
            net = netlist.pin(cell, "A")
            cell, _ = netlist.driver[net]
        node, more, found = trace_back(netlist, netlist.pin(cell, "A"), ports)
        inversions += more
        latches += found
        links = []
        while node not in ports:
            if node in placed:
                raise ValueError(f"flop {node} is in two chains")
            placed.add(node)
            links.append((node, inversions))
            node, more, found = trace_back(netlist, netlist.pin(node, "SI"), ports)
            inversions += more
            latches += found
        if node != f"scan_in[{chain}]":
            raise ValueError(f"scan_out[{chain}] traces back to {node}")
        # load inversions count from scan_in, so the whole chain's inversions less those after a flop
        flops = [(name, inversions - after) for name, after in reversed(links)]
        flop_groups = {clock_group(netlist, netlist.pin(name, "CLK"), groups) for name, _ in flops}
        chains[chain] = {"flops": [(name, count % 2) for name, count in flops], "inverted": inversions % 2,
                         "latches": latches, "groups": flop_groups}
    loose = [name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master) and name not in placed]
    if loose:
        raise ValueError(f"{len(loose)} scan flops in no chain, such as {loose[0]}")
    return chains


def read_stitched(path):
    """Order and group of each chain as the stitching wrote them."""
    order = {}
    group = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0].isdigit():
            chain, position = int(fields[0]), int(fields[1])
            order.setdefault(chain, []).append((position, fields[2].replace("\\", "")))
            group[chain] = int(fields[3])
    return {chain: [name for _, name in sorted(flops)] for chain, flops in order.items()}, group


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--stitched", required=True, type=Path, help="scan_chains.txt of the stitching")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        chains = trace(arguments.netlist.read_text())
    except ValueError as error:
        sys.exit(f"scan chains: {error}")
    order, stitched_group = read_stitched(arguments.stitched)
    if sorted(order) != list(range(CHAINS)):
        sys.exit(f"scan chains: {arguments.stitched} lists chains {sorted(order)}")
    for chain, traced in chains.items():
        names = [name for name, _ in traced["flops"]]
        if names != order[chain]:
            sys.exit(f"scan chains: chain {chain} of the netlist differs from the stitched order")
        expected = chain // CHAINS_PER_GROUP
        if traced["groups"] != {expected} or stitched_group[chain] != expected:
            sys.exit(f"scan chains: chain {chain} has flops of groups {sorted(traced['groups'])}, expected {expected}")

    lines = [
        f"# Scan chains of {TOP}, traced on the netlist {TOP}.v",
        "# Words are separated by blanks and '#' starts a comment. Times are in ns.",
        "# In test, test_mode is held at 1. scan_en is 1 to shift and 0 to capture, and changes only in a",
        "# test clock period without pulses. Capture pulses are given on scan_clk0 alone.",
        "# Group lines: the group's shift clock, its rising edge within the shared period, the pulse width, and",
        "# when scan_in is driven and scan_out strobed after that edge.",
        "# Chain lines: group, shift clock, ports, length, lock-up latches, and whether scan_out gives the",
        "# complement of the bit shifted in at scan_in once it has passed the whole chain.",
        "# Flop lines: chain, position, instance, load_inverted, unload_inverted. Position 1 is next to",
        "# scan_in. A flop with load_inverted 1 stores the complement of the bit shifted in, and one with",
        "# unload_inverted 1 shows at scan_out as the complement of its state.",
        f"design {TOP}",
        "test_mode test_mode 1",
        "scan_enable scan_en shift 1 capture 0",
        "capture_clock scan_clk0",
        f"shift_period {PERIOD_NS:.1f}",
    ]
    for group in range(GROUPS):
        members = [chain for chain in range(CHAINS) if chain // CHAINS_PER_GROUP == group]
        flops = sum(len(chains[chain]["flops"]) for chain in members)
        lines.append(f"group {group} shift_clock scan_clk{group} rise {group * PERIOD_NS / GROUPS:.1f} "
                     f"width {PERIOD_NS / 2:.1f} drive {PERIOD_NS / 2:.1f} strobe {PERIOD_NS / 2:.1f} "
                     f"chains {members[0]}-{members[-1]} flops {flops}")
    for chain in range(CHAINS):
        traced = chains[chain]
        group = chain // CHAINS_PER_GROUP
        lines.append(f"chain {chain} group {group} shift_clock scan_clk{group} scan_in scan_in[{chain}] "
                     f"scan_out scan_out[{chain}] length {len(traced['flops'])} "
                     f"lockup_latches {len(traced['latches'])} inverted {traced['inverted']}")
        for latch in traced["latches"]:
            lines.append(f"lockup {chain} {latch}")
    for chain in range(CHAINS):
        traced = chains[chain]
        for position, (name, load) in enumerate(traced["flops"], 1):
            lines.append(f"flop {chain} {position} {name} {load} {load ^ traced['inverted']}")
    lengths = [len(chains[chain]["flops"]) for chain in range(CHAINS)]
    lines.append(f"# {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"scan chains: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
          f"{sum(len(chains[c]['latches']) for c in chains)} lock-up latches, written to {arguments.out}")


if __name__ == "__main__":
    main()
