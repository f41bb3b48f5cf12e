#!/usr/bin/env python3
"""Worst setup and hold slack of the hand-off timing reports against a sign-off run's."""

import argparse
import hashlib
import json
import pathlib
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
TOLERANCE_PS = 0.5


def read_summary(path, mode, corner):
    """Worst slack of each side from a summary's 'all' rows, and the layout it names."""
    lines = path.read_text().splitlines()
    title = f"tianguan_ccc, mode {mode}, corner {corner}, in ps"
    if not lines or lines[0] != title:
        raise ValueError(f"its first line is not '{title}'")
    layout = None
    worst = {}
    row = re.compile(r"^all\s+(setup|hold)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(\d+)\s+\S")
    for line in lines[1:]:
        if line.startswith("layout "):
            layout = line.split()[1]
        elif line.startswith("all "):
            match = row.match(line)
            if not match:
                raise ValueError(f"cannot read the line '{line}'")
            side = match.group(1)
            if side in worst:
                raise ValueError(f"two 'all {side}' rows")
            worst[side] = float(match.group(2))
    if layout is None:
        raise ValueError("it names no layout")
    missing = [side for side in ("setup", "hold") if side not in worst]
    if missing:
        raise ValueError(f"it has no 'all {' or '.join(missing)}' row")
    return worst, layout


def read_signoff(path):
    """Worst setup and hold slack, in ps, from the 'worst' rows of a sign-off timing fact file."""
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "worst":
            continue
        if len(fields) != 3 or fields[1] not in ("max", "min"):
            raise ValueError(f"cannot read the line '{line.strip()}'")
        side = "setup" if fields[1] == "max" else "hold"
        if side in worst:
            raise ValueError(f"two worst {fields[1]} rows")
        worst[side] = float(fields[2]) * 1000.0
    missing = [side for side in ("setup", "hold") if side not in worst]
    if missing:
        raise ValueError(f"no worst {' or '.join(missing)} row")
    return worst


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", type=pathlib.Path, required=True, help="hand-off timing reports, MODE/CORNER/summary.txt")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="the sign-off run's output folder")
    args = parser.parse_args()

    failures = []
    rows = []

    # The sign-off run must have judged the layout that the reports were written from.
    report = args.signoff / "report.json"
    try:
        judged = json.loads(report.read_text())["inputs"]
    except (OSError, ValueError, KeyError) as error:
        judged = None
        failures.append(f"cannot read the judged inputs of {report} ({error})")

    layouts = set()
    for mode in MODES:
        for corner in CORNERS:
            summary = args.reports / mode / corner / "summary.txt"
            facts = args.signoff / "timing" / mode / corner / "sta.tsv"
            try:
                handoff, layout = read_summary(summary, mode, corner)
                layouts.add(layout)
            except (OSError, ValueError) as error:
                failures.append(f"{mode} {corner}: cannot read {summary} ({error})")
                continue
            try:
                signoff = read_signoff(facts)
            except (OSError, ValueError) as error:
                failures.append(f"{mode} {corner}: cannot read {facts} ({error})")
                continue
            for side in ("setup", "hold"):
                difference = handoff[side] - signoff[side]
                agrees = abs(difference) <= TOLERANCE_PS
                rows.append((mode, corner, side, handoff[side], signoff[side], difference, agrees))
                if not agrees:
                    failures.append(f"{mode} {corner} {side}: hand-off {handoff[side]:.1f} ps, sign-off "
                                    f"{signoff[side]:.1f} ps, {difference:+.1f} ps apart")

    if judged is not None:
        for layout in sorted(layouts):
            if layout not in judged:
                failures.append(f"the sign-off run did not judge the layout {layout} that the reports name")
            elif not pathlib.Path(layout).is_file():
                failures.append(f"the layout {layout} that the reports name is absent")
            elif sha256(layout) != judged[layout]:
                failures.append(f"the sign-off run judged another {layout} than the one on disk")

    print(f"{'mode':8s} {'corner':6s} {'check':5s} {'hand-off':>9s} {'sign-off':>9s} {'apart':>7s}")
    for mode, corner, side, handoff, signoff, difference, agrees in rows:
        apart = f"{difference:+.1f}".replace("-0.0", "+0.0")
        print(f"{mode:8s} {corner:6s} {side:5s} {handoff:9.1f} {signoff:9.1f} {apart:>7s}"
              f"{'' if agrees else '  FAIL'}")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"handoff timing: fail, {len(failures)} faults")
        sys.exit(1)
    print(f"handoff timing: pass, {len(rows)} worst slacks within {TOLERANCE_PS} ps of the sign-off run's")


if __name__ == "__main__":
    main()
