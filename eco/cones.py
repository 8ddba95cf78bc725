#!/usr/bin/env python3
"""Functional patch of a routed netlist from two synthesized netlists.

Every endpoint (an input pin of a register, clock gate or block, or an output
port) is simulated on the same random words in both netlists, with registers,
blocks and input ports as leaves. Endpoints whose responses differ have
changed logic. Their cones are taken from the patched netlist and written as
an odb script that builds them in the routed database, joined to the leaves by
instance and port names, which synthesis keeps. Gate and net names of the two
netlists don't match, so nothing else is carried over.

Equal responses are not a proof. An endpoint that differed on none of the
words would keep its old cone, and the sign-off equivalence of the patched
database against the patched synthesis would then fail.
"""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|ASYNC|SDFL|SDFH)')


# Netlist reading
def read_lef_directions(paths):
    """Pin directions of every macro in the LEF files."""
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1].upper()
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_liberty_functions(paths):
    """Output functions of every cell, as Python expressions on pin names."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as lib:
            for line in lib:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
                    functions[cell][pin] = text
    return functions


TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|[A-Za-z_][A-Za-z0-9_$]*|\[\d+(?::\d+)?\]|\d+|[(){},.;:]")


def tokens(text):
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def clean(name):
    return name[1:] if name.startswith('\\') else name


class Netlist:
    """A flat gate-level module: instances with bit-level pin connections."""

    def __init__(self, path, top):
        self.ports = {}          # bit name -> direction
        self.widths = {}         # net name -> (msb, lsb)
        self.instances = {}      # name -> (master, {pin bit: net bit})
        self.order = []
        self._read(path, top)

    def _bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]
        return [name]

    def _expression(self, stream):
        """Bits of one connection, most significant first."""
        token = next(stream)
        if token == '{':
            bits = []
            while True:
                token = stream.peek()
                if token == '}':
                    next(stream)
                    return bits
                if token == ',':
                    next(stream)
                    continue
                bits.extend(self._expression(stream))
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            base = {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]
            number = int(value[1:].replace('_', ''), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
        name = clean(token)
        if stream.peek().startswith('['):
            index = next(stream)
            if ':' in index:
                msb, lsb = (int(x) for x in index[1:-1].split(':'))
                step = -1 if msb >= lsb else 1
                return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]
            return [f'{name}{index}']
        return self._bits(name)

    def _read(self, path, top):
        with open(path) as handle:
            stream = Peekable(tokens(handle.read()))
        inside = False
        for token in stream:
            if token == 'module':
                inside = clean(next(stream)) == top
                while next(stream) != ';':
                    pass
                continue
            if not inside:
                continue
            if token == 'endmodule':
                break
            if token in ('input', 'output', 'inout', 'wire'):
                width = None
                names = []
                for word in stream:
                    if word == ';':
                        break
                    if word.startswith('['):
                        width = tuple(int(x) for x in word[1:-1].split(':'))
                    elif word != ',':
                        names.append(clean(word))
                for name in names:
                    if width:
                        self.widths[name] = width
                    if token != 'wire':
                        for bit in self._bits(name):
                            self.ports[bit] = token
                continue
            if token == 'assign':
                raise SystemExit(f'{path}: assign statements are not handled')
            master = token
            name = clean(next(stream))
            if next(stream) != '(':
                raise SystemExit(f'{path}: cannot parse instance {name}')
            pins = {}
            while True:
                word = next(stream)
                if word == ')':
                    break
                if word == ',':
                    continue
                if word != '.':
                    raise SystemExit(f'{path}: cannot parse pins of {name} at {word}')
                pin = next(stream)
                next(stream)  # (
                if stream.peek() == ')':
                    next(stream)
                    continue
                bits = self._expression(stream)
                next(stream)  # )
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
            if next(stream) != ';':
                raise SystemExit(f'{path}: no ; after instance {name}')
            self.instances[name] = (master, pins)
            self.order.append(name)


class Peekable:
    def __init__(self, iterator):
        self.iterator = iterator
        self.buffer = []

    def __iter__(self):
        return self

    def __next__(self):
        if self.buffer:
            return self.buffer.pop()
        return next(self.iterator)

    def peek(self):
        if not self.buffer:
            self.buffer.append(next(self.iterator))
        return self.buffer[-1]


# Cones
class Cones:
    def __init__(self, netlist, directions, functions, words):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.words = words
        self.mask = (1 << words) - 1
        self.driver = {}
        for name in netlist.order:
            master, pins = netlist.instances[name]
            for pin, net in pins.items():
                if self.direction(master, pin) == 'OUTPUT':
                    if net in self.driver:
                        raise SystemExit(f'net {net} has two drivers')
                    self.driver[net] = (name, pin)
        self.memo = {}

    def direction(self, master, pin):
        base = pin.split('[')[0]
        table = self.directions.get(master)
        if table is None:
            raise SystemExit(f'no LEF for {master}')
        if pin in table:
            return table[pin]
        if base in table:
            return table[base]
        raise SystemExit(f'no pin {pin} on {master}')

    def is_leaf_cell(self, master):
        return bool(SEQUENTIAL.match(master)) or not master.endswith(('_R', '_L', '_SL'))

    def endpoints(self):
        points = {}
        for name in self.netlist.order:
            master, pins = self.netlist.instances[name]
            if not self.is_leaf_cell(master):
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == 'INPUT':
                    points[(name, pin)] = net
        for bit, kind in self.netlist.ports.items():
            if kind == 'output':
                points[('', bit)] = bit
        return points

    def leaf_value(self, text):
        seed = int(hashlib.sha256(text.encode()).hexdigest()[:16], 16)
        return random.Random(seed).getrandbits(self.words)

    def signature(self, net):
        """Response of net to the random words on the leaves."""
        if net in self.memo:
            return self.memo[net]
        if net.startswith("1'b"):
            value = self.mask if net.endswith('1') else 0
        elif net in self.driver:
            name, pin = self.driver[net]
            master, pins = self.netlist.instances[name]
            if self.is_leaf_cell(master):
                value = self.leaf_value(f'leaf {name} {pin}')
            else:
                function = self.functions.get(master, {}).get(pin)
                if function is None:
                    raise SystemExit(f'no function for {master}/{pin}')
                inputs = {p: self.signature(n) for p, n in pins.items() if self.direction(master, p) == 'INPUT'}
                value = eval(function, {'__builtins__': {}}, inputs) & self.mask
        elif self.netlist.ports.get(net) == 'input':
            value = self.leaf_value(f'port {net}')
        else:
            value = 0
        self.memo[net] = value
        return value

    def cone(self, net, cells):
        """Combinational cells behind net, added to cells in build order."""
        if net.startswith("1'b") or net not in self.driver:
            return
        name, _ = self.driver[net]
        master, pins = self.netlist.instances[name]
        if self.is_leaf_cell(master) or name in cells:
            return
        for pin, source in sorted(pins.items()):
            if self.direction(master, pin) == 'INPUT':
                self.cone(source, cells)
        cells[name] = master


# Patch script
def tcl_name(text):
    return '{' + text + '}'


def write_patch(new, cones, changed, prefix, out):
    cells = {}
    for (_, _), net in changed:
        cones.cone(net, cells)
    local = {}
    lines = ['# Generated by eco/cones.py: the changed cones of the patched synthesis', '']
    lines.append(f'eco_begin')
    for index, (name, master) in enumerate(cells.items()):
        cell = f'{prefix}_{index}'
        local[name] = cell
        lines.append(f'eco_cell {cell} {master} {tcl_name(name)}')
    nets = {}
    for name, cell in local.items():
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if cones.direction(master, pin) == 'OUTPUT':
                nets[net] = f'{prefix}_net_{len(nets)}'
                lines.append(f'eco_drive {cell} {pin} {nets[net]}')
    for name, cell in local.items():
        master, pins = new.instances[name]
        for pin, net in sorted(pins.items()):
            if cones.direction(master, pin) != 'INPUT':
                continue
            lines.append(f'eco_load {cell} {pin} {source(cones, net, nets)}')
    for (instance, pin), net in changed:
        if instance == '':
            raise SystemExit(f'output port {pin} changed: not handled')
        lines.append(f'eco_endpoint {tcl_name(instance)} {pin} {source(cones, net, nets)}')
    lines.append('eco_end')
    with open(out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return cells


def source(cones, net, nets):
    if net in nets:
        return f'{{net {nets[net]}}}'
    if net.startswith("1'b"):
        return f'{{const {net[-1]}}}'
    if net in cones.driver:
        name, pin = cones.driver[net]
        return f'{{pin {tcl_name(name)} {pin}}}'
    if cones.netlist.ports.get(net) == 'input':
        return f'{{port {tcl_name(net)}}}'
    raise SystemExit(f'net {net} has no source')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--released', required=True, help='synthesized netlist of the release')
    parser.add_argument('--patched', required=True, help='synthesized netlist of the patched RTL')
    parser.add_argument('--top', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--lib', action='append', required=True, help='Liberty files of the cells')
    parser.add_argument('--words', type=int, default=4096, help='random input words per leaf')
    parser.add_argument('--prefix', default='eco')
    parser.add_argument('--tcl', required=True, help='odb script to write')
    parser.add_argument('--report', required=True, help='JSON summary to write')
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.lib)
    released = Netlist(args.released, args.top)
    patched = Netlist(args.patched, args.top)
    old = Cones(released, directions, functions, args.words)
    new = Cones(patched, directions, functions, args.words)
    old_points = old.endpoints()
    new_points = new.endpoints()

    missing = sorted(set(old_points) - set(new_points))
    added = sorted(set(new_points) - set(old_points))
    if missing or added:
        print(f'endpoints only in the release: {missing[:10]}')
        print(f'endpoints only in the patch: {added[:10]}')
        sys.exit('the patch adds or removes registers, blocks or ports: not handled')

    changed = []
    for point in sorted(new_points):
        if old.signature(old_points[point]) != new.signature(new_points[point]):
            changed.append((point, new_points[point]))
    if not changed:
        sys.exit('no endpoint changed: the patch has no effect on the netlist')

    cells = write_patch(patched, new, changed, args.prefix, args.tcl)
    masters = defaultdict(int)
    for master in cells.values():
        masters[master] += 1
    summary = {
        'endpoints': len(new_points),
        'changed': [f'{instance}/{pin}' if instance else pin for (instance, pin), _ in changed],
        'cells': len(cells),
        'masters': dict(sorted(masters.items())),
    }
    with open(args.report, 'w') as handle:
        json.dump(summary, handle, indent=2)
        handle.write('\n')
    print(f"{len(new_points)} endpoints, {len(changed)} changed: {', '.join(summary['changed'])}")
    print(f'{len(cells)} cells in their cones')


if __name__ == '__main__':
    main()
