#!/usr/bin/env python3
"""Writes the manifest of the hand-off folder: every file with its size, hash, generator and the
mode or corner it belongs to, under a header naming the run, the commit and the layout."""

import argparse
import datetime
import fnmatch
import hashlib
import subprocess
import sys
from pathlib import Path

TOP = "tianguan_ccc"

# File pattern, item, mode, corner, generator. The first pattern that matches a file wins.
ITEMS = [
    (f"{TOP}.gds", "layout", "-", "-", "flow/gds.tcl"),
    (f"{TOP}.lef", "abstract", "-", "-", "flow/views.tcl"),
    (f"{TOP}.v", "netlist", "-", "-", "flow/views.tcl"),
    (f"{TOP}.spef", "parasitics", "-", "SS,TT,FF", "flow/final.tcl"),
    (f"{TOP}_SS.lib", "liberty", "-", "SS", "flow/views.tcl"),
    (f"{TOP}_TT.lib", "liberty", "-", "TT", "flow/views.tcl"),
    (f"{TOP}_FF.lib", "liberty", "-", "FF", "flow/views.tcl"),
    (f"{TOP}_func.sdc", "constraints", "func", "-", "flow/views.tcl"),
    (f"{TOP}_shift.sdc", "constraints", "shift", "-", "flow/views.tcl"),
    (f"{TOP}_capture.sdc", "constraints", "capture", "-", "flow/views.tcl"),
    (f"{TOP}_scan_chains.txt", "scan chains", "shift", "-", "scripts/scan_chains.py"),
    ("timing/*/*/summary.txt", "timing summary", None, None, "flow/timing_reports.tcl"),
    ("timing/*/*/setup.rpt", "worst setup paths", None, None, "flow/timing_reports.tcl"),
    ("timing/*/*/hold.rpt", "worst hold paths", None, None, "flow/timing_reports.tcl"),
    ("timing/*/*/clocks.txt", "clock insertion and skew", None, None, "flow/timing_reports.tcl"),
    ("power/full_load_power.txt", "power at full load", "func", "TT", "scripts/check_idle_power.tcl"),
    ("power/idle_power.txt", "power at idle", "func", "TT", "scripts/check_idle_power.tcl"),
    ("power/power.log", "power check log", "func", "TT", "scripts/check_idle_power.tcl"),
    ("scan/shift.log", "scan shift simulation log", "shift", "-", "scripts/scan_shift_sim.sv"),
]


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def describe(name, ir_generator):
    for pattern, item, mode, corner, generator in ITEMS:
        if fnmatch.fnmatch(name, pattern):
            if mode is None:
                mode, corner = name.split("/")[1:3]
            return item, mode, corner, generator
    if name.startswith("ir/"):
        mode = next((word for word in Path(name).parts if word in ("func", "shift", "capture")), "-")
        return "IR drop", mode, "-", ir_generator
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path)
    parser.add_argument("--run", required=True, help="name of the run that made the layout")
    parser.add_argument("--layout", required=True, type=Path, help="the layout's database")
    parser.add_argument("--ir-generator", required=True, help="script that writes the IR drop files")
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=normal").splitlines()]
    tree = "clean" if not changed else f"modified, {len(changed)} paths: " + " ".join(changed)
    header = [
        f"# Hand-off set of {TOP}",
        f"run\t{arguments.run}",
        f"commit\t{commit}",
        f"describe\t{git('describe', '--always', '--dirty', '--tags').strip()}",
        f"tree\t{tree}",
        f"layout\t{arguments.layout} sha256 {digest(arguments.layout)}",
        f"written\t{datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%dT%H:%MZ')}",
        "parasitics\tone extraction with the kit's single rule set serves SS, TT and FF; no corner has RC of its own",
        "#",
        "file\tbytes\tsha256\titem\tmode\tcorner\tgenerator",
    ]
    rows = []
    unknown = []
    for path in sorted(p for p in arguments.folder.rglob("*") if p.is_file()):
        name = path.relative_to(arguments.folder).as_posix()
        if name == "MANIFEST":
            continue
        described = describe(name, arguments.ir_generator)
        if described is None:
            unknown.append(name)
            continue
        item, mode, corner, generator = described
        rows.append("\t".join([name, str(path.stat().st_size), digest(path), item, mode, corner, generator]))
    if unknown:
        sys.exit(f"manifest: no generator known for {', '.join(unknown)}")
    (arguments.folder / "MANIFEST").write_text("\n".join(header + rows) + "\n")
    print(f"manifest: {len(rows)} files in {arguments.folder / 'MANIFEST'}, commit {commit[:12]}, tree {tree.split(',')[0]}")


if __name__ == "__main__":
    main()
