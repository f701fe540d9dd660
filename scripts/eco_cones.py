#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cones.py
# Register cones of a new netlist patched into a layout
# ------------------------------------------------------------------
"""Find the registers whose next state changed and write their cones.

usage: eco_cones.py --base BASE.v --new NEW.v --layout LAYOUT.v
                    --lef FILE ... --lib FILE ... --tcl PATCH.tcl [--report REPORT]

BASE.v and NEW.v are the synthesized netlists of the two revisions,
made with the same settings. LAYOUT.v is the netlist of the routed
base. A register is paired by its name without the suffix that
synthesis appends ($_DFF_P_ and the like). Each net of both netlists
gets a signature: its values over random leaf values, and its support,
the set of registers, ports, macros and gates that its cone reaches.
A register of NEW.v is changed where the signature of its data or
clock input differs from BASE.v, and new where BASE.v has no register
of its name. Where only the values agree, a SAT proof of the two
cones in Yosys decides. Macro inputs and output ports are compared the
same way.

The cone of a changed input is copied from NEW.v gate by gate. A net
whose signature BASE.v also has is taken from the layout instead,
where the gate that drives it still stands under its name. The
patch then sweeps every gate of the layout that drives nothing.
"""

import argparse
import gzip
import hashlib
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

sys.setrecursionlimit(200000)

REGISTER = re.compile(r"^(DFF|SDF)")
TIE = re.compile(r"^TIE(HI|LO)")
SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")

# ==================================================================
# Netlists
# ==================================================================


BLOCKS = set()
ASSIGN = "assign"


def read_lef_pins(paths):
    """Pin directions of every LEF macro: {master: {pin: direction}}."""
    pins = defaultdict(dict)
    pins[ASSIGN] = {"A": "INPUT", "Y": "OUTPUT"}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "CLASS" and master and pin is None and words[1].rstrip(";") == "BLOCK":
                    BLOCKS.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return pins


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def bits(text):
    """Nets of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [clean(item) for item in text[1:-1].split(",") if item.strip()]
    return [clean(text)] if text else []


class Netlist:
    def __init__(self, path, lef_pins):
        self.cells = {}          # name: (master, {pin: net})
        self.ports = {}          # bit: direction
        self.driver = {}         # net: (cell or None, pin or port)
        self.loads = defaultdict(list)
        self.lef_pins = lef_pins
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.declare(words[0], words[1])
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                self.assign(words[1])
            else:
                self.instance(statement)

    def declare(self, direction, rest):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            step = 1 if high >= low else -1
            for name in names.split(","):
                for index in range(low, high + step, step):
                    self.port(direction, f"{clean(name)}[{index}]")
        else:
            for name in rest.split(","):
                self.port(direction, clean(name))

    def port(self, direction, name):
        self.ports[name] = direction
        if direction == "input":
            self.driver[name] = (None, name)
        else:
            self.loads[name].append((None, name))

    def assign(self, text):
        """An assignment, taken as a buffer that the layout does not hold."""
        target, source = (clean(item) for item in text.split("=", 1))
        name = f"assign {target}"
        self.cells[name] = (ASSIGN, {"A": source, "Y": target})
        self.driver[target] = (name, "Y")
        self.loads[source].append((name, "A"))

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            sys.exit(f"unreadable statement: {statement[:80]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        directions = self.lef_pins.get(master)
        if directions is None:
            sys.exit(f"no LEF for {master}")
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", connections, flags=re.S):
            nets = bits(net)
            if len(nets) == 1 and pin in directions:
                pins[pin] = nets[0]
            else:
                for index, item in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = item
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if not net:
                continue
            if directions.get(pin) == "OUTPUT":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def is_register(self, name):
        return bool(REGISTER.match(self.cells[name][0]))

    def is_macro(self, name):
        return self.cells[name][0] in BLOCKS

    def registers(self):
        return {SUFFIX.sub("", name): name for name in self.cells if self.is_register(name)}

    def inputs(self, name):
        master, pins = self.cells[name]
        directions = self.lef_pins[master]
        return [(pin, net) for pin, net in sorted(pins.items()) if directions.get(pin) != "OUTPUT"]

    def output_pin(self, name, net):
        for pin, item in self.cells[name][1].items():
            if item == net and self.lef_pins[self.cells[name][0]].get(pin) == "OUTPUT":
                return pin
        return None


# ==================================================================
# Random simulation
# ==================================================================

# Each leaf takes a bias of its own in each of several passes, so that
# wide enables and decodes are also seen both ways.
PASS_WIDTH = 2048
PASSES = 6
WIDTH = PASS_WIDTH * PASSES
MASK = (1 << WIDTH) - 1


EXPRESSIONS = defaultdict(dict)


def read_functions(paths):
    """Output functions of the Liberty cells: {master: {pin: code}}."""
    functions = defaultdict(dict)
    functions[ASSIGN]["Y"] = compile("A", ASSIGN, "eval")
    EXPRESSIONS[ASSIGN]["Y"] = "A"
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1)
                    if re.search(r"\bI?QN?\b|IQ", expression):
                        continue
                    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    code = re.sub(r"\b0\b", "ZERO", code)
                    code = re.sub(r"\b1\b", "ONES", code)
                    functions[cell][pin] = compile(code, cell, "eval")
                    EXPRESSIONS[cell][pin] = code
    return functions


class Simulation:
    """Value and support of every net over random leaf values shared by name.

    The values alone do not tell rare functions apart. A decode of one
    address and a new flag is 0 in every random pattern, as many base
    nets are, so a read multiplexer net took an allocator net of the
    same values. Two nets are taken as equal only where their supports
    are equal too.
    """

    leaves = {}
    leaf_ids = {}

    def __init__(self, netlist, functions, cleared=()):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.supports = {}
        self.cleared = set(cleared)

    @classmethod
    def leaf(cls, key):
        if key not in cls.leaves:
            seed = int(hashlib.sha256(repr(key).encode()).hexdigest()[:16], 16)
            generator = random.Random(seed)
            value = 0
            for _ in range(PASSES):
                words = [generator.getrandbits(PASS_WIDTH) for _ in range(4)]
                bias = generator.randrange(5)
                word = [words[0] & words[1] & words[2] & words[3], words[0] & words[1], words[0],
                        words[0] | words[1], words[0] | words[1] | words[2] | words[3]][bias]
                value = (value << PASS_WIDTH) | word
            cls.leaves[key] = value
        return cls.leaves[key]

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = self.leaf(("loop", net))
        self.memo[net] = self.compute(net)
        return self.memo[net]

    def key(self, net):
        return self.of(net), self.support(net)

    @classmethod
    def leaf_id(cls, key):
        return cls.leaf_ids.setdefault(key, len(cls.leaf_ids))

    def support(self, net):
        if net in self.supports:
            return self.supports[net]
        self.supports[net] = frozenset()
        self.supports[net] = self.compute_support(net)
        return self.supports[net]

    def compute_support(self, net):
        netlist = self.netlist
        if re.fullmatch(r"1'[bh]([01])", net):
            return frozenset()
        if net not in netlist.driver:
            return frozenset([self.leaf_id(("undriven", net))])
        cell, pin = netlist.driver[net]
        if cell is None:
            return frozenset([self.leaf_id(("port", pin))])
        if netlist.is_register(cell):
            if SUFFIX.sub("", cell) in self.cleared:
                return frozenset()
            return frozenset([self.leaf_id(("reg", SUFFIX.sub("", cell), pin))])
        if netlist.is_macro(cell):
            return frozenset([self.leaf_id(("macro", cell, pin))])
        if netlist.cells[cell][0].startswith("ICG"):
            return frozenset([self.leaf_id(("gate", cell, pin))])
        return frozenset().union(*(self.support(item) for _, item in netlist.inputs(cell)))

    def compute(self, net):
        netlist = self.netlist
        if re.fullmatch(r"1'[bh]([01])", net):
            return MASK if net[-1] == "1" else 0
        if net not in netlist.driver:
            return self.leaf(("undriven", net))
        cell, pin = netlist.driver[net]
        if cell is None:
            return self.leaf(("port", pin))
        master, pins = netlist.cells[cell]
        if netlist.is_register(cell):
            if SUFFIX.sub("", cell) in self.cleared:
                return MASK
            return self.leaf(("reg", SUFFIX.sub("", cell), pin))
        if netlist.is_macro(cell):
            return self.leaf(("macro", cell, pin))
        if master.startswith("ICG"):
            return self.leaf(("gate", cell, pin))
        return self.evaluate(cell, pin, self.of)

    def evaluate(self, cell, pin, value_of):
        master = self.netlist.cells[cell][0]
        code = self.functions.get(master, {}).get(pin)
        if code is None:
            sys.exit(f"no function for {master}/{pin}")
        values = {"ZERO": 0, "ONES": MASK}
        for input_pin, input_net in self.netlist.inputs(cell):
            values[input_pin] = value_of(input_net)
        return eval(code, {}, values) & MASK


# ==================================================================
# Proof
# ==================================================================


def cone_verilog(simulation, net, prefix, lines, leaves):
    """Assignments of a net's cone down to its leaves, for the miter."""
    netlist = simulation.netlist
    names = {}

    def name_of(item):
        if item in names:
            return names[item]
        if re.fullmatch(r"1'[bh]([01])", item):
            return "1'b" + item[-1]
        support = simulation.support(item)
        cell = netlist.driver.get(item, (None,))[0]
        if cell is not None and netlist.is_register(cell) and SUFFIX.sub("", cell) in simulation.cleared:
            return "1'b1"
        if cell is None or netlist.is_register(cell) or netlist.is_macro(cell) \
                or netlist.cells[cell][0].startswith("ICG"):
            (leaf,) = support
            leaves.add(leaf)
            names[item] = f"leaf_{leaf}"
            return names[item]
        names[item] = f"{prefix}_{len(names)}"
        master = netlist.cells[cell][0]
        pin = netlist.output_pin(cell, item)
        expression = EXPRESSIONS[master][pin]
        values = {"ZERO": "1'b0", "ONES": "1'b1"}
        for input_pin, input_net in netlist.inputs(cell):
            values[input_pin] = name_of(input_net)
        text = re.sub(r"\b\w+\b", lambda match: values.get(match.group(0), match.group(0)), expression)
        lines.append(f"  assign {names[item]} = {text};")
        return names[item]

    return name_of(net)


def proved_equal(first, first_net, second, second_net):
    """Whether two nets of two netlists are equal for all leaf values."""
    lines, leaves = [], set()
    left = cone_verilog(first, first_net, "left", lines, leaves)
    right = cone_verilog(second, second_net, "right", lines, leaves)
    wires = sorted({line.split()[1] for line in lines})
    ports = [f"leaf_{leaf}" for leaf in sorted(leaves)]
    text = [f"module miter({', '.join(ports + ['differ'])});"]
    text += [f"  input {port};" for port in ports]
    text += ["  output differ;"]
    text += [f"  wire {wire};" for wire in wires]
    text += lines
    text += [f"  assign differ = {left} ^ {right};", "endmodule"]
    with tempfile.TemporaryDirectory() as folder:
        path = f"{folder}/miter.v"
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")
        result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {path}; prep -top miter; sat -prove differ 0 -verify"],
                                capture_output=True, text=True)
    return result.returncode == 0


# ==================================================================
# Patch
# ==================================================================


def distance(key, wanted):
    """How far a sink's signature is from the wanted one: values, then supports."""
    return (key[0] != wanted[0], len(key[1] ^ wanted[1]))


class Patch:
    def __init__(self, base, new, layout, functions):
        self.base, self.new, self.layout = base, new, layout
        self.base_sim = Simulation(base, functions)
        self.new_sim = Simulation(new, functions)
        self.layout_sim = Simulation(layout, functions)
        self.base_nets = {}
        self.base_values = defaultdict(list)
        for net in base.driver:
            self.base_nets.setdefault(self.base_key(net), net)
            self.base_values[self.base_sim.of(net)].append(net)
        self.proofs = {}
        self.layout_registers = layout.registers()
        self.base_registers = base.registers()
        self.new_registers = new.registers()
        self.built = {}
        self.gates = []          # (name, master, {pin: net})
        self.nets = []
        self.rewired = []        # (instance, pin, net)
        self.flops = []          # (name, master, {pin: net})
        self.substitutions = []  # (base net, new net)
        self.moved_loads = []    # (layout net, layout net)
        self.targets = []
        self.reused = 0

    def new_cone(self, nets):
        """Nets of the new netlist behind the given ones, registers excluded."""
        seen, stack = set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            cell, _ = self.new.driver.get(net, (None, None))
            if cell is None or self.new.is_register(cell) or self.new.is_macro(cell) \
                    or self.new.cells[cell][0].startswith("ICG"):
                continue
            stack.extend(item for _, item in self.new.inputs(cell))
        return seen

    def base_fanout(self, net, netlist=None):
        """Gates after a net in order, and the sink pins they reach."""
        netlist = netlist or self.base
        order, sinks, seen = [], [], set()

        def visit(item):
            for cell, pin in netlist.loads.get(item, []):
                if cell is None:
                    sinks.append((None, pin))
                    continue
                master = netlist.cells[cell][0]
                if netlist.is_register(cell) or netlist.is_macro(cell) or master.startswith("ICG"):
                    sinks.append((cell, pin))
                    continue
                if cell in seen:
                    continue
                seen.add(cell)
                for output in netlist.cells[cell][1].values():
                    if netlist.driver.get(output, (None,))[0] == cell:
                        visit(output)
                order.append(cell)

        visit(net)
        order.reverse()
        return order, sinks

    def sink_target(self, cell, pin):
        """The new netlist's net at a sink pin of the base."""
        if cell is None:
            return pin
        if self.base.is_register(cell):
            key = SUFFIX.sub("", cell)
            new_cell = self.new_registers.get(key)
            return self.new.cells[new_cell][1].get(pin) if new_cell else None
        if cell in self.new.cells:
            return self.new.cells[cell][1].get(pin)
        return None

    def substitute(self):
        """Base nets that take a new net in place of their driver.

        Where the new netlist with its new registers at reset gives a
        base net's value, that net is the new one's counterpart, and all
        its loads can move to the new net. A move is kept where no sink
        that it reaches is worse afterwards and some sink is better.
        """
        new_registers = set(self.new.registers()) - set(self.base_registers)
        reduced = Simulation(self.new, self.base_sim.functions, new_registers)
        targets = [self.new.cells[cell][1][pin] for _, cell, _, pin in self.targets]
        cone = self.new_cone(targets)
        candidates = []
        for net in cone:
            if self.new_key(net) in self.base_nets:
                continue
            counterpart = self.counterpart(reduced, net)
            if counterpart is None or self.base.driver.get(counterpart, (None,))[0] is None:
                continue
            cell = self.base.driver[counterpart][0]
            if self.base.is_register(cell) or self.base.is_macro(cell) or self.layout_net(counterpart) is None:
                continue
            candidates.append((len(self.new_cone([net])), counterpart, net))
        candidates.sort()

        accepted = {}
        affected = set()
        for _, counterpart, net in candidates:
            if counterpart in accepted:
                continue
            order, sinks = self.base_fanout(counterpart)
            trial = dict(accepted)
            trial[counterpart] = self.new_key(net)
            before = self.patched(accepted, affected)
            after = self.patched(trial, affected | set(order))
            better = worse = 0
            for cell, pin in sinks:
                source = self.base.cells[cell][1][pin] if cell else pin
                target = self.sink_target(cell, pin)
                if target is None:
                    continue
                wanted = self.new_key(target)
                distance_before = distance(before(source), wanted)
                distance_after = distance(after(source), wanted)
                if distance_after < distance_before:
                    better += 1
                elif distance_after > distance_before:
                    worse += 1
            if better and not worse:
                accepted = trial
                affected |= set(order)
                self.substitutions.append((counterpart, net))
        return accepted

    def patched(self, overrides, affected, netlist=None, simulation=None):
        """Signature of a net with some nets overridden."""
        netlist = netlist or self.base
        simulation = simulation or self.base_sim
        memo = {}

        def key_of(net):
            if net in overrides:
                return overrides[net]
            cell = netlist.driver.get(net, (None,))[0]
            if cell is None or cell not in affected:
                return simulation.key(net)
            if net not in memo:
                pin = netlist.output_pin(cell, net)
                value = simulation.evaluate(cell, pin, lambda item: key_of(item)[0])
                support = frozenset().union(*(key_of(item)[1] for _, item in netlist.inputs(cell)))
                memo[net] = (value, support)
            return memo[net]

        return key_of

    def same(self, base_net, new_net):
        """Whether a base net and a new net carry the same function.

        Equal signatures are taken as equal. Where only the values agree,
        the supports differ either by a redundant input or by a function
        that the random values never set, and a proof decides.
        """
        before, after = self.base_key(base_net), self.new_key(new_net)
        if before == after:
            return True
        if before[0] != after[0]:
            return False
        if (base_net, new_net) not in self.proofs:
            self.proofs[(base_net, new_net)] = proved_equal(self.base_sim, base_net, self.new_sim, new_net)
        return self.proofs[(base_net, new_net)]

    def counterpart(self, reduced, net):
        """Base net equal to a new net whose new registers are at reset."""
        key = reduced.key(net)
        if key in self.base_nets:
            return self.base_nets[key]
        others = sorted(self.base_values.get(key[0], []), key=lambda item: len(self.base_sim.support(item) ^ key[1]))
        for item in others[:3]:
            if proved_equal(self.base_sim, item, reduced, net):
                return item
        return None

    def base_candidates(self, net):
        """Base nets equal to a new net, the closest supports first."""
        key = self.new_key(net)
        if key in self.base_nets:
            return [self.base_nets[key]]
        support = key[1]
        others = sorted(self.base_values.get(key[0], []), key=lambda item: len(self.base_sim.support(item) ^ support))
        return [item for item in others[:3] if self.same(item, net)]

    def base_key(self, net):
        return self.base_sim.key(net)

    def new_key(self, net):
        return self.new_sim.key(net)

    def new_net(self):
        name = f"eco_net_{len(self.nets)}"
        self.nets.append(name)
        return name

    def layout_net(self, net):
        """Net of the layout that carries the base net, or None."""
        cell, pin = self.base.driver.get(net, (None, None))
        if cell is None:
            if pin in self.layout.ports:
                return pin
            return None
        if self.base.is_register(cell):
            key = SUFFIX.sub("", cell)
            flop = self.layout_registers.get(key)
            if flop is None:
                return None
            return self.layout.cells[flop][1].get(pin)
        if cell in self.layout.cells:
            result = self.layout.cells[cell][1].get(pin)
            # Timing repair restructures logic around the names it keeps
            # (an inverter put ahead of a kept inverter, for one), so a
            # layout net of the base's name may carry another function.
            # It is reused only where its values agree with the base net.
            if result is not None and self.layout_sim.of(result) != self.base_sim.of(net):
                return None
            return result
        return None

    def build(self, net):
        """Layout net that carries the new netlist's net."""
        if net in self.built:
            return self.built[net]
        if re.fullmatch(r"1'[bh]([01])", net):
            sys.exit(f"constant {net} on a copied pin")
        signature = self.new_key(net)
        cell, pin = self.new.driver.get(net, (None, None))

        # registers: existing by name, new ones by the flop made for them
        if cell is not None and self.new.is_register(cell):
            key = SUFFIX.sub("", cell)
            if key in self.layout_registers:
                flop = self.layout_registers[key]
                result = self.layout.cells[flop][1][pin]
            else:
                result = self.flop_net(cell, pin)
            self.built[net] = result
            return result

        # a net that the base has too
        for candidate in self.base_candidates(net):
            result = self.layout_net(candidate)
            if result is not None:
                self.reused += 1
                self.built[net] = result
                return result

        if cell is None:
            sys.exit(f"port {pin} of the new netlist is missing from the layout")
        if self.new.is_macro(cell):
            sys.exit(f"macro pin {cell}/{pin} changed")

        master, pins = self.new.cells[cell]
        result = self.new_net()
        self.built[net] = result
        connections = {pin: result}
        for input_pin, input_net in self.new.inputs(cell):
            connections[input_pin] = self.build(input_net)
        self.gates.append((f"eco_gate_{len(self.gates)}", master, connections))
        return result

    def flop_net(self, cell, pin):
        for name, _, connections in self.flops:
            if name == cell:
                return connections[pin]
        master = re.sub(r"^DFFHQN(x[123])_ASAP7_75t_(L|R|SL)$", r"SDFH\1_ASAP7_75t_L", self.new.cells[cell][0])
        connections = {pin: self.new_net()}
        self.flops.append((cell, master, connections))
        return connections[pin]

    def run(self):
        changed, new_registers = [], []
        new_registers_map = self.new.registers()
        for key, cell in sorted(new_registers_map.items()):
            if key not in self.base_registers:
                new_registers.append(cell)
                self.flop_net(cell, "QN")
                continue
            base_cell = self.base_registers[key]
            for pin in ("D", "CLK"):
                if self.same(self.base.cells[base_cell][1][pin], self.new.cells[cell][1][pin]):
                    continue
                if pin == "CLK":
                    sys.exit(f"clock of {key} changed")
                changed.append((key, cell, self.layout_registers[key], pin))
        removed = [key for key in self.base_registers if key not in new_registers_map]
        if removed:
            sys.exit(f"registers removed: {removed[:10]}")

        # enables of the clock gates, which are paired by name
        for cell, (master, pins) in sorted(self.new.cells.items()):
            if not master.startswith("ICG"):
                continue
            if cell not in self.base.cells or cell not in self.layout.cells:
                sys.exit(f"clock gate {cell} is new")
            for pin in ("ENA", "SE"):
                if pin not in pins:
                    continue
                if not self.same(self.base.cells[cell][1][pin], pins[pin]):
                    changed.append((cell, cell, cell, pin))

        # counterparts first, then the cones of what they leave wrong
        self.targets = changed
        accepted = self.substitute()
        affected = set()
        for counterpart in accepted:
            affected |= set(self.base_fanout(counterpart)[0])
        value_of = self.patched(accepted, affected)
        self.new_net_of = {}
        for counterpart, net in self.substitutions:
            built = self.build(net)
            self.new_net_of[built] = net
            self.moved_loads.append((self.layout_net(counterpart), built))
        # Each input is checked again in the layout, whose nets can differ
        # from the base netlist's (clones, buffers of repair): an input
        # that the moves leave wrong there gets its own cone.
        layout_sim = Simulation(self.layout, self.base_sim.functions)
        overrides, affected = {}, set()
        for old, new in self.moved_loads:
            overrides[old] = self.new_key(self.new_net_of[new])
            affected |= set(self.base_fanout(old, self.layout)[0])
        layout_value = self.patched(overrides, affected, self.layout, layout_sim)
        remaining = []
        for item in changed:
            key, cell, instance, pin = item
            source = self.layout.cells[instance][1][pin]
            if layout_value(source) != self.new_key(self.new.cells[cell][1][pin]):
                remaining.append(item)
        self.fixed_by_moves = len(changed) - len(remaining)
        for key, cell, instance, pin in remaining:
            net = self.build(self.new.cells[cell][1][pin])
            self.rewired.append((instance, pin, net))
        for cell in new_registers:
            net = self.build(self.new.cells[cell][1]["D"])
            for name, _, connections in self.flops:
                if name == cell:
                    connections["D"] = net

        # macro inputs and output ports
        for cell in self.new.cells:
            if not self.new.is_macro(cell):
                continue
            for pin, net in self.new.inputs(cell):
                old = self.base.cells[cell][1].get(pin)
                if old is None or not self.same(old, net):
                    sys.exit(f"macro input {cell}/{pin} changed")
        for port, direction in self.new.ports.items():
            if direction != "output":
                continue
            if not self.same(port, port):
                sys.exit(f"output port {port} changed")
        return changed, new_registers

    def sweep(self):
        """Gates of the layout that drive nothing once the patch is in."""
        layout = self.layout
        loads = {net: set(items) for net, items in layout.loads.items()}
        for instance, pin, net in self.rewired:
            old = layout.cells[instance][1][pin]
            loads[old].discard((instance, pin))
        for old, net in self.moved_loads:
            loads[old] = set()
        for name, _, connections in self.gates + self.flops:
            for pin, net in connections.items():
                if pin not in ("Y", "QN", "CON", "SN"):
                    loads.setdefault(net, set()).add((name, pin))
        removed = []
        queue = [layout.cells[instance][1][pin] for instance, pin, _ in self.rewired]
        queue += [old for old, _ in self.moved_loads]
        seen = set()
        while queue:
            net = queue.pop()
            driver = layout.driver.get(net)
            if driver is None or driver[0] is None:
                continue
            cell = driver[0]
            if cell in seen or layout.is_register(cell) or layout.is_macro(cell):
                continue
            master, pins = layout.cells[cell]
            outputs = [item for pin, item in pins.items() if layout.lef_pins[master].get(pin) == "OUTPUT"]
            if any(loads.get(item) for item in outputs):
                continue
            seen.add(cell)
            removed.append(cell)
            for pin, item in layout.inputs(cell):
                loads.get(item, set()).discard((cell, pin))
                queue.append(item)
        return removed


# ==================================================================
# Output
# ==================================================================


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report")
    options = parser.parse_args()

    lef_pins = read_lef_pins(options.lef)
    base = Netlist(options.base, lef_pins)
    new = Netlist(options.new, lef_pins)
    layout = Netlist(options.layout, lef_pins)

    patch = Patch(base, new, layout, read_functions(options.lib))
    changed, new_registers = patch.run()
    removed = patch.sweep()

    with open(options.tcl, "w") as out:
        out.write("# cone patch written by eco_cones.py\n")
        for net in patch.nets:
            out.write(f"eco_net {net}\n")
        for name, master, connections in patch.flops:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            out.write(f"eco_flop {tcl_word(name)} {master} {{{pins}}}\n")
        for name, master, connections in patch.gates:
            pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
            out.write(f"eco_gate {name} {master} {{{pins}}}\n")
        for old, net in patch.moved_loads:
            out.write(f"eco_move_loads {tcl_word(old)} {tcl_word(net)}\n")
        for instance, pin, net in patch.rewired:
            out.write(f"eco_rewire {tcl_word(instance)} {pin} {tcl_word(net)}\n")
        for cell in removed:
            out.write(f"eco_remove {tcl_word(cell)}\n")

        # base flops on the same clock net of the new netlist as each new flop
        groups = defaultdict(list)
        for key, cell in new.registers().items():
            if key in patch.layout_registers:
                groups[new.cells[cell][1]["CLK"]].append(patch.layout_registers[key])
        for name, _, _ in patch.flops:
            clock = new.cells[name][1]["CLK"]
            if not groups[clock]:
                sys.exit(f"no base flop shares the clock of {name}")
            peers = " ".join(tcl_word(item) for item in sorted(groups[clock]))
            out.write(f"dict set eco_clock_peers {tcl_word(name)} [list {peers}]\n")

    lines = [
        f"registers changed  {len(changed)}",
        f"registers new      {len(new_registers)}",
        f"nets moved         {len(patch.moved_loads)} (inputs set right {patch.fixed_by_moves})",
        f"gates copied       {len(patch.gates)}",
        f"nets reused        {patch.reused}",
        f"cells removed      {len(removed)}",
    ]
    lines += [f"changed  {key}/{pin}" for key, _, _, pin in changed]
    lines += [f"new      {cell}" for cell in new_registers]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
