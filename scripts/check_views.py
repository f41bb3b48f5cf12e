#!/usr/bin/env python3
"""Checks the hand-off views in one folder against each other and against the final layout.

- every view is there: GDS, LEF, netlist, SPEF, Liberty for SS, TT and FF, SDC for each mode and
  the scan chain description;
- the LEF has one macro of the die's size whose pins are the netlist's ports, with their directions;
- each Liberty has one cell with the same pins and directions, and a timing arc to every output
  that switches in functional mode;
- each corner got its own delays: the mean clock-to-output of the outputs is strictly larger at
  SS than at TT, and at TT than at FF (a view written with several corners loaded gives the fast
  corner the slow delays);
- each mode's SDC creates the clocks of that mode and sets a delay on every port but its clocks.
With --handoff the folder is the whole hand-off set, and further:
- the manifest names the run (the one given with --run, if any), the commit, the tree's state and
  the layout, lists every file of the folder with a generator in the checkout, and each listed file exists, is not empty and has the
  recorded size and hash;
- the manifest covers every item: views, SPEF for each corner, chain description, timing reports
  for each mode and corner, power, the shift simulation's log and at least one IR drop file;
- the scan chain description agrees with the chains traced on the netlist: count, groups, shift
  clocks, ports, lengths, flop order, inversions and lock-up latches;
- each mode's timing at each corner has a summary that names them with the worst setup and hold,
  path reports, and the insertion delay of each of the mode's clocks;
- the shift simulation passed, and both power reports give a total.
Every missing file, unreadable section or mismatch is a failure.
"""

import argparse
import fnmatch
import hashlib
import re
import sys
from pathlib import Path

import scan_chains

TOP = "tianguan_ccc"
ROOT = Path(__file__).absolute().parent.parent
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift", "capture"]
MODE_CLOCKS = {
    "func": {"core_clk", "reg_clk"},
    "shift": {"shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"},
    "capture": {"capture_clk"},
}
CLOCK_PORTS = {"core_clk", "reg_clk", "scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"}
# Outputs that functional mode holds constant: scan_out is gated off by test_mode.
STATIC_OUTPUTS = re.compile(r"^scan_out\[\d+\]$")

failures = []


def check(passed, text):
    print(("pass: " if passed else "FAIL: ") + text)
    if not passed:
        failures.append(text)


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        check(False, f"{path} exists and is not empty")
        return None
    return path.read_text(errors="replace")


def expand(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)] if step == 1 else \
        [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]


def netlist_ports(text):
    """Port bits of the top module and their directions, from a flat netlist."""
    start = re.search(rf"^module\s+{TOP}\b", text, re.M)
    if not start:
        return None
    body = text[start.start():text.find("endmodule", start.start())]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        bounds = tuple(int(v) for v in re.findall(r"\d+", width)) if width else None
        for name in (n.strip() for n in names.split(",")):
            for bit in expand(name, bounds):
                ports[bit] = direction
    return ports


def lef_macro(text):
    match = re.search(rf"^MACRO\s+{TOP}\b(.*?)^END\s+{TOP}\b", text, re.M | re.S)
    if not match:
        return None, None
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1[ \t]*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins[name.replace("\\", "")] = direction.group(1).lower() if direction else None
    return (tuple(float(v) for v in size.groups()) if size else None), pins


def liberty_cell(text):
    """Pins of the one cell, with direction and the mean of the rise and fall delays of its arcs."""
    cells = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    if cells != [TOP]:
        return None
    pins = {}
    buses = {}
    for match in re.finditer(r"^\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)\"?", text, re.M):
        buses[match.group(1)] = match.group(2)
    types = {}
    for match in re.finditer(r"type\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        start = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
        end = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
        if start and end:
            types[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    # Split the text at pin and bus headers; each piece runs to the next header.
    headers = list(re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text, re.M))
    for index, header in enumerate(headers):
        end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
        body = text[header.end():end]
        direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", body)
        values = [float(v) for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{.*?values\s*\(([^)]*)\)", body, re.S)
                  for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", table)]
        kind, name = header.groups()
        if kind == "bus":
            bounds = types.get(buses.get(name))
            if bounds is None:
                return None
            names = expand(name, (max(bounds), min(bounds)))
        else:
            names = [name]
        for bit in names:
            pins[bit] = (direction.group(1) if direction else None, values)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("views", type=Path)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="the final layout's DEF, for the die")
    parser.add_argument("--handoff", action="store_true", help="the folder is the whole hand-off set")
    parser.add_argument("--run", help="the run that the manifest must name")
    args = parser.parse_args()
    views = args.views

    die = None
    with open(args.layout) as layout:
        units = None
        for line in layout:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(v) for v in match.groups())
                die = ((x1 - x0) / units, (y1 - y0) / units)
                break
    check(die is not None, f"die area read from {args.layout}")
    if die is None:
        return finish()

    for name in [f"{TOP}.gds", f"{TOP}.spef", f"{TOP}_scan_chains.txt"]:
        path = views / name
        check(path.is_file() and path.stat().st_size > 0, f"{path} exists and is not empty")

    netlist = read(views / f"{TOP}.v")
    ports = netlist_ports(netlist) if netlist else None
    check(bool(ports), f"netlist {views / (TOP + '.v')} has the module {TOP} with ports")
    if not ports:
        return finish()
    print(f"read: {len(ports)} port bits in the netlist")

    lef = read(views / f"{TOP}.lef")
    if lef:
        size, pins = lef_macro(lef)
        check(size is not None and abs(size[0] - die[0]) < 0.001 and abs(size[1] - die[1]) < 0.001,
              f"LEF macro {TOP} of {size} um, the die being {die} um")
        if pins is not None:
            missing = sorted(set(ports) - set(pins))
            extra = sorted(set(pins) - set(ports))
            check(not missing and not extra, f"LEF pins equal the netlist's {len(ports)} ports"
                  + (f" (missing {missing[:5]}, extra {extra[:5]})" if missing or extra else ""))
            wrong = [p for p in ports if p in pins and pins[p] != ports[p]]
            check(not wrong, f"LEF pin directions agree with the netlist" + (f" ({wrong[:5]})" if wrong else ""))

    delays = {}
    for corner in CORNERS:
        path = views / f"{TOP}_{corner}.lib"
        text = read(path)
        if text is None:
            continue
        cell = liberty_cell(text)
        check(cell is not None, f"{path} holds one cell {TOP} whose pins can be read")
        if cell is None:
            continue
        missing = sorted(set(ports) - set(cell))
        extra = sorted(set(cell) - set(ports))
        check(not missing and not extra, f"{corner}: Liberty pins equal the netlist's ports"
              + (f" (missing {missing[:5]}, extra {extra[:5]})" if missing or extra else ""))
        wrong = [p for p in ports if p in cell and cell[p][0] != ports[p]]
        check(not wrong, f"{corner}: Liberty pin directions agree with the netlist" + (f" ({wrong[:5]})" if wrong else ""))
        outputs = [p for p, d in ports.items() if d == "output" and not STATIC_OUTPUTS.match(p)]
        untimed = [p for p in outputs if p in cell and not cell[p][1]]
        check(not untimed, f"{corner}: every switching output has a delay arc" + (f" ({untimed[:5]})" if untimed else ""))
        values = [v for p in outputs if p in cell for v in cell[p][1]]
        if values:
            delays[corner] = sum(values) / len(values)
            print(f"read: {corner} mean output delay table value {delays[corner]:.4f}")
    if len(delays) == len(CORNERS):
        check(delays["SS"] > delays["TT"] > delays["FF"],
              "each corner has its own delays, SS > TT > FF (" +
              ", ".join(f"{c} {delays[c]:.4f}" for c in CORNERS) + ")")
    else:
        check(False, "output delays read at every corner")

    for mode, clocks in MODE_CLOCKS.items():
        path = views / f"{TOP}_{mode}.sdc"
        text = read(path)
        if text is None:
            continue
        text = re.sub(r"\\\n\s*", " ", text)
        created = set(re.findall(r"create_clock\s+-name\s+(\S+)", text))
        check(created == clocks, f"{mode}: the SDC creates {sorted(clocks)}, found {sorted(created)}")
        def ports_of(pattern):
            found = set()
            for command in re.findall(pattern, text, re.M):
                for group in re.findall(r"get_ports\s+\{([^}]*)\}", command) + re.findall(r"get_ports\s+([^\s\]\{]+)", command):
                    found.update(group.split())
            return found

        def covered(port, names):
            return port in names or port.split("[")[0] + "[*]" in names

        delayed = ports_of(r"^set_(?:input|output)_delay\b.*$")
        # Ports held by case analysis, and inputs bounded by a maximum delay (the asynchronous
        # resets), need no delay; in functional mode scan_out is held low by test_mode.
        held = ports_of(r"^set_case_analysis\b.*$")
        bounded = ports_of(r"^set_max_delay\b.*-from.*$")
        bare = []
        for port in sorted(ports):
            if port in CLOCK_PORTS or covered(port, delayed):
                continue
            if covered(port, held) or (ports[port] == "input" and covered(port, bounded)):
                continue
            if mode == "func" and STATIC_OUTPUTS.match(port):
                continue
            bare.append(port)
        check(not bare, f"{mode}: every port but the clocks, the held ones and the bounded resets has a delay"
              + (f" ({len(bare)} without: {bare[:5]})" if bare else ""))

    if args.handoff:
        check_manifest(views, args.run)
        check_chains(views, netlist)
        for mode in MODES:
            for corner in CORNERS:
                check_timing(views, mode, corner)
        check_power_and_scan(views)
    return finish()


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


# Items that the manifest must cover: pattern, mode, corner
REQUIRED = [
    (f"{TOP}.gds", "-", "-"), (f"{TOP}.lef", "-", "-"), (f"{TOP}.v", "-", "-"),
    (f"{TOP}_scan_chains.txt", None, None), ("power/full_load_power.txt", None, None),
    ("power/idle_power.txt", None, None), ("scan/shift.log", None, None), ("ir/*", None, None),
] + [(f"{TOP}_{corner}.lib", "-", corner) for corner in CORNERS] \
  + [(f"{TOP}.spef", "-", corner) for corner in CORNERS] \
  + [(f"{TOP}_{mode}.sdc", mode, "-") for mode in MODES] \
  + [(f"timing/{mode}/{corner}/{name}", mode, corner) for mode in MODES for corner in CORNERS
     for name in ("summary.txt", "setup.rpt", "hold.rpt", "clocks.txt")]


def check_manifest(folder, run):
    path = folder / "MANIFEST"
    text = read(path)
    if text is None:
        return
    header = {}
    rows = {}
    bad = []
    in_rows = False
    for line in text.splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not in_rows:
            if fields[0] == "file":
                in_rows = True
            elif len(fields) == 2:
                header[fields[0]] = fields[1]
            else:
                bad.append(line)
            continue
        if len(fields) != 7 or not fields[1].isdigit():
            bad.append(line)
            continue
        rows[fields[0]] = fields[1:]
    check(not bad and in_rows, f"every line of {path} parses" + (f" ({bad[:2]})" if bad else "")
          + ("" if in_rows else " (no table of files)"))
    missing = [key for key in ("run", "commit", "describe", "tree", "layout", "parasitics") if not header.get(key)]
    check(not missing, "the manifest names the run, commit, tree state, layout and parasitics"
          + (f" (missing {missing})" if missing else ""))
    if run:
        check(header.get("run") == run, f"the manifest names run {run}"
              + ("" if header.get("run") == run else f" (it names {header.get('run')})"))
    print(f"read: manifest of run {header.get('run')}, commit {header.get('commit', '')[:12]}, "
          f"tree {header.get('tree', '').split(',')[0]}, {len(rows)} files")

    present = sorted(p.relative_to(folder).as_posix() for p in folder.rglob("*") if p.is_file() and p != path)
    unlisted = [name for name in present if name not in rows]
    check(not unlisted, f"the manifest lists every file of the folder ({len(present)})"
          + (f" (unlisted {unlisted[:5]})" if unlisted else ""))
    absent = [name for name in rows if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    check(not absent, f"every listed file exists and is not empty ({len(rows)})"
          + (f" (absent or empty {absent[:5]})" if absent else ""))
    changed = [name for name, (size, sha, *_) in rows.items() if name not in absent
               and ((folder / name).stat().st_size != int(size) or digest(folder / name) != sha)]
    check(not changed, "every listed file has the recorded size and hash" + (f" (differ {changed[:5]})" if changed else ""))
    generators = sorted({fields[-1] for fields in rows.values()})
    unknown = [name for name in generators if not (ROOT / name).is_file()]
    check(not unknown, f"every generator named is in the checkout ({', '.join(generators)})"
          + (f" (not found {unknown})" if unknown else ""))
    uncovered = []
    for pattern, mode, corner in REQUIRED:
        found = [fields for name, fields in rows.items() if fnmatch.fnmatch(name, pattern)
                 and (mode is None or fields[3] == mode) and (corner is None or corner in fields[4].split(","))]
        if not found:
            uncovered.append(" ".join(word for word in (pattern, mode, corner) if word not in (None, "-")))
    check(not uncovered, f"the manifest covers all {len(REQUIRED)} items of the hand-off"
          + (f" (missing {uncovered[:5]})" if uncovered else ""))


def check_chains(folder, netlist):
    path = folder / f"{TOP}_scan_chains.txt"
    text = read(path)
    if text is None or netlist is None:
        return
    settings = {}
    groups = {}
    chains = {}
    flops = {}
    bad = []
    for line in text.splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        try:
            if fields[0] == "group":
                groups[int(fields[1])] = dict(zip(fields[2::2], fields[3::2]))
            elif fields[0] == "chain":
                chains[int(fields[1])] = dict(zip(fields[2::2], fields[3::2]))
            elif fields[0] == "flop" and len(fields) == 6:
                flops.setdefault(int(fields[1]), []).append((int(fields[2]), fields[3], int(fields[4]), int(fields[5])))
            elif fields[0] == "lockup" and len(fields) == 3:
                chains[int(fields[1])].setdefault("lockups", []).append(fields[2])
            elif len(fields) >= 2 and fields[0] in ("design", "test_mode", "scan_enable", "capture_clock", "shift_period"):
                settings[fields[0]] = fields[1:]
            else:
                bad.append(line)
        except (ValueError, KeyError):
            bad.append(line)
    complete = (not bad and settings.get("design") == [TOP] and settings.get("test_mode") == ["test_mode", "1"]
                and settings.get("capture_clock") == ["scan_clk0"] and sorted(groups) == list(range(scan_chains.GROUPS))
                and sorted(chains) == list(range(scan_chains.CHAINS)))
    check(complete, f"{path.name} parses, with the test settings, {scan_chains.GROUPS} groups and "
          f"{scan_chains.CHAINS} chains" + (f" (unparsed {bad[:2]})" if bad else ""))
    if not complete:
        return

    try:
        traced = scan_chains.trace(netlist)
    except ValueError as error:
        check(False, f"scan chains traced on the netlist ({error})")
        return
    wrong = []
    for chain in range(scan_chains.CHAINS):
        group = chain // scan_chains.CHAINS_PER_GROUP
        described = chains[chain]
        listed = sorted(flops.get(chain, []))
        names = [name for _, name, _, _ in listed]
        truth = traced[chain]
        expected = {"group": str(group), "shift_clock": f"scan_clk{group}", "scan_in": f"scan_in[{chain}]",
                    "scan_out": f"scan_out[{chain}]", "length": str(len(truth["flops"])),
                    "lockup_latches": str(len(truth["latches"])), "inverted": str(truth["inverted"])}
        for key, value in expected.items():
            if described.get(key) != value:
                wrong.append(f"chain {chain} {key} {described.get(key)}, netlist {value}")
        if [position for position, *_ in listed] != list(range(1, len(listed) + 1)):
            wrong.append(f"chain {chain} positions are not 1 to {len(listed)}")
        if names != [name for name, _ in truth["flops"]]:
            wrong.append(f"chain {chain} has {len(names)} flops listed against {len(truth['flops'])} traced, or another order")
        elif any(load != traced_load or unload != traced_load ^ truth["inverted"]
                 for (_, _, load, unload), (_, traced_load) in zip(listed, truth["flops"])):
            wrong.append(f"chain {chain} flop inversions differ")
        if sorted(described.get("lockups", [])) != sorted(truth["latches"]):
            wrong.append(f"chain {chain} lock-up latches differ")
        if truth["groups"] != {group}:
            wrong.append(f"chain {chain} holds flops clocked from groups {sorted(truth['groups'])}")
    for group, described in groups.items():
        members = [chain for chain in range(scan_chains.CHAINS) if chain // scan_chains.CHAINS_PER_GROUP == group]
        count = sum(len(traced[chain]["flops"]) for chain in members)
        if described.get("shift_clock") != f"scan_clk{group}" or described.get("flops") != str(count):
            wrong.append(f"group {group}: {described}, netlist scan_clk{group} with {count} flops")
    lengths = [len(traced[chain]["flops"]) for chain in traced]
    print(f"read: netlist has {len(traced)} chains of {min(lengths)} to {max(lengths)} flops")
    check(not wrong, "the scan chain description agrees with the netlist's chains: groups, clocks, ports, "
          "lengths, order, inversions, latches" + (f" ({'; '.join(wrong[:3])})" if wrong else ""))


SORTED_MODE_CLOCKS = {mode: sorted(clocks) for mode, clocks in MODE_CLOCKS.items()}


def check_timing(folder, mode, corner):
    where = folder / "timing" / mode / corner
    texts = {}
    for name in ("summary.txt", "setup.rpt", "hold.rpt", "clocks.txt"):
        path = where / name
        texts[name] = path.read_text(errors="replace") if path.is_file() and path.stat().st_size > 0 else None
    problems = [f"{name} absent or empty" for name, text in texts.items() if text is None]
    worst = {}
    if texts["summary.txt"] is not None:
        if not texts["summary.txt"].startswith(f"{TOP}, mode {mode}, corner {corner},"):
            problems.append("summary names another mode or corner")
        for check_name in ("setup", "hold"):
            match = re.search(rf"^all\s+{check_name}\s+(-?[\d.]+)\s", texts["summary.txt"], re.M)
            if match:
                worst[check_name] = float(match.group(1))
            else:
                problems.append(f"no worst {check_name} in the summary")
    for name in ("setup.rpt", "hold.rpt"):
        if texts[name] is not None and not re.search(r"slack \((MET|VIOLATED)\)", texts[name]):
            problems.append(f"{name} holds no path")
    if texts["clocks.txt"] is not None:
        for clock in SORTED_MODE_CLOCKS[mode]:
            if not re.search(rf"^{clock}\s+\S+\s+registers\s+\d+\s+-?[\d.]+\s+-?[\d.]+", texts["clocks.txt"], re.M):
                problems.append(f"no insertion delay of {clock}")
    check(not problems, f"timing of {mode} at {corner}: summary, setup and hold paths, insertion of "
          f"{', '.join(SORTED_MODE_CLOCKS[mode])}" + (f" ({'; '.join(problems)})" if problems else
                                                     f" (worst setup {worst['setup']:.1f}, hold {worst['hold']:.1f} ps)"))


def check_power_and_scan(folder):
    log = folder / "scan" / "shift.log"
    text = log.read_text(errors="replace") if log.is_file() else ""
    check(re.search(r"^scan shift: pass", text, re.M) is not None, f"{log} reports a passing shift")
    for name in ("full_load_power.txt", "idle_power.txt"):
        path = folder / "power" / name
        text = path.read_text(errors="replace") if path.is_file() else ""
        match = re.search(r"^Total\s+(?:[\d.e+-]+\s+){3}([\d.e+-]+)", text, re.M)
        check(match is not None, f"{path} gives a total" + (f" ({float(match.group(1)) * 1e3:.3f} mW)" if match else ""))


def finish():
    if failures:
        print(f"views: fail, {len(failures)} checks failed")
        return 1
    print("views: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
