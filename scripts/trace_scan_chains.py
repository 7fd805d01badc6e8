#!/usr/bin/env python3
"""Trace every scan chain of a netlist and write its length and inversion for the scan shift bench."""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.DOTALL)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")
PASSING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.loads = {}
        self.outputs = {}
        self.aliases = {}


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens(text):
    text = COMMENT.sub(" ", ATTRIBUTE.sub(" ", text))
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Parser:
    def __init__(self, stream):
        self.stream = stream
        self.look = next(stream, None)

    def take(self, expected=None):
        token = self.look
        if expected is not None and token != expected:
            sys.exit(f"netlist: expected {expected!r}, found {token!r}")
        self.look = next(self.stream, None)
        return token

    def range(self):
        if self.look != "[":
            return None
        self.take("[")
        high = int(self.take())
        low = high
        if self.look == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, module):
        """Bits of a connection, most significant first."""
        if self.look == "{":
            self.take("{")
            result = []
            while True:
                result += self.bits(module)
                if self.take() == "}":
                    return result
        name = self.take()
        if name[0].isdigit():
            width, _, value = name.partition("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
            return [f"const{bit}" for bit in digits.zfill(int(width))[-int(width):]]
        selected = self.range()
        if selected is None:
            selected = module.ranges.get(name)
            if selected is None:
                return [name]
        high, low = selected
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.look != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while self.look != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                selected = self.range()
                while True:
                    name = self.take()
                    if word != "wire":
                        module.directions[name] = word
                    if selected is not None:
                        module.ranges[name] = selected
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.bits(module)
                self.take("=")
                source = self.bits(module)
                self.take(";")
                for left, right in zip(target, source):
                    module.aliases[left] = right
            else:
                name = self.take()
                self.take("(")
                pins = {}
                while self.look != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.bits(module) if self.look != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(word, name, pins))
        self.take("endmodule")
        return module


def read_netlists(paths):
    """Modules of every file by name; the first module read is the level's own."""
    modules = {}
    for path in paths:
        parser = Parser(tokens(Path(path).read_text()))
        while parser.look is not None:
            module = parser.module()
            modules[module.name] = module
    return modules


def port_bits(module, name):
    selected = module.ranges.get(name)
    if selected is None:
        return [name]
    high, low = selected
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


def index_loads(modules):
    """Loads and drivers of every net, for the pins that a chain can pass through."""
    for module in modules.values():
        def net(bit, aliases=module.aliases):
            while bit in aliases:
                bit = aliases[bit]
            return bit

        for instance in module.instances:
            child = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if child is not None:
                    inner = port_bits(child, pin)
                    for position, bit in enumerate(bits):
                        target = (pin, inner[position][1]) if isinstance(inner[position], tuple) else pin
                        if child.directions.get(pin) == "input":
                            module.loads.setdefault(net(bit), []).append((instance, target))
                        else:
                            module.outputs[(instance.name, target)] = net(bit)
                elif len(bits) == 1:
                    cell = instance.cell
                    if (SCAN_FLOP.match(cell) and pin == "SI") or \
                            ((PASSING.match(cell) or INVERTING.match(cell)) and pin == "A"):
                        module.loads.setdefault(net(bits[0]), []).append((instance, pin))
                    elif pin in ("QN", "Y"):
                        module.outputs[(instance.name, pin)] = net(bits[0])
        module.port_net = {}
        for name in module.ports:
            for bit in port_bits(module, name):
                module.port_net[net(bit)] = bit
        module.net = net


def name_of(bit):
    return f"{bit[0]}[{bit[1]}]" if isinstance(bit, tuple) else bit


class Tracer:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.chained = set()

    def ends(self, context, net):
        """Scan inputs and top-level ports that a net reaches through buffers, inverters and hierarchy."""
        found = []
        seen = set()
        pending = [(context, net, 0)]
        while pending:
            context, net, inversions = pending.pop()
            if (context, net) in seen:
                continue
            seen.add((context, net))
            module = self.modules[context[-1][1]] if context else self.modules[self.top]
            for instance, pin in module.loads.get(net, []):
                child = self.modules.get(instance.cell)
                if child is not None:
                    inner = child.net(pin)
                    pending.append((context + ((instance.name, instance.cell),), inner, inversions))
                elif pin == "SI":
                    found.append(("flop", context, instance, inversions))
                else:
                    output = module.outputs.get((instance.name, "Y"))
                    if output is not None:
                        step = 1 if INVERTING.match(instance.cell) else 0
                        pending.append((context, output, inversions + step))
            bit = module.port_net.get(net)
            if bit is not None and module.directions.get(bit[0] if isinstance(bit, tuple) else bit) == "output":
                if not context:
                    found.append(("port", context, bit, inversions))
                else:
                    parent = context[:-1]
                    outer = self.modules[parent[-1][1]] if parent else self.modules[self.top]
                    upper = outer.outputs.get((context[-1][0], bit))
                    if upper is not None:
                        pending.append((parent, upper, inversions))
        return found

    def chain(self, index):
        top = self.modules[self.top]
        context = ()
        net = top.net(("scan_in", index))
        flops = inverters = 0
        visited = set()
        while True:
            ends = [end for end in self.ends(context, net) if end[0] == "flop" or name_of(end[2]).startswith("scan_out")]
            if not ends:
                return flops, inverters, None, f"stops after {flops} flops at a net that reaches no scan input"
            if len(ends) > 1:
                names = ", ".join(self.describe(end) for end in ends[:3])
                return flops, inverters, None, f"forks after {flops} flops into {names}"
            kind, context, item, inversions = ends[0]
            inverters += inversions
            if kind == "port":
                return flops, inverters, item[1], ""
            key = (context, item.name)
            if key in visited:
                return flops, inverters, None, f"loops back to {self.describe(ends[0])}"
            visited.add(key)
            self.chained.add(key)
            flops += 1
            module = self.modules[context[-1][1]] if context else top
            net = module.outputs.get((item.name, "QN"))
            if net is None:
                return flops, inverters, None, f"{self.describe(ends[0])} drives nothing"

    def flops(self, context=(), module=None):
        module = module or self.modules[self.top]
        for instance in module.instances:
            child = self.modules.get(instance.cell)
            if child is not None:
                yield from self.flops(context + ((instance.name, instance.cell),), child)
            elif FLOP.match(instance.cell):
                yield context, instance.name

    @staticmethod
    def describe(end):
        kind, context, item, _ = end
        return ".".join([name for name, _ in context] + [item.name if kind == "flop" else name_of(item)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path, help="the level's netlist first, then its partitions' netlists")
    parser.add_argument("--include", type=Path, required=True, help="SystemVerilog include to write")
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    top = next(iter(modules))
    index_loads(modules)
    chains = len(port_bits(modules[top], "scan_in"))
    tracer = Tracer(modules, top)

    lengths, inversions, ends = [], [], []
    problems = 0
    for index in range(chains):
        flops, inverters, end, problem = tracer.chain(index)
        parity = (flops + inverters) % 2
        if end is not None and end != index:
            problem = f"ends at scan_out[{end}]"
        if problem:
            problems += 1
        lengths.append(flops)
        inversions.append(parity)
        ends.append(-1 if end is None else end)
        print(f"chain {index:3d}  flops {flops:4d}  inverters {inverters:3d}  parity {parity}  "
              f"{f'end scan_out[{end}]' if end is not None else 'no end'}  {problem}".rstrip())

    unchained = [key for key in tracer.flops() if key not in tracer.chained]
    for context, name in unchained[:10]:
        print(f"on no chain: {'.'.join([part for part, _ in context] + [name])}")

    lines = [f"// generated by scripts/trace_scan_chains.py from {', '.join(str(path) for path in args.netlists)}; do not edit",
             f"localparam int CHAINS = {chains};",
             f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(value) for value in lengths)}}};",
             f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(value) for value in inversions)}}};",
             f"localparam int END [CHAINS] = '{{{', '.join(str(value) for value in ends)}}};",
             f"localparam int LONGEST = {max(lengths)};",
             f"localparam int UNCHAINED = {len(unchained)};", ""]
    args.include.parent.mkdir(parents=True, exist_ok=True)
    args.include.write_text("\n".join(lines))
    print(f"{top}: {chains} chains, {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
          f"{problems} with a structural problem, {len(unchained)} flops on no chain")


if __name__ == "__main__":
    main()
