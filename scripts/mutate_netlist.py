#!/usr/bin/env python3
"""Writes a copy of a netlist in which the buffer or inverter that drives one output port is swapped
for the other, as a bad input on which the equivalence proof must fail."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(BUF|INV)(x\d+)f?(_ASAP7_75t_\w+)(\s+\S+\s*\()(.*?)\);", re.M | re.S)
SWAP = {"BUF": "INV", "INV": "BUF"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True, help="output port bit, such as rec_data[5]")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    wanted = re.escape(args.port).replace(r"\[", r"\s*\[")
    driver = re.compile(r"\.Y\(\\?" + wanted + r"\s*\)")
    for match in INSTANCE.finditer(text):
        if driver.search(match.group(6)):
            cell = f"{SWAP[match.group(2)]}x2{match.group(4)}"
            mutated = text[: match.start(2)] + cell + text[match.end(4) :]
            open(args.out, "w").write(mutated)
            print(f"mutate: {match.group(2)}{match.group(3)}{match.group(4)} driving {args.port} is now {cell}")
            return
    sys.exit(f"mutate: no buffer or inverter drives {args.port} in {args.netlist}")


if __name__ == "__main__":
    main()
