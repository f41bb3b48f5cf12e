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
Every missing file, unreadable section or mismatch is a failure.
"""

import argparse
import re
import sys
from pathlib import Path

TOP = "tianguan_ccc"
CORNERS = ["SS", "TT", "FF"]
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

    return finish()


def finish():
    if failures:
        print(f"views: fail, {len(failures)} checks failed")
        return 1
    print("views: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
