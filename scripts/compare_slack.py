#!/usr/bin/env python3
"""Flow slack against sign-off slack, end by end, for the worst ends of each mode and corner."""

import argparse
import statistics
import sys
from pathlib import Path

FLOW_CORNERS = {"SS": "slow", "FF": "fast"}
SIDES = {"max": "setup", "min": "hold"}


# A report that can't be read, a line that can't be parsed and an end that only one side times
# all stop the comparison.
class CompareError(Exception):
    pass


def read_signoff(path):
    """Worst slack of each end by side, in ns, from a sign-off sta.tsv."""
    if not path.is_file():
        raise CompareError(f"cannot read {path}")
    slacks = {"max": {}, "min": {}}
    ended = False
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in slacks:
                raise CompareError(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise CompareError(f"{path}:{number}: no slack in {line.strip()!r}") from None
            side, end = fields[1], fields[5]
            slacks[side][end] = min(slack, slacks[side].get(end, slack))
    if not ended:
        raise CompareError(f"{path} has no end line, so the sign-off's timing stopped early")
    for side, ends in slacks.items():
        if not ends:
            raise CompareError(f"{path} holds no {SIDES[side]} slack")
    return slacks


def read_flow(path):
    """Worst slack of each end by corner and side, in ns, from compare_slack.tcl's file."""
    if not path.is_file():
        raise CompareError(f"cannot read {path}")
    slacks = {}
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[1] not in SIDES:
                raise CompareError(f"{path}:{number}: cannot parse {line.strip()!r}")
            try:
                slack = float(fields[3])
            except ValueError:
                raise CompareError(f"{path}:{number}: no slack in {line.strip()!r}") from None
            corner, side, end = fields[0], fields[1], fields[4]
            ends = slacks.setdefault((corner, side), {})
            ends[end] = min(slack, ends.get(end, slack))
    if not slacks:
        raise CompareError(f"{path} is empty")
    return slacks


def worst(ends, count):
    return sorted(ends, key=lambda end: (ends[end], end))[:count]


def compare(flow, signoff, count):
    """Differences (flow less sign-off, ps) on the union of both sides' worst ends."""
    chosen = list(dict.fromkeys(worst(signoff, count) + worst(flow, count)))
    missing = [end for end in chosen if end not in flow or end not in signoff]
    if missing:
        raise CompareError(f"{len(missing)} ends not timed on both sides, such as {missing[0]}")
    return {end: (flow[end] * 1e3, signoff[end] * 1e3) for end in chosen}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", type=Path, required=True, help="the sign-off run's output folder")
    parser.add_argument("--flow", type=Path, required=True, help="folder with compare_slack.tcl's MODE.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=list(FLOW_CORNERS), choices=list(FLOW_CORNERS))
    parser.add_argument("--count", type=int, default=100, help="worst ends taken from each side")
    parser.add_argument("--show", type=int, default=5, help="ends listed under each line, the worst and the farthest apart")
    parser.add_argument("--table", type=Path, help="summary file, one line per mode, corner and side")
    arguments = parser.parse_args()

    rows = []
    try:
        for mode in arguments.modes:
            flow = read_flow(arguments.flow / f"{mode}.tsv")
            for corner in arguments.corners:
                signoff = read_signoff(arguments.signoff / "timing" / mode / corner / "sta.tsv")
                for side, word in SIDES.items():
                    key = (FLOW_CORNERS[corner], side)
                    if key not in flow:
                        raise CompareError(f"{arguments.flow / (mode + '.tsv')} has no {word} slack at {key[0]}")
                    pairs = compare(flow[key], signoff[side], arguments.count)
                    rows.append((mode, corner, word, pairs))
    except CompareError as error:
        print(f"compare_slack: {error}", file=sys.stderr)
        return 1

    print("Flow slack less sign-off slack on the worst ends, in ps (positive: the flow reads better)")
    print(f"{'mode':8} {'corner':6} {'side':5} {'ends':>5} {'mean':>7} {'mean abs':>8} {'largest':>8}"
          f" {'10 worst':>8} {'flow worst':>10} {'sign-off worst':>14}")
    summary = []
    for mode, corner, word, pairs in rows:
        differences = [flow - signoff for flow, signoff in pairs.values()]
        largest = max(differences, key=abs)
        first = sorted(pairs, key=lambda end: (pairs[end][1], end))[:10]
        nearest = max((pairs[end][0] - pairs[end][1] for end in first), key=abs)
        flow_worst = min(flow for flow, _ in pairs.values())
        signoff_worst = min(signoff for _, signoff in pairs.values())
        print(f"{mode:8} {corner:6} {word:5} {len(pairs):5d} {statistics.mean(differences):7.2f}"
              f" {statistics.mean(map(abs, differences)):8.2f} {largest:8.2f} {nearest:8.2f}"
              f" {flow_worst:10.2f} {signoff_worst:14.2f}")
        ranked = sorted(pairs, key=lambda end: (pairs[end][1], end))[:arguments.show]
        for end in ranked:
            flow, signoff = pairs[end]
            print(f"    worst  flow {flow:8.2f}  sign-off {signoff:8.2f}  {end}")
        ranked = sorted(pairs, key=lambda end: (-abs(pairs[end][0] - pairs[end][1]), end))[:arguments.show]
        for end in ranked:
            flow, signoff = pairs[end]
            print(f"    apart  flow {flow:8.2f}  sign-off {signoff:8.2f}  {end}")
        summary.append(f"{mode}\t{corner}\t{word}\t{len(pairs)}\t{statistics.mean(differences):.3f}"
                       f"\t{largest:.3f}\t{nearest:.3f}\t{flow_worst:.3f}\t{signoff_worst:.3f}")
    if arguments.table:
        arguments.table.write_text("mode\tcorner\tside\tends\tmean_ps\tlargest_ps\tworst10_ps\tflow_worst_ps"
                                   "\tsignoff_worst_ps\n" + "\n".join(summary) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
