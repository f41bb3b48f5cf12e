#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of one or more netlists."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 28.0
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL|R|SRAM)\s+(?:\\\S+|\w+)\s*\(", re.M)

# Taps, fill and decap hold no logic, so they are left out of the count
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", metavar="STAGE=NETLIST")
    arguments = parser.parse_args()

    failed = []
    for entry in arguments.netlists:
        stage, _, path = entry.partition("=")
        if not path or not os.path.isfile(path):
            print(f"slvt: {stage}: no netlist at {path or entry}")
            failed.append(stage)
            continue

        flavours = Counter()
        left_out = 0
        for base, flavour in CELL.findall(Path(path).read_text()):
            if PHYSICAL_ONLY.match(base):
                left_out += 1
            else:
                flavours[flavour] += 1
        total = sum(flavours.values())
        if total == 0:
            print(f"slvt: {stage}: no standard cells in {path}")
            failed.append(stage)
            continue

        share = 100.0 * flavours["SL"] / total
        counts = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("L", "SL", "R", "SRAM") if flavours[flavour])
        print(f"slvt: read {path}: {total} standard cells ({counts}), {left_out} taps and fill left out")
        print(f"slvt: {stage}: {share:.2f}% SLVT, limit {LIMIT_PCT:.0f}%")
        print(f"FIGURE slvt_pct_{stage} {share:.2f}")
        if share > LIMIT_PCT:
            failed.append(stage)

    if failed:
        print(f"slvt: fail on {' '.join(failed)}")
        sys.exit(1)
    print("slvt: pass")


if __name__ == "__main__":
    main()
