#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py
# Scan chains of a netlist and their shift harness
# ------------------------------------------------------------------

import argparse
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (direction, name, msb, lsb)
        self.instances = []      # (cell, name, {pin: [bits]})
        self.assigns = []        # (left bits, right bits)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0
        self.widths = {}

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r} at token {self.index}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        self.widths = {}
        self.skip_statement()
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout"):
                msb, lsb = self.range()
                while True:
                    name = self.take()
                    module.ports.append((word, name, msb, lsb))
                    self.widths[name] = (msb, lsb)
                    if self.take() == ";":
                        break
            elif word in ("wire", "tri", "supply0", "supply1"):
                msb, lsb = self.range()
                while True:
                    name = self.take()
                    self.widths.setdefault(name, (msb, lsb))
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                module.instances.append(self.instance(word))

    def instance(self, cell):
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return cell, name, pins

    def expression(self):
        # bits, most significant first
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        value = self.take()
        if "'" in value:
            width, digits = value.split("'")
            return [f"const:{value}"] * int(width or 1)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
        else:
            msb, lsb = self.widths.get(value, (None, None))
            if msb is None:
                return [value]
        step = -1 if msb >= lsb else 1
        return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]


class Nets:
    """Connectivity of one module, nets joined through assigns."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            for pin, bits in pins.items():
                for bit in bits:
                    self.loads.setdefault(self.root(bit), []).append((name, pin))

    def root(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a != b:
            self.parent[a] = b

    def net(self, cell_name, pin):
        bits = self.cells[cell_name][1].get(pin, [])
        return self.root(bits[0]) if len(bits) == 1 else None

    def successors(self, net, ports, inversions=0, seen=None):
        """Scan inputs and scan output ports fed by a net, through repeaters."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = [("port", port, inversions) for port in ports.get(net, [])]
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name][0]
            if pin == "SI" and SCAN_FLOP.match(cell):
                found.append(("flop", name, inversions))
            elif pin == "A" and REPEATER.match(cell):
                output = self.net(name, "Y")
                if output is not None:
                    step = 1 if INVERTER.match(cell) else 0
                    found += self.successors(output, ports, inversions + step, seen)
        return found


def trace(nets, ports, index):
    """Length and inversions of the chain from scan_in[index]."""
    start = nets.root(f"scan_in[{index}]")
    target = f"scan_out[{index}]"
    length = 0
    inversions = 0
    last = f"scan_in[{index}]"
    following = nets.successors(start, ports)
    while True:
        if len(following) != 1:
            names = ", ".join(item[1] for item in following[:4]) or "nothing"
            return None, inversions, f"{last} feeds {len(following)} scan inputs or outputs ({names})"
        kind, name, steps = following[0]
        inversions += steps
        if kind == "port":
            if name != target:
                return None, inversions, f"chain reaches {name}, not {target}"
            return length, inversions, last
        length += 1
        inversions += 1
        last = name
        if length > len(nets.cells):
            return None, inversions, "chain closes on itself"
        output = nets.net(name, "QN")
        if output is None:
            return None, inversions, f"{name} has no QN net"
        following = nets.successors(output, ports)


def stub(module):
    lines = [f"module {module.name} ("]
    lines.append(",\n".join(f"  {direction} wire {'' if msb is None else f'[{msb}:{lsb}] '}{name}"
                            for direction, name, msb, lsb in module.ports))
    lines.append(");\nendmodule\n")
    return "\n".join(lines)


def harness(module, chains, clocks, chain_clocks):
    names = {name for _, name, _, _ in module.ports}
    missing = [clock for clock in clocks if clock not in names]
    if missing:
        sys.exit(f"scan-shift: FAIL, clock ports {missing} are not ports of {module.name}")
    connections = []
    for direction, name, msb, lsb in module.ports:
        if name in clocks:
            connections.append(f"    .{name} (clk[{clocks.index(name)}])")
        elif name == "scan_en":
            connections.append(f"    .{name} (1'b1)")
        elif name == "scan_in":
            connections.append(f"    .{name} (scan_in)")
        elif name == "scan_out":
            connections.append(f"    .{name} (scan_out)")
        elif direction == "input":
            connections.append(f"    .{name} ('0)")
    width = max(index for index, _, _ in chains) + 1
    clock_of = {index: clocks.index(clock) for index, clock in chain_clocks.items()}

    def table(kind, values):
        return f"  localparam {kind} [CHAINS] = '{{" + ", ".join(str(value) for value in values) + "};"

    lines = [
        "`timescale 1ns / 1ps",
        "",
        "module scan_dut (",
        f"  input  logic [{len(clocks) - 1}:0] clk,",
        f"  input  logic [{width - 1}:0] scan_in,",
        f"  output logic [{width - 1}:0] scan_out",
        ");",
        f"  {module.name} u_dut (",
        ",\n".join(connections),
        "  );",
        "endmodule",
        "",
        "package scan_chains_pkg;",
        f"  localparam int CLOCKS = {len(clocks)};",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int WIDTH = {width};",
        table("int INDEX", [index for index, _, _ in chains]),
        table("int LENGTH", [length for _, length, _ in chains]),
        table("bit INVERT", [inversions % 2 for _, _, inversions in chains]),
        table("int CLOCK", [clock_of.get(index, 0) for index, _, _ in chains]),
        f"  localparam int LONGEST = {max(length for _, length, _ in chains)};",
        "endpackage",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="first:last scan_in index")
    parser.add_argument("--clocks", required=True, nargs="+", help="clock ports")
    parser.add_argument("--chain-clocks", nargs="+", default=[], help="clock port of each chain, in order")
    parser.add_argument("--stub", action="append", default=[], help="netlist whose top becomes an empty module")
    parser.add_argument("--harness", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            modules = Parser(handle.read()).modules()
    except OSError as error:
        print(f"scan-shift: FAIL, netlist not read ({error})")
        return 1
    if arguments.top not in modules:
        sys.exit(f"scan-shift: module {arguments.top} is not in {arguments.netlist}")
    module = modules[arguments.top]
    nets = Nets(module)

    # scan outputs by net
    ports = {}
    for direction, name, msb, lsb in module.ports:
        if name != "scan_out":
            continue
        bits = [name] if msb is None else [f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
        for bit in bits:
            ports.setdefault(nets.root(bit), []).append(bit)

    first, last = (int(value) for value in arguments.chains.split(":"))
    flops = sum(1 for cell, _, _ in module.instances if SCAN_FLOP.match(cell))
    chains = []
    broken = 0
    for index in range(first, last + 1):
        length, inversions, detail = trace(nets, ports, index)
        if length is None:
            print(f"chain {index}: broken, {detail}")
            broken += 1
        else:
            print(f"chain {index}: {length} flip-flops, {inversions} inversions, ends at {detail}")
            chains.append((index, length, inversions))
    print(f"scan flip-flops in {arguments.top}: {flops}")
    if broken:
        print(f"scan-shift: FAIL, {broken} of {last - first + 1} chains of {arguments.top} broken")
        return 1

    # every chain on the first clock unless each is named
    count = last - first + 1
    named = arguments.chain_clocks or arguments.clocks[:1] * count
    if len(named) != count or not set(named) <= set(arguments.clocks):
        print(f"scan-shift: FAIL, chain clocks {named} do not match {count} chains and the clocks {arguments.clocks}")
        return 1
    chain_clocks = dict(zip(range(first, last + 1), named))
    text = harness(module, chains, arguments.clocks, chain_clocks)
    for path in arguments.stub:
        with open(path) as handle:
            for name, other in Parser(handle.read()).modules().items():
                text += stub(other)
    with open(arguments.harness, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
