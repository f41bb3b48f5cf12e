#!/usr/bin/env python3
"""Busy window of a full-load testbench run, and the check of the run that records its activity."""

import argparse
import re
import sys
from pathlib import Path


def figure(text, name, path):
    found = re.findall(rf"^FIGURE {name} (\S+)$", text, re.M)
    if len(found) != 1:
        sys.exit(f"power window: {len(found)} lines 'FIGURE {name}' in {path}")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the full run, or of the window run with --window-run")
    parser.add_argument("--window-run", action="store_true",
                        help="check that the run reached the window's end without an error")
    arguments = parser.parse_args()

    path = Path(arguments.log)
    if not path.is_file():
        sys.exit(f"power window: no log at {path}")
    text = path.read_text()

    if arguments.window_run:
        closed = re.search(r"^power window: closed at (\S+) ns$", text, re.M)
        errors = re.findall(r"^(ERROR .*|BENCH FAIL)$", text, re.M)
        if errors:
            sys.exit(f"power window: the run failed before the window closed: {errors[0]}")
        if not closed:
            sys.exit(f"power window: the run in {path} did not reach the window's end")
        print(f"power window: run closed at {closed.group(1)} ns without an error")
        return

    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL$", text, re.M):
        sys.exit(f"power window: the full run in {path} did not pass")
    start_ns = figure(text, "traffic_start_ns", path)
    end_ns = figure(text, "traffic_end_ns", path)
    if end_ns <= start_ns:
        sys.exit(f"power window: empty window {start_ns} to {end_ns} ns in {path}")
    print(f"power window: traffic from {start_ns} to {end_ns} ns in {path}", file=sys.stderr)

    # Start in ps, the simulator's time step, and end in ns, as the window module takes it
    print(f"{round(start_ns * 1000)} {end_ns}")


if __name__ == "__main__":
    main()
