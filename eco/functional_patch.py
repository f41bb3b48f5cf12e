#!/usr/bin/env python3
"""Functional patch of the records counter ECO.

No tool computes a functional patch, so we derive it from two syntheses with the
same settings: the base RTL's netlist and the patched RTL's. Every net gets a
structural signature (cell function, pin and the signatures of its inputs, down
to registers, ports and macros, whose names both syntheses share). An end point
of the patched netlist (a register, clock gate or macro input, or an output
port) whose signature differs from the base's, or that is new, is changed. Its
cone is copied from the patched netlist down to the first nets that the base
netlist also has and that the routed database still carries; the cells of the
database that then drive nothing are removed.

The patch is written as plain lines for eco/apply_patch.tcl, and a summary goes
to standard output.
"""

import argparse
import collections
import gzip
import re
import sys

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|ASYNC|fake)')
CLOCK_PINS = {'CLK', 'clk', 'rclk', 'wclk'}
TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+\'[bh][0-9a-fA-F]+|[(){}.,;]|\S')


def read_directions(files):
    """Output pins of every cell in the Liberty files"""
    outputs = collections.defaultdict(set)
    for name in files:
        opener = gzip.open if name.endswith('.gz') else open
        cell = None
        pin = None
        with opener(name, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin and match.group(1) == 'output':
                    outputs[cell].add(pin)
    return outputs


def is_output(outputs, master, pin):
    return pin in outputs.get(master, ()) or pin.split('[')[0] in outputs.get(master, ())


def bare(name):
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.output_ports = set()
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        body = text[text.index(';') + 1:text.rindex('endmodule')]
        for statement in body.split(';'):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ('input', 'output', 'inout', 'wire'):
                self.declare(tokens)
                continue
            master, name = tokens[0], bare(tokens[1])
            pins = {}
            position = 2
            while position < len(tokens):
                if tokens[position] == '.' and tokens[position + 3] == '{':
                    pin = tokens[position + 1]
                    end = tokens.index('}', position)
                    nets = [bare(t) for t in tokens[position + 4:end] if t != ',']
                    for bit, net in enumerate(reversed(nets)):
                        pins[f'{pin}[{bit}]'] = net
                    position = end + 1
                elif tokens[position] == '.':
                    pin = tokens[position + 1]
                    net = tokens[position + 3]
                    if net != ')':
                        pins[pin] = bare(net)
                    position += 4
                else:
                    position += 1
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if is_output(outputs, master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver[port] = ('port', port)

    def declare(self, tokens):
        kind = tokens[0]
        width = None
        rest = tokens[1:]
        if rest and rest[0] == '[':
            text = ''.join(rest[:rest.index(']') + 1])
            high, low = map(int, re.findall(r'\d+', text))
            width = (high, low)
            rest = rest[rest.index(']') + 1:]
        names = [bare(token) for token in rest if token not in (',', ';')]
        for name in names:
            bits = [name] if width is None else [
                f'{name}[{bit}]' for bit in range(min(width), max(width) + 1)]
            if kind == 'input':
                self.inputs.update(bits)
            elif kind == 'output':
                self.output_ports.update(bits)


def function(master):
    """A cell's logic function, without its size and threshold"""
    return re.sub(r'(x\d+[a-z0-9]*)?_ASAP7_75t_\w+$', '', master)


class Signatures:
    """Structural signatures of nets, interned across netlists"""

    def __init__(self):
        self.ids = {}
        self.keys = []

    def intern(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.ids)
            self.keys.append(key)
        return self.ids[key]

    def of(self, netlist, outputs):
        memo = {}

        def visit(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                source = netlist.driver.get(current)
                if source is None:
                    memo[current] = self.intern(('undriven', current))
                    stack.pop()
                    continue
                name, pin = source
                if name == 'port':
                    memo[current] = self.intern(('port', current))
                    stack.pop()
                    continue
                master, pins = netlist.cells[name]
                if master.startswith('TIE'):
                    memo[current] = self.intern(('tie', function(master)))
                    stack.pop()
                    continue
                if SEQUENTIAL.match(master):
                    memo[current] = self.intern(('leaf', name, pin))
                    stack.pop()
                    continue
                inputs = sorted((p, n) for p, n in pins.items() if not is_output(outputs, master, p))
                missing = [n for _, n in inputs if n not in memo]
                if missing:
                    stack.extend(missing)
                    continue
                kind = function(master)
                # buffers and inverter pairs, which layout repair adds, carry their input's signature
                if kind in ('BUF', 'HB'):
                    memo[current] = memo[inputs[0][1]]
                elif kind == 'INV' and self.keys[memo[inputs[0][1]]][0] == 'INV':
                    memo[current] = self.keys[memo[inputs[0][1]]][2][0][1]
                else:
                    memo[current] = self.intern((kind, pin, tuple((p, memo[n]) for p, n in inputs)))
                stack.pop()
            return memo[net]

        return visit, memo


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='synthesized netlist of the frozen RTL')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--layout', required=True, help='netlist of the routed database')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--frozen-except', help='sign-off configuration part that lists the replaced cells')
    parser.add_argument('--changed', action='append', default=[],
                        help='pattern of end point cells whose logic the patch changes (a regular expression)')
    arguments = parser.parse_args()

    outputs = read_directions(arguments.liberty)
    base = Netlist(arguments.base, outputs)
    patched = Netlist(arguments.patched, outputs)
    layout = Netlist(arguments.layout, outputs)

    signatures = Signatures()
    base_signature, _ = signatures.of(base, outputs)
    patched_signature, _ = signatures.of(patched, outputs)
    layout_signature, _ = signatures.of(layout, outputs)

    # End points: inputs of registers, clock gates and macros, and output ports
    def end_points(netlist):
        points = {}
        for name, (master, pins) in netlist.cells.items():
            if not SEQUENTIAL.match(master):
                continue
            for pin, net in pins.items():
                if not is_output(outputs, master, pin):
                    points[(name, pin)] = net
        for port in netlist.output_ports:
            points[('port', port)] = port
        return points

    base_points = end_points(base)
    patched_points = end_points(patched)
    removed_points = sorted(set(base_points) - set(patched_points))
    if removed_points:
        sys.exit(f'functional patch: the patched netlist lost end points, such as {removed_points[0]}')

    # Nets of the base netlist by signature, kept where the database still carries the net with the
    # same structure, buffers and inverter pairs aside (layout repair can turn a net's polarity
    # round behind an inverter pair and keep its name), or, for an input port, the port's buffer
    # output
    reusable = {}
    for net in base.driver:
        key = base_signature(net)
        if key in reusable:
            continue
        source = base.driver[net]
        if source[0] == 'port':
            loads = layout.loads.get(net, [])
            if len(loads) == 1 and function(layout.cells[loads[0][0]][0]).startswith('BUF'):
                buffer = loads[0][0]
                reusable[key] = [n for p, n in layout.cells[buffer][1].items() if is_output(outputs, layout.cells[buffer][0], p)][0]
            elif layout.driver.get(net) == ('port', net):
                reusable[key] = net
            continue
        if net in layout.driver and layout_signature(net) == key:
            reusable[key] = net

    base_by_signature = {}
    for net in base.driver:
        base_by_signature.setdefault(base_signature(net), net)

    # A patch that only adds registers changes the end points whose cones reach a new register or
    # gate. Synthesis restructures logic far from the patch too, so a different structure alone does
    # not mark an end point; the equivalence proof of the final netlist covers both.
    added = {name for name, (master, _) in patched.cells.items() if SEQUENTIAL.match(master) and name not in base.cells}
    reaches = {}

    def reaches_added(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reaches:
                stack.pop()
                continue
            source = patched.driver.get(current)
            if source is None or source[0] == 'port':
                reaches[current] = False
                stack.pop()
                continue
            master, pins = patched.cells[source[0]]
            if SEQUENTIAL.match(master) or master.startswith('TIE'):
                reaches[current] = source[0] in added
                stack.pop()
                continue
            inputs = [n for p, n in pins.items() if not is_output(outputs, master, p)]
            missing = [n for n in inputs if n not in reaches]
            if missing:
                stack.extend(missing)
                continue
            reaches[current] = any(reaches[n] for n in inputs)
            stack.pop()
        return reaches[net]

    # The patch also changes logic between registers that both netlists have. Their end points are
    # named, and each of them whose cone differs in structure from the base's is changed.
    named = [re.compile(pattern) for pattern in arguments.changed]

    def named_change(point, net):
        if not any(pattern.match(point[0]) for pattern in named):
            return False
        return patched_signature(net) != base_signature(base_points[point])

    changed = []
    new_points = []
    for point, net in sorted(patched_points.items()):
        if point not in base_points:
            new_points.append(point)
        elif reaches_added(net) or named_change(point, net):
            changed.append(point)

    # Cells copied from the patched netlist: the cones of changed and new end points
    new_cells = {}
    net_source = {}

    def source_of(net):
        if net in net_source:
            return net_source[net]
        key = patched_signature(net)
        driver = patched.driver.get(net)
        if driver is not None and driver[0] != 'port':
            master = patched.cells[driver[0]][0]
            leaf = SEQUENTIAL.match(master) and driver[0] not in base.cells
        else:
            leaf = False
        if key in reusable and not leaf:
            net_source[net] = ('old', reusable[key])
            return net_source[net]
        if driver is not None and driver[0] != 'port' and driver[0] in base.cells \
                and SEQUENTIAL.match(patched.cells[driver[0]][0]):
            # a register that both netlists have, whose output net the database renamed
            if driver[0] not in layout.cells or driver[1] not in layout.cells[driver[0]][1]:
                sys.exit(f'functional patch: register {driver[0]} is not in the database')
            net_source[net] = ('old', layout.cells[driver[0]][1][driver[1]])
            return net_source[net]
        if driver is None or driver[0] == 'port':
            sys.exit(f'functional patch: net {net} of the patched netlist has no counterpart in the database')
        name = driver[0]
        master, pins = patched.cells[name]
        net_source[net] = ('new', net)
        if name not in new_cells:
            new_cells[name] = master
            if not SEQUENTIAL.match(master) or name not in base.cells:
                for pin, input_net in pins.items():
                    if not is_output(outputs, master, pin) and pin not in CLOCK_PINS:
                        source_of(input_net)
        return net_source[net]

    for name, (master, _) in patched.cells.items():
        if SEQUENTIAL.match(master) and name not in base.cells:
            new_cells[name] = master
    for point in changed + new_points:
        name, pin = point
        if pin in CLOCK_PINS:
            continue
        source_of(patched_points[point])
    for name in [n for n, m in new_cells.items() if SEQUENTIAL.match(m)]:
        master, pins = patched.cells[name]
        for pin, net in pins.items():
            if not is_output(outputs, master, pin) and pin not in CLOCK_PINS:
                source_of(net)

    # Clock pins of new registers and gates: a new gate's output, or the clock of a sibling in the
    # base netlist that shares the patched netlist's clock net and its unit, with the root above it
    clock_lines = []
    for name, master in sorted(new_cells.items()):
        if not SEQUENTIAL.match(master):
            continue
        pins = patched.cells[name][1]
        clock = pins.get('CLK')
        driver = patched.driver.get(clock)
        if driver and driver[0] in new_cells:
            clock_lines.append(f'clock {name} CLK new {clock}')
            continue
        root = clock
        while True:
            source = patched.driver.get(root)
            if source is None or source[0] == 'port':
                break
            root_master = patched.cells[source[0]][0]
            if not re.match(r'^(BUF|INV|HB)', root_master):
                break
            root = patched.cells[source[0]][1]['A']
        root_cell = patched.driver[root][0]
        unit = name.split('.')[0]
        kind = 'ICG' if master.startswith('ICG') else 'DFF'
        base_clock = base_by_signature.get(patched_signature(clock))
        siblings = sorted(n for n, p in base.loads.get(base_clock, []) if p == 'CLK'
                          and base.cells[n][0].startswith(kind) and n.split('.')[0] == unit)
        if not siblings:
            sys.exit(f'functional patch: no {kind} of {unit} shares the clock of {name}')
        clock_lines.append(f'clock {name} CLK sibling {siblings[0]} root {root_cell}')

    # End points of the database that move to new nets
    reconnect = []
    for name, pin in changed:
        if name == 'port':
            sys.exit(f'functional patch: output port {pin} changed, which this patch does not handle')
        if pin in CLOCK_PINS:
            sys.exit(f'functional patch: the clock of {name} changed')
        if name not in layout.cells:
            sys.exit(f'functional patch: {name} is not in the database')
        reconnect.append((name, pin, source_of(patched_points[(name, pin)])))

    # Cells of the database that drive nothing once the end points have moved
    loads = collections.defaultdict(set)
    for net, load in layout.loads.items():
        loads[net].update(load)
    for name in new_cells:
        for pin, net in patched.cells[name][1].items():
            if net in net_source and net_source[net][0] == 'old' and not is_output(outputs, new_cells[name], pin):
                loads[net_source[net][1]].add((name, pin))
    for name, pin, _ in reconnect:
        net = layout.cells[name][1][pin]
        loads[net].discard((name, pin))
    removed = []
    queue = [layout.cells[name][1][pin] for name, pin, _ in reconnect]
    seen = set()
    while queue:
        net = queue.pop()
        if loads.get(net) or net in layout.output_ports or net in seen:
            continue
        seen.add(net)
        source = layout.driver.get(net)
        if source is None or source[0] == 'port':
            continue
        name = source[0]
        master, pins = layout.cells[name]
        if SEQUENTIAL.match(master) or master.startswith('TIE'):
            continue
        if any(loads.get(n) or n in layout.output_ports for p, n in pins.items() if is_output(outputs, master, p)):
            continue
        removed.append(name)
        for pin, input_net in pins.items():
            if not is_output(outputs, master, pin):
                loads[input_net].discard((name, pin))
                queue.append(input_net)

    with open(arguments.out, 'w') as handle:
        handle.write('# Functional patch, written by eco/functional_patch.py from the two syntheses and the routed netlist\n')
        for name, master in sorted(new_cells.items()):
            handle.write(f'cell {name} {master}\n')
        for name, master in sorted(new_cells.items()):
            for pin, net in sorted(patched.cells[name][1].items()):
                if pin in CLOCK_PINS and SEQUENTIAL.match(master):
                    continue
                if is_output(outputs, master, pin):
                    handle.write(f'pin {name} {pin} new {net}\n')
                else:
                    kind, target = source_of(net)
                    handle.write(f'pin {name} {pin} {kind} {target}\n')
        for line in clock_lines:
            handle.write(line + '\n')
        for name, pin, (kind, net) in reconnect:
            handle.write(f'reconnect {name} {pin} {kind} {net}\n')
        for name in removed:
            handle.write(f'remove {name} {layout.cells[name][0]}\n')

    if arguments.frozen_except:
        with open(arguments.frozen_except, 'w') as handle:
            handle.write('# Cells of release 1.2 that the records counter ECO replaces, written by eco/functional_patch.py\n')
            handle.write('[frozen]\n')
            handle.write('reason = "the cells of release 1.2 that the patch replaces, the read select of the configuration '
                         'registers among them, whose cones the patched synthesis gives anew; they are removed, and nothing '
                         'else is"\n')
            handle.write('except = [\n')
            for name in sorted(removed):
                handle.write(f'  "{name}",\n')
            handle.write(']\n')

    counts = collections.Counter('register' if SEQUENTIAL.match(m) else 'logic' for m in new_cells.values())
    print(f'functional patch: {len(changed)} changed end points, {len(new_points)} new end points')
    for name, pin in changed:
        print(f'functional patch: changed {name}/{pin}')
    print(f'functional patch: {len(new_cells)} cells added ({counts["register"]} registers and gates, '
          f'{counts["logic"]} logic), {len(removed)} removed, {len(reconnect)} pins reconnected')


if __name__ == '__main__':
    main()
