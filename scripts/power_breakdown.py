#!/usr/bin/env python3
"""Standard-cell power at full load and idle, by unit and by kind, from the timer's readings.

Cells that synthesis or the layout left without a unit prefix are shared out among units by the
pins they drive, or failing that by the pins that drive them."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_breakdown import CATEGORIES, MASTERS  # noqa: E402

TOLERANCE = 1e-3

# Units by instance prefix, first match wins. A lane's two halves sit below its g_lane instance.
UNITS = (
    ("bin writer", r"u_bin_writer\."),
    ("bank slices", r"u_bank_g\d+_p\d+\."),
    ("bank scheduler", r"u_scheduler\."),
    ("window and claim unit", r"u_window_claim\."),
    (r"cone lane \1", r"g_lane\[(\d+)\]\."),
    ("record writer", r"u_record_writer\."),
    ("track store", r"u_track_store\."),
    ("configuration registers and register port", r"u_(config_regs|reg_port)\."),
    ("top-level clock tree", r"(u_clock_mux_group\d+|u_clock_mux_reg|u_test_clock_mux_reg|g_group_clock\[\d+\])\."),
    ("top level, other", r"u_(core|reg)_reset_sync\."),
)
TRUNK_UNIT = "top-level clock tree"
NO_UNIT = "no unit"

# Kinds in report order, with the short heading of the unit x kind tables
KINDS = (
    ("trunk", "clock trunk above the root gates"),
    ("gates", "register clock gates"),
    ("gated tree", "gated subtree buffers"),
    ("gated clk", "gated flop clock pins"),
    ("ungated tree", "ungated flops' own tree"),
    ("ungated clk", "ungated flop clock pins"),
    ("macro taps", "macro clock taps and their gates"),
    ("flop data", "flop internal and data"),
    ("logic", "combinational logic"),
    ("hold", "hold buffers"),
    ("repair", "timing repair"),
    ("port buf", "port buffers"),
    ("ties", "ties"),
    ("scan", "scan output gates and lock-up latches"),
    ("tie buffers", "buffers from ties to macro pins"),
    ("leakage", "leakage of every standard cell"),
)

# Clock-tree segments of the idle power check by kind, the flops apart
SEGMENT_KINDS = {
    "trunk": "trunk",
    "gates": "gates",
    "gated": "gated tree",
    "ungated": "ungated tree",
    "taps": "macro taps",
    "tapgates": "macro taps",
    "tapped": "macro taps",
}

# Layout cells by the step that added them, from the cell breakdown's labels
CATEGORY_KINDS = (
    ("hold buffers", "hold"),
    ("timing repair", "repair"),
    ("slew and capacitance repair", "repair"),
    ("logic rebuilt by repair", "repair"),
    ("port buffers", "port buf"),
    ("tie buffers at macro pins", "tie buffers"),
    ("scan output gates", "scan"),
    ("lock-up latches", "scan"),
    ("ties", "ties"),
)

FLOP = re.compile(r"^(DFF|SDF)")
SAIF_PIN = re.compile(r"^\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX \d+\)) \(TC \d+\)((?: \(IG \d+\))?)\)$")


def fail(message):
    print(f"power breakdown: fail, {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is absent or empty")
    return path.read_text().splitlines()


# Clock-only activity
def clock_only(arguments):
    """Write a copy of a pin SAIF with no toggles on any pin off the clock network."""
    clock_pins = {tuple(map(plain, line.split())) for line in read_lines(arguments.clock_pins)}
    if not clock_pins:
        fail(f"no clock pins in {arguments.clock_pins}")
    instance = None
    kept = zeroed = 0
    output = []
    for line in read_lines(arguments.saif):
        if line.startswith("(INSTANCE "):
            instance = plain(line.split(" ", 1)[1])
        else:
            match = SAIF_PIN.match(line)
            if match:
                pin, states, glitches = match.groups()
                if (instance, pin) in clock_pins:
                    kept += 1
                else:
                    line = f"({pin} {states} (TC 0){' (IG 0)' if glitches else ''})"
                    zeroed += 1
            elif line.startswith("(") and line.split()[0] not in ("(SAIFILE", "(SAIFVERSION", "(DIRECTION",
                                                                    "(DESIGN", "(PROGRAM_NAME", "(DIVIDER",
                                                                    "(TIMESCALE", "(DURATION", "(NET"):
                fail(f"unparsed line in {arguments.saif}: {line}")
        output.append(line)
    if kept == 0 or zeroed == 0:
        fail(f"{kept} clock pins kept and {zeroed} pins zeroed in {arguments.saif}")
    arguments.out.write_text("\n".join(output) + "\n")
    print(f"power breakdown: {arguments.out} keeps the toggles of {kept} clock pins and zeroes {zeroed} others")


# Units
def unit_map(leave_out):
    units = [(label, re.compile(pattern)) for label, pattern in UNITS if label != leave_out]
    if leave_out and len(units) == len(UNITS):
        fail(f"no unit {leave_out!r} to leave out")
    return units


def own_unit(name, units):
    """The unit that an instance's prefix names and its place in the tables: None for a name
    without a prefix, NO_UNIT for one that the map does not know."""
    if "." not in name:
        return None, None
    for label, pattern in units:
        match = pattern.match(name)
        if match:
            number = int(match.group(1)) if pattern.groups and match.group(1).isdigit() else 0
            return match.expand(label), (UNITS.index((label, pattern.pattern)), number)
    return NO_UNIT, (len(UNITS), 0)


def add(total, share, weight=1.0):
    for unit, fraction in share.items():
        total[unit] += fraction * weight


def normalised(total):
    weight = sum(total.values())
    return {unit: value / weight for unit, value in total.items()} if weight else {}


def unit_shares(instances, nets, seeds):
    """Share of each instance by unit. Seeds keep their own unit. Any other cell takes the mean of
    the pins it drives, and a cell that drives only ports takes that of the cells driving it."""
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for net_drivers, net_loads in nets:
        for driver in net_drivers:
            loads[driver].extend(net_loads)
        for load in net_loads:
            drivers[load].extend(net_drivers)

    def walk(start, neighbours, own, memo):
        """Mean share over neighbours, depth first without recursion. A cell met again on the way
        down (a loop) counts for nothing."""
        stack = [(start, False)]
        open_cells = set()
        while stack:
            name, done = stack.pop()
            if name in memo:
                continue
            if done:
                total = collections.Counter()
                for other in neighbours[name]:
                    add(total, own(other, memo))
                memo[name] = normalised(total)
                open_cells.discard(name)
                continue
            open_cells.add(name)
            stack.append((name, True))
            for other in neighbours[name]:
                if other not in seeds and not other.startswith("port:") and other not in memo and other not in open_cells:
                    stack.append((other, False))
        return memo[start]

    forward = {}
    backward = {}

    def forward_own(name, memo):
        if name.startswith("port:"):
            return {}
        if name in seeds:
            return {seeds[name]: 1.0}
        return memo.get(name, {})

    def backward_own(name, memo):
        if name.startswith("port:"):
            return {}
        if name in seeds:
            return {seeds[name]: 1.0}
        ahead = walk(name, loads, forward_own, forward)
        return ahead if ahead else memo.get(name, {})

    shares = {}
    how = collections.Counter()
    for name in instances:
        if name in seeds:
            shares[name] = {seeds[name]: 1.0}
            how["own prefix or clock segment"] += 1
            continue
        share = walk(name, loads, forward_own, forward)
        if share:
            how["by the pins it drives"] += 1
        else:
            share = walk(name, drivers, backward_own, backward)
            how["by the pins that drive it" if share else "by neither"] += 1
        shares[name] = share if share else {NO_UNIT: 1.0}
    return shares, how


# Kinds
def cell_kind(name, master, segment):
    if segment is not None and not FLOP.match(master):
        return SEGMENT_KINDS[segment]
    for label, pattern in MASTERS:
        if re.match(pattern, master):
            return dict(CATEGORY_KINDS)[label]
    for label, pattern in CATEGORIES:
        if re.match(pattern, name):
            for prefix, kind in CATEGORY_KINDS:
                if label.startswith(prefix):
                    return kind
            fail(f"{name} is one of the layout's {label} but off the clock network")
    return "logic"


def read_powers(path):
    if not path.is_file():
        fail(f"no instance powers at {path}")
    powers = {}
    for entry in json.loads(path.read_text()):
        powers[plain(entry["name"])] = (entry["internal"], entry["switching"], entry["leakage"])
    if not powers:
        fail(f"no instance powers in {path}")
    return powers


def read_groups(path):
    groups = {}
    for line in read_lines(path):
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", line)
        if match:
            groups[match.group(1)] = float(match.group(2))
    missing = [group for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total") if group not in groups]
    if missing:
        fail(f"no {', '.join(missing)} line in {path}")
    return groups


def breakdown(powers, clock_powers, masters, segments, shares):
    """Power in W by (unit, kind) and cell counts by unit and by kind, macros left out."""
    table = collections.defaultdict(float)
    cells_by_unit = collections.Counter()
    cells_by_kind = collections.Counter()
    for name, (master, is_macro) in masters.items():
        if is_macro:
            continue
        if name not in powers or name not in clock_powers:
            fail(f"no power read for {name}")
        internal, switching, leakage = powers[name]
        dynamic = internal + switching
        segment = segments.get(name)
        kind = cell_kind(name, master, segment)
        parts = {kind: dynamic}
        if FLOP.match(master):
            if segment is None:
                fail(f"flop {name} is not on the clock network")
            clock_internal, clock_switching, _ = clock_powers[name]
            clock_pin = clock_internal + clock_switching
            parts = {"ungated clk" if segment == "ungated" else "gated clk": clock_pin, "flop data": dynamic - clock_pin}
            kind = "flop data"
        parts["leakage"] = parts.get("leakage", 0.0) + leakage
        for unit, fraction in shares[name].items():
            for part, power in parts.items():
                table[unit, part] += fraction * power
            cells_by_unit[unit] += fraction
        cells_by_kind[kind] += 1
    return table, cells_by_unit, cells_by_kind


def report(arguments):
    folder = arguments.folder
    units = unit_map(arguments.leave_out)

    masters = {}
    for line in read_lines(folder / "masters.tsv"):
        name, master, category = line.split("\t")
        masters[plain(name)] = (master, category == "macro")
    segments = {}
    for line in read_lines(folder / "clock_cells.tsv"):
        name, segment = line.split("\t")
        segments[plain(name)] = segment
    nets = []
    for line in read_lines(folder / "nets.tsv"):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"unparsed line in {folder / 'nets.tsv'}: {line}")
        nets.append(([plain(name) for name in fields[1].split()], [plain(name) for name in fields[2].split()]))

    # Seeds: every prefixed instance, and the trunk as the top level's
    seeds = {}
    ranks = {TRUNK_UNIT: ([label for label, _ in UNITS].index(TRUNK_UNIT), 0)}
    unknown = []
    for name in masters:
        unit, rank = own_unit(name, units)
        if segments.get(name) == "trunk":
            unit = TRUNK_UNIT
        elif unit is not None:
            ranks[unit] = rank
        if unit == NO_UNIT:
            unknown.append(name)
        if unit is not None:
            seeds[name] = unit
    shares, how = unit_shares([name for name, (_, is_macro) in masters.items() if not is_macro], nets, seeds)

    readings = {}
    for reading in ("full", "full_clock", "idle", "idle_clock"):
        readings[reading] = (read_powers(folder / f"{reading}_instances.json"), read_groups(folder / f"{reading}_power.txt"))

    results = {}
    for load in ("full", "idle"):
        powers, groups = readings[load]
        clock_powers, clock_groups = readings[f"{load}_clock"]
        table, cells_by_unit, cells_by_kind = breakdown(powers, clock_powers, masters, segments, shares)
        total = groups["Total"] - groups["Macro"] - groups["Pad"]
        summed = sum(table.values())
        off_clock = sum(sum(clock_powers[name][:2]) for name, (master, is_macro) in masters.items()
                        if not is_macro and name not in segments)
        results[load] = (table, cells_by_unit, cells_by_kind, total, summed, off_clock,
                         clock_groups["Total"] - clock_groups["Macro"] - clock_groups["Pad"])

    unit_order = sorted({unit for unit, _ in results["full"][0]}, key=lambda unit: ranks[unit])
    kind_order = [key for key, _ in KINDS if any(key == part for _, part in results["full"][0])]

    lines = []
    write = lines.append
    full_total = results["full"][3]
    idle_total = results["idle"][3]
    write(f"Standard-cell power by unit and kind, {arguments.stage} layout, typical corner")
    write(f"Full load {1e3 * full_total:.3f} mW and idle {1e3 * idle_total:.3f} mW, macros apart, as the timer totals them.")
    write("Cells without a unit prefix are shared out by the pins they drive, else by those that drive them,")
    write("and unit cell counts hold their shares: " + ", ".join(f"{count} {label}" for label, count in how.items()) + ".")
    write("A flop's clock-pin power is its power in a second reading of the same activity with no toggles on")
    write("any pin off the clock network. The rest of its dynamic power is flop internal and data.")
    write("")

    def unit_sums(load):
        sums = collections.defaultdict(float)
        for (unit, _), power in results[load][0].items():
            sums[unit] += power
        return sums

    def kind_sums(load):
        sums = collections.defaultdict(float)
        for (_, kind), power in results[load][0].items():
            sums[kind] += power
        return sums

    full_units, idle_units = unit_sums("full"), unit_sums("idle")
    write("By unit")
    write(f"{'unit':44s} {'cells':>8s} {'full mW':>9s} {'% full':>7s} {'idle mW':>9s} {'% idle':>7s}")
    for unit in unit_order:
        write(f"{unit:44s} {results['full'][1][unit]:8.0f} {1e3 * full_units[unit]:9.3f} {100 * full_units[unit] / full_total:7.2f}"
              f" {1e3 * idle_units[unit]:9.3f} {100 * idle_units[unit] / idle_total:7.2f}")
    write(f"{'sum':44s} {sum(results['full'][1].values()):8.0f} {1e3 * sum(full_units.values()):9.3f} {100 * sum(full_units.values()) / full_total:7.2f}"
          f" {1e3 * sum(idle_units.values()):9.3f} {100 * sum(idle_units.values()) / idle_total:7.2f}")
    write("")

    full_kinds, idle_kinds = kind_sums("full"), kind_sums("idle")
    labels = dict(KINDS)
    write("By kind (cells by the kind of their dynamic power; a flop counts under flop internal and data)")
    write(f"{'kind':44s} {'cells':>8s} {'full mW':>9s} {'% full':>7s} {'idle mW':>9s} {'% idle':>7s}")
    for kind in kind_order:
        count = results["full"][2][kind] if kind in results["full"][2] else ""
        write(f"{labels[kind]:44s} {count:>8} {1e3 * full_kinds[kind]:9.3f} {100 * full_kinds[kind] / full_total:7.2f}"
              f" {1e3 * idle_kinds[kind]:9.3f} {100 * idle_kinds[kind] / idle_total:7.2f}")
    write(f"{'sum':44s} {sum(results['full'][2].values()):8d} {1e3 * sum(full_kinds.values()):9.3f} {100 * sum(full_kinds.values()) / full_total:7.2f}"
          f" {1e3 * sum(idle_kinds.values()):9.3f} {100 * sum(idle_kinds.values()) / idle_total:7.2f}")
    write("")

    for load in ("full", "idle"):
        table = results[load][0]
        write(f"Unit by kind, {'full load' if load == 'full' else 'idle'}, mW")
        write(f"{'unit':44s}" + "".join(f" {kind:>12s}" for kind in kind_order) + f" {'sum':>9s}")
        for unit in unit_order:
            write(f"{unit:44s}" + "".join(f" {1e3 * table[unit, kind]:12.3f}" for kind in kind_order)
                  + f" {1e3 * sum(table[unit, kind] for kind in kind_order):9.3f}")
        write(f"{'sum':44s}" + "".join(f" {1e3 * sum(table[unit, kind] for unit in unit_order):12.3f}" for kind in kind_order)
              + f" {1e3 * sum(table.values()):9.3f}")
        write("")

    write("Clock-only readings (every pin off the clock network without toggles)")
    for load in ("full", "idle"):
        _, _, _, _, _, off_clock, clock_total = results[load]
        write(f"  {load}: standard cells {1e3 * clock_total:.3f} mW, of which {1e3 * off_clock:.4f} mW dynamic in cells off the clock network")
    write("")

    text = "\n".join(lines)
    arguments.out.write_text(text + "\n")
    print(text)

    status = 0
    for load in ("full", "idle"):
        table, _, _, total, summed, _, _ = results[load]
        print(f"FIGURE {load}_cell_power_mw_{arguments.stage} {1e3 * total:.3f}")
        if abs(summed - total) > TOLERANCE * total:
            print(f"power breakdown: fail, the {load} rows add up to {1e3 * summed:.4f} mW against {1e3 * total:.4f} mW of standard cells")
            status = 1
    if unknown:
        prefixes = sorted({name.split(".")[0] for name in unknown})
        print(f"power breakdown: fail, {len(unknown)} cells map to no unit, below {', '.join(prefixes)}")
        status = 1
    stranded = sorted(name for name, share in shares.items() if share == {NO_UNIT: 1.0} and name not in seeds)
    if stranded:
        print(f"power breakdown: fail, {len(stranded)} cells reach no unit through their pins, such as {', '.join(stranded[:3])}")
        status = 1
    if status:
        sys.exit(1)
    print("power breakdown: pass")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    saif = commands.add_parser("clock-only", help="a pin SAIF with toggles on the clock network only")
    saif.add_argument("--saif", type=Path, required=True)
    saif.add_argument("--clock-pins", type=Path, required=True)
    saif.add_argument("--out", type=Path, required=True)
    tables = commands.add_parser("report", help="the breakdown from the timer's readings")
    tables.add_argument("folder", type=Path, help="the timer's readings and the netlist's connectivity")
    tables.add_argument("--stage", required=True)
    tables.add_argument("--out", type=Path, required=True)
    tables.add_argument("--leave-out", help="a unit to take out of the map, which must then fail")
    arguments = parser.parse_args()
    if arguments.command == "clock-only":
        clock_only(arguments)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
