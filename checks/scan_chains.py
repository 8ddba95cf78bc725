#!/usr/bin/env python3
"""Traces every scan chain of a stitched netlist and writes its length and inversions for the shift bench."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|[().,;{}\[\]:=]", re.S)
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
SCAN_FLOP = re.compile(r"^SDF")


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}                  # port: (msb, lsb) or None
        self.directions = {}
        self.instances = {}               # name: (cell, {pin: [bit nets, msb first]})
        self.loads = {}                   # net: [(instance, pin)]
        self.outputs = {}                 # (instance, pin): net


def fail(message):
    print(f"scan_chains: FAIL {message}")
    sys.exit(1)


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith(("//", "/*")):
            yield token[1:] if token.startswith("\\") else token


def read_expression(stream, module):
    """Bit nets of one connection, msb first."""
    token = next(stream)
    if token == "{":
        bits = []
        while True:
            bits += read_expression(stream, module)
            token = next(stream)
            if token == "}":
                return bits
    if "'" in token:
        return [None] * int(token.split("'")[0])
    name = token
    following = next(stream)
    if following != "[":
        stream.push(following)
        width = module.widths.get(name)
        if width:
            step = -1 if width[0] >= width[1] else 1
            return [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
        return [name]
    high, low = read_range(stream)
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_range(stream):
    """An index or a range after its opening bracket, as (high, low)."""
    high = int(next(stream))
    token = next(stream)
    if token == "]":
        return high, high
    low = int(next(stream))
    next(stream)
    return high, low


class Stream:
    def __init__(self, items):
        self.items = iter(items)
        self.pending = []

    def __iter__(self):
        return self

    def __next__(self):
        return self.pending.pop() if self.pending else next(self.items)

    def push(self, token):
        self.pending.append(token)


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        stream = Stream(tokens(text))
        for token in stream:
            if token != "module":
                continue
            module = Module(next(stream))
            modules[module.name] = module
            while next(stream) != ";":
                pass
            for token in stream:
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    width = None
                    names = []
                    for item in stream:
                        if item == ";":
                            break
                        if item == "[":
                            width = read_range(stream)
                        elif item != ",":
                            names.append(item)
                    for name in names:
                        if width:
                            module.widths[name] = width
                        if token != "wire":
                            module.directions[name] = token
                elif token == "assign":
                    left = read_expression(stream, module)
                    next(stream)
                    right = read_expression(stream, module)
                    next(stream)
                    for number, (target, source) in enumerate(zip(left, right)):
                        name = f"assign{len(module.instances)}_{number}"
                        module.instances[name] = ("BUF_assign", {"A": [source], "Y": [target]})
                else:
                    cell, name = token, next(stream)
                    if name == "#":
                        fail(f"{path}: parameterized instance of {cell} in {module.name}")
                    pins = {}
                    next(stream)
                    for item in stream:
                        if item == ")":
                            break
                        if item == ".":
                            pin = next(stream)
                            next(stream)
                            token = next(stream)
                            if token == ")":
                                pins[pin] = []
                                continue
                            stream.push(token)
                            pins[pin] = read_expression(stream, module)
                            next(stream)
                    next(stream)
                    module.instances[name] = (cell, pins)
    # Loads and drivers of every net
    # A cell's outputs are known by pin name, and a block's by its ports.
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            child = modules.get(cell)
            for pin, bits in pins.items():
                if child:
                    output = child.directions.get(pin) == "output"
                    high, low = child.widths.get(pin, (None, None))
                else:
                    output = pin in ("Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN")
                    high, low = None, None
                for index, net in enumerate(bits):
                    if net is None:
                        continue
                    if high is None:
                        key = pin
                    else:
                        key = f"{pin}[{high - index if high >= low else high + index}]"
                    if output:
                        module.outputs[(name, key)] = net
                    else:
                        module.loads.setdefault(net, []).append((name, key))
    return modules


def follow(module, modules, net):
    """Chain sinks that a net reaches through buffers and inverters, with the inversions on the way."""
    sinks, pending, seen = [], [(net, 0)], set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and module.directions.get("scan_out") == "output":
            sinks.append(("port", current, None, parity))
        for instance, pin in module.loads.get(current, []):
            cell = module.instances[instance][0]
            if cell in modules and pin.startswith("scan_in["):
                sinks.append(("block", instance, int(pin[8:-1]), parity))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                sinks.append(("flop", instance, None, parity))
            elif PASS_THROUGH.match(cell) and pin == "A":
                following = module.outputs.get((instance, "Y"))
                if following:
                    pending.append((following, parity ^ cell.startswith("INV")))
    return sinks


def trace(module, modules, chain, memo):
    """Flops and inversions from scan_in[chain] to scan_out[chain] of one module."""
    key = (module.name, chain)
    if key in memo:
        return memo[key]
    net, length, inversions, flops = f"scan_in[{chain}]", 0, 0, []
    visited = set()
    while True:
        sinks = follow(module, modules, net)
        if len(sinks) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _, _ in sinks) or "nothing"
            fail(f"{module.name} chain {chain} after {length} flops reaches {found}")
        kind, name, bit, parity = sinks[0]
        inversions += parity
        if kind == "port":
            if name != f"scan_out[{chain}]":
                fail(f"{module.name} chain {chain} ends at {name}")
            break
        if name in visited:
            fail(f"{module.name} chain {chain} loops at {name}")
        visited.add(name)
        if kind == "flop":
            length += 1
            inversions += 1
            flops.append(name)
            net = module.outputs.get((name, "QN"))
        else:
            child = modules[module.instances[name][0]]
            inner_length, inner_inversions, inner_flops = trace(child, modules, bit, memo)
            length += inner_length
            inversions += inner_inversions
            flops += [f"{name}/{flop}" for flop in inner_flops]
            net = module.outputs.get((name, f"scan_out[{bit}]"))
        if net is None:
            fail(f"{module.name} chain {chain} stops at an unconnected output of {name}")
    memo[key] = (length, inversions, flops)
    return memo[key]


def count_scan_flops(module, modules):
    total = 0
    for cell, _ in module.instances.values():
        if cell in modules:
            total += count_scan_flops(modules[cell], modules)
        elif SCAN_FLOP.match(cell):
            total += 1
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="structural Verilog, any order")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="SystemVerilog include for the shift bench")
    args = parser.parse_args()

    modules = read_netlists(args.netlist)
    if args.top not in modules:
        fail(f"no module {args.top} in {', '.join(args.netlist)}")
    top = modules[args.top]
    if "scan_in" not in top.widths or "scan_out" not in top.widths:
        fail(f"{args.top} has no scan_in and scan_out buses")
    high, low = top.widths["scan_in"]
    chains = abs(high - low) + 1

    memo, results = {}, []
    for chain in range(chains):
        length, inversions, flops = trace(top, modules, chain, memo)
        if length == 0:
            fail(f"{args.top} chain {chain} holds no flop")
        results.append((length, inversions))
        owners = sorted({flop.split("/")[0] for flop in flops if "/" in flop})
        if any("/" not in flop for flop in flops):
            owners.append(args.top)
        print(f"scan_chains: {args.top} chain {chain}: {length} flops, {inversions} inversions, in {' '.join(owners)}")
    on_chains = sum(length for length, _ in results)
    print(f"scan_chains: {args.top} {chains} chains, {on_chains} of {count_scan_flops(top, modules)} scan flops")

    with open(args.out, "w") as handle:
        handle.write(f"// Chains of {args.top}, written by checks/scan_chains.py from {' '.join(args.netlist)}\n")
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length, _ in results)}}};\n")
        handle.write(f"localparam bit INVERTS [CHAINS] = '{{{', '.join(str(inv % 2) for _, inv in results)}}};\n")


if __name__ == "__main__":
    main()
