#!/usr/bin/env python3
"""Cell models and file list for a gate-level run of a netlist under a testbench."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).absolute().parent))
from scan_shift_sim import MACRO_MODELS, ROOT, used_cells, write_cells  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench", action="append", default=[], help="testbench file, in reading order")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist).absolute()
    if not netlist.is_file():
        sys.exit(f"simulation files: no netlist at {netlist}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # The flops get the scan simulation's 10 ps from clock to output, for the same reason
    cells = (out / "cells.v").absolute()
    write_cells(used_cells(netlist.read_text()), cells)

    with open(out / "files.f", "w") as listing:
        listing.write(f"-v {cells}\n")
        for name in MACRO_MODELS:
            listing.write(f"-v {ROOT / name}\n")
        listing.write(f"{netlist}\n")
        for name in arguments.bench:
            listing.write(f"{(ROOT / name).absolute()}\n")
    print(f"simulation files: {netlist} with {', '.join(arguments.bench)} in {out / 'files.f'}")


if __name__ == "__main__":
    main()
