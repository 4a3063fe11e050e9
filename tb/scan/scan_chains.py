#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through a gate-level netlist
# ============================================================================
"""Scan chains traced through a gate-level netlist."""

import argparse
import os
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+|\d+|[(){},.;:\[\]=#]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def parse_range(stream):
    high = int(next(stream))
    assert next(stream) == ":"
    low = int(next(stream))
    assert next(stream) == "]"
    return high, low


def parse_expression(stream, first, module):
    if first == "{":
        bits = []
        token = next(stream)
        while token != "}":
            if token != ",":
                bits.extend(parse_expression(stream, token, module))
            token = next(stream)
        return bits
    if first == ")":
        return []
    return module.bits(first)


def read_netlist(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = iter(list(tokens(handle.read())))
        for token in stream:
            if token != "module":
                continue
            module = Module(next(stream))
            modules[module.name] = module
            token = next(stream)
            while token != ";":
                if token not in "(),":
                    module.ports.append(token)
                token = next(stream)
            for token in stream:
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire"):
                    names = []
                    span = None
                    item = next(stream)
                    while item != ";":
                        if item == "[":
                            span = parse_range(stream)
                        elif item != ",":
                            names.append(item)
                        item = next(stream)
                    for name in names:
                        if span:
                            module.ranges[name] = span
                        if token != "wire":
                            module.directions[name] = token
                elif token == "assign":
                    left = parse_expression(stream, next(stream), module)
                    assert next(stream) == "="
                    right = parse_expression(stream, next(stream), module)
                    assert next(stream) == ";"
                    module.assigns.extend(zip(left, right))
                else:
                    cell = token
                    name = next(stream)
                    if name == "#":
                        raise SystemExit(f"scan_chains: parameters on {cell} are not supported")
                    assert next(stream) == "("
                    pins = {}
                    item = next(stream)
                    while item != ")":
                        if item == ".":
                            pin = next(stream)
                            assert next(stream) == "("
                            pins[pin] = parse_expression(stream, next(stream), module)
                            if pins[pin]:
                                assert next(stream) == ")"
                        item = next(stream)
                    assert next(stream) == ";"
                    module.instances.append((cell, name, pins))
    return modules


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.cache = {}

    def pin_bits(self, cell, pin, nets):
        """Bit names of one pin connection, MSB first as written."""
        if cell in self.modules and len(nets) > 1:
            return list(zip(self.modules[cell].bits(pin), nets))
        if len(nets) == 1:
            return [(pin, nets[0])]
        return []

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = defaultdict(list)
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                for bit, net in self.pin_bits(cell, pin, nets):
                    if SCAN_FLOP.match(cell) and bit == "QN":
                        drivers[net].append(("flop", cell, name, pins))
                    elif (BUFFER.match(cell) or INVERTER.match(cell)) and bit == "Y":
                        drivers[net].append(("repeater", cell, name, pins))
                    elif cell in self.modules and self.modules[cell].directions.get(bit.split("[")[0]) == "output":
                        drivers[net].append(("block", cell, name, pins, bit))
                    elif not (SCAN_FLOP.match(cell) or BUFFER.match(cell) or INVERTER.match(cell)) and \
                            bit in ("Y", "Q", "QN", "L", "H", "GCLK", "CON", "SN") and cell not in self.modules:
                        drivers[net].append(("logic", cell, name, pins))
        for left, right in module.assigns:
            drivers[left].append(("assign", right))
        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    drivers[bit].append(("port", bit))
        self.drivers[module.name] = drivers
        return drivers

    @staticmethod
    def tied_low(drivers, nets):
        if not nets:
            return False
        if re.match(r"^1'b0$", nets[0]):
            return True
        found = drivers.get(nets[0], [])
        return len(found) == 1 and found[0][0] == "logic" and found[0][1].startswith("TIELO")

    def trace(self, module, net):
        """Flops, inversions and the source reached from net backwards."""
        drivers = self.driver_map(module)
        flops = []
        inversions = 0
        for _ in range(10_000_000):
            if re.match(r"^\d+'", net):
                return flops, inversions, f"constant {net}"
            found = drivers.get(net, [])
            if len(found) != 1:
                return flops, inversions, f"net {net} has {len(found)} drivers"
            kind = found[0][0]
            if kind == "port":
                return flops, inversions, found[0][1]
            if kind == "assign":
                net = found[0][1]
            elif kind == "repeater":
                _, cell, name, pins = found[0]
                inversions += 1 if INVERTER.match(cell) else 0
                net = pins["A"][0]
            elif kind == "flop":
                _, cell, name, pins = found[0]
                flops.append(name)
                if self.tied_low(drivers, pins.get("SE")):
                    # A pipeline flop with SE tied low passes D in shift too
                    net = pins["D"][0]
                    continue
                if not pins.get("SI"):
                    return flops, inversions, f"{name}/SI is open"
                net = pins["SI"][0]
            elif kind == "block":
                _, cell, name, pins, bit = found[0]
                inner = self.modules[cell]
                key = (cell, bit)
                if key not in self.cache:
                    self.cache[key] = self.trace(inner, bit)
                inner_flops, inner_inversions, source = self.cache[key]
                flops.extend(f"{name}.{flop}" for flop in inner_flops)
                inversions += inner_inversions
                if not source.startswith("scan_in["):
                    return flops, inversions, f"{name}: {source}"
                port = source.split("[")[0]
                if source in pins:
                    net = pins[source][0]
                else:
                    net = dict(self.pin_bits(cell, port, pins[port]))[source]
            else:
                _, cell, name, pins = found[0]
                return flops, inversions, f"{name} ({cell})"
        raise SystemExit("scan_chains: chain does not end")

    def all_flops(self, module, prefix=""):
        found = []
        for cell, name, pins in module.instances:
            if SCAN_FLOP.match(cell):
                found.append(prefix + name)
            elif cell in self.modules:
                found.extend(self.all_flops(self.modules[cell], f"{prefix}{name}."))
        return found


# ----------------------------------------------------------------------------
# Link cut for the failure demonstration
# ----------------------------------------------------------------------------
def cut_link(source, target, flop):
    pattern = re.compile(r"(\s(?:\\)?" + re.escape(flop) + r"\s*\((?:(?!;).)*?\.SI\()([^)]*)(\))", re.S)
    with open(source) as handle:
        text = handle.read()
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
    if count != 1:
        raise SystemExit(f"scan_chains: {flop}/SI not found in {source}")
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="include file with the chain table")
    parser.add_argument("--dut", required=True, help="include file with the design instance")
    parser.add_argument("--break-chain", type=int, help="cut one link in the middle of this chain")
    parser.add_argument("--broken-netlist", help="netlist copy with the cut link")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    top = modules[args.top]
    tracer = Tracer(modules)

    if args.break_chain is not None:
        flops, _, _ = tracer.trace(top, f"scan_out[{args.break_chain}]")
        own = {name for cell, name, _ in top.instances if SCAN_FLOP.match(cell)}
        victim = flops[len(flops) // 2]
        if victim not in own:
            raise SystemExit(f"scan_chains: the middle of chain {args.break_chain} is inside a block")
        cut_link(args.netlist[0], args.broken_netlist, victim)
        print(f"scan_chains: chain {args.break_chain} cut at {victim}/SI, written to {args.broken_netlist}")
        return 0

    width = len(top.bits("scan_out"))
    problems = []
    seen = defaultdict(int)
    lengths = []
    inversions = []
    for chain in range(width):
        flops, inverted, source = tracer.trace(top, f"scan_out[{chain}]")
        for flop in flops:
            seen[flop] += 1
        if source != f"scan_in[{chain}]":
            problems.append(f"chain {chain} reaches {source} instead of scan_in[{chain}]")
        lengths.append(len(flops))
        inversions.append(inverted)
        print(f"chain {chain:3d}  length {len(flops):5d}  inverters {inverted}  from {source}")

    every = tracer.all_flops(top)
    missing = [flop for flop in every if seen[flop] == 0]
    repeated = [flop for flop, count in seen.items() if count > 1]
    print(f"scan flops {len(every)}, on chains {sum(seen.values())}, off chains {len(missing)}, on two chains {len(repeated)}")
    if missing:
        problems.append(f"{len(missing)} flops on no chain, first {missing[0]}")
    if repeated:
        problems.append(f"{len(repeated)} flops on more than one chain, first {repeated[0]}")

    with open(args.chains, "w") as handle:
        handle.write(f"localparam int WIDTH = {width};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        handle.write(f"localparam int LENGTH [WIDTH] = '{{{', '.join(str(value) for value in lengths)}}};\n")
        handle.write(f"localparam int INVERT [WIDTH] = '{{{', '.join(str(value % 2) for value in inversions)}}};\n")
        handle.write(f"localparam int TRACE_PROBLEMS = {len(problems)};\n")

    clocks = {"clk", "hclk"}
    scan = {"scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for port in top.ports:
        if port in clocks:
            connections.append(f".{port}(clk)")
        elif port in scan:
            connections.append(f".{port}({scan[port]})")
        elif top.directions.get(port) == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(args.dut, "w") as handle:
        handle.write(f"{args.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

    for problem in problems:
        print(f"TRACE PROBLEM {problem}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
