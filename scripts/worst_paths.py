#!/usr/bin/env python3
"""Worst setup and hold path of every mode and corner of a sign-off run, and a histogram of the
functional setup slack at the slow corner, as reStructuredText."""

import argparse
import pathlib
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"worst paths: fail, {message}", file=sys.stderr)
    sys.exit(1)


def paths_of(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        paths.append(parse_path(block, report))
    if not paths:
        fail(f"no path in {report}")
    return paths


def parse_path(block, report):
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    group = re.search(r"^Path Group: (\S+)", block, re.M)
    slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not (start and end and group and slack):
        fail(f"a path in {report} lacks its start, end, group or slack")
    arrival_part, _, required_part = block.partition("data arrival time")
    # Lines with a pin: fanout, cap, slew, delay, time, edge, pin (cell), or without the first two
    pin_line = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?\s*$")
    launch = None
    cells = 0
    cell_delay = 0.0
    wire_delay = 0.0
    in_data = False
    for line in arrival_part.splitlines():
        match = pin_line.match(line)
        if not match:
            continue
        delay = float(match.group(2))
        time = float(match.group(3))
        pin = match.group(4)
        has_fanout = re.match(r"^\s*\d+\s+[\d.]+\s+", line) is not None
        if not in_data:
            # The start register's clock pin, or the start port itself
            if pin.startswith(start.group(1) + "/"):
                launch = time
                in_data = True
            elif pin == start.group(1):
                in_data = True
            continue
        if has_fanout:
            cells += 1
            cell_delay += delay
        else:
            wire_delay += delay
    capture = None
    for line in required_part.splitlines():
        match = pin_line.match(line)
        if match and match.group(4).startswith(end.group(1) + "/"):
            capture = float(match.group(3))
    edge = re.compile(r"^\s+-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", re.M)
    launch_edge = edge.search(arrival_part)
    capture_edge = edge.search(required_part)
    # A bounded crossing (set_max_delay -ignore_clock_latency) has no clock edges.
    if launch is not None and launch_edge:
        launch -= float(launch_edge.group(1))
    if capture is not None and capture_edge:
        capture -= float(capture_edge.group(1))
    return {
        "start": start.group(1),
        "end": end.group(1),
        "group": group.group(1),
        "slack": float(slack.group(1)),
        "launch": launch,
        "capture": capture,
        "cells": cells,
        "cell_delay": cell_delay,
        "wire_delay": wire_delay,
    }


def setup_slacks(facts):
    slacks = []
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
            slacks.append(float(fields[4]))
    if not slacks:
        fail(f"no setup slack in {facts}")
    return slacks


def ps(value):
    return "port" if value is None else f"{value * 1000.0:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="the sign-off run's output folder")
    parser.add_argument("--name", required=True, help="run name for the title")
    args = parser.parse_args()

    timing = args.run / "timing"
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for side, file in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
                report = timing / mode / corner / file
                if not report.is_file():
                    fail(f"no report {report}")
                paths = [path for path in paths_of(report) if path["group"] != "asynchronous"]
                if not paths:
                    fail(f"only asynchronous paths in {report}")
                worst = min(paths, key=lambda path: path["slack"])
                rows.append((mode, corner, side, worst))

    print(f"Worst paths of {args.name}")
    print("=" * len(f"Worst paths of {args.name}"))
    print()
    print("Clock arrivals are at the launching and capturing register pins, in ps after the clock edge")
    print("(the capture edge for the capturing register); recovery and removal paths are left out.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Mode")
    print("     - Corner")
    print("     - Check")
    print("     - Slack (ps)")
    print("     - Start")
    print("     - End")
    print("     - Launch clock (ps)")
    print("     - Capture clock (ps)")
    print("     - Cells")
    print("     - Cell delay (ps)")
    print("     - Wire delay (ps)")
    for mode, corner, side, path in rows:
        print(f"   * - {mode}")
        print(f"     - {corner}")
        print(f"     - {side}")
        print(f"     - {ps(path['slack'])}")
        print(f"     - ``{path['start']}``")
        print(f"     - ``{path['end']}``")
        print(f"     - {ps(path['launch'])}")
        print(f"     - {ps(path['capture'])}")
        print(f"     - {path['cells']}")
        print(f"     - {ps(path['cell_delay'])}")
        print(f"     - {ps(path['wire_delay'])}")
    print()

    slacks = setup_slacks(timing / "func" / "SS" / "sta.tsv")
    print(f"Functional setup slack at SS, {len(slacks)} endpoints")
    print("-" * len(f"Functional setup slack at SS, {len(slacks)} endpoints"))
    print()
    print("::")
    print()
    # 10 ps bins up to 100 ps, then 100 ps bins up to the period
    edges = [10.0 * step for step in range(11)] + [100.0 * step for step in range(2, 8)]
    counts = [0] * len(edges)
    for slack in slacks:
        value = slack * 1000.0
        index = max(0, sum(1 for low in edges if value >= low) - 1)
        counts[index] += 1
    largest = max(counts + [1])
    for index, low in enumerate(edges):
        span = f"{low:5.0f} to {edges[index + 1]:4.0f} ps" if index + 1 < len(edges) else f"{low:5.0f} ps and over"
        bar = "#" * round(50 * counts[index] / largest)
        print(f"   {span:17s}  {counts[index]:6d}  {bar}")

if __name__ == "__main__":
    main()
