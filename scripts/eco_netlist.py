#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_netlist.py
# The netlist that an ECO implements, from a cone patch of the base
# ------------------------------------------------------------------
"""Apply a cone patch of eco_cones.py to the base's synthesized netlist.

usage: eco_netlist.py --base BASE.v --new NEW.v --patch PATCH.tcl
                      --lef FILE ... --out OUT.v

PATCH.tcl is written by eco_cones.py with BASE.v as its layout, so
that its names are those of BASE.v. The result is BASE.v with the
changed registers' cones taken from NEW.v and the gates that then
drive nothing swept: the netlist that the layout ECO implements, gate
for gate, where the layout holds the base's cones of every register
that kept its function. NEW.v, the new RTL synthesized in full, can
build an unchanged cone another way (the order of an adder tree, for
one), which a proof of the layout against it must then untangle.

New flops keep the master that NEW.v gives them, without scan, and
take the clock net of a base flop that shares their clock in NEW.v
(the patch's eco_clock_peers). Only the statements that the patch
names are rewritten; the rest of BASE.v is copied as it stands.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import clean, read_lef_pins  # noqa: E402

PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
PIN = re.compile(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", flags=re.S)
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", flags=re.S)


def escape(name):
    return name if PLAIN.match(name) or re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", name) else f"\\{name} "


def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    head = text[:text.index(";") + 1]
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    return head, [item.strip() for item in body.split(";") if item.strip()]


class Instance:
    def __init__(self, statement):
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"unreadable statement: {statement[:80]}")
        self.master, self.raw_name, connections = match.groups()
        self.name = clean(self.raw_name)
        # pin: list of raw tokens, most significant first; bus marks {}
        self.pins = []
        for pin, net in PIN.findall(connections):
            net = net.strip()
            if net.startswith("{"):
                self.pins.append((pin, True, [item.strip() for item in net[1:-1].split(",")]))
            else:
                self.pins.append((pin, False, [net]))

    def text(self):
        parts = []
        for pin, bus, tokens in self.pins:
            joined = ", ".join(tokens)
            parts.append(f".{pin}({{{joined}}})" if bus else f".{pin}({joined})")
        return f"  {self.master} {self.raw_name} (" + ", ".join(parts) + ");"


def read_patch(path):
    """Commands of the patch: [(command, words)], Tcl braces taken off."""
    commands = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = re.findall(r"\{((?:[^{}]|\{[^{}]*\})*)\}|(\S+)", line)
            words = [braced if braced or not bare else bare for braced, bare in words]
            commands.append((words[0], words[1:]))
    return commands


def pairs(text):
    words = re.findall(r"\{([^{}]*)\}|(\S+)", text)
    words = [braced if braced or not bare else bare for braced, bare in words]
    return dict(zip(words[0::2], words[1::2]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    directions = read_lef_pins(options.lef)
    head, body = statements(options.base)
    others, instances = [], []
    for statement in body:
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout", "wire", "assign"):
            others.append(statement)
        else:
            instances.append(Instance(statement))
    by_name = {item.name: item for item in instances}
    outputs = set()
    for statement in others:
        if statement.startswith("output"):
            rest = statement.split(None, 1)[1]
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            if match:
                high, low = sorted((int(match.group(1)), int(match.group(2))), reverse=True)
                for name in match.group(3).split(","):
                    outputs.update(f"{clean(name)}[{index}]" for index in range(low, high + 1))
            else:
                outputs.update(clean(name) for name in rest.split(","))

    # raw spelling of each net of the base
    raw = {}
    for item in instances:
        for _, _, tokens in item.pins:
            for token in tokens:
                raw.setdefault(clean(token), token)

    def token(name):
        return raw.get(name) or escape(name)

    new_instances = {}
    _, new_body = statements(options.new)
    for statement in new_body:
        if statement.split(None, 1)[0] not in ("input", "output", "inout", "wire", "assign"):
            item = Instance(statement)
            new_instances[item.name] = item

    commands = read_patch(options.patch)
    peers = {}
    with open(options.patch) as handle:
        for line in handle:
            if line.startswith("dict set eco_clock_peers "):
                names = re.findall(r"\{([^{}]*)\}", line)
                peers[names[0]] = names[1:]

    wires, added, new_names, assigns = [], [], set(), []
    removed = set()
    for command, words in commands:
        if command == "eco_net":
            wires.append(words[0])
        elif command in ("eco_gate", "eco_flop"):
            name, master, pins = words[0], words[1], pairs(words[2])
            if command == "eco_flop":
                source = new_instances.get(name)
                if source is None:
                    sys.exit(f"new flop {name} is not in {options.new}")
                master = source.master
                peer = by_name.get(peers.get(name, [None])[0])
                if peer is None:
                    sys.exit(f"no base flop shares the clock of {name}")
                clock = [tokens[0] for pin, _, tokens in peer.pins if pin == "CLK"]
                pins["CLK"] = clean(clock[0])
            statement = f"{master} {escape(name)} (" + ", ".join(
                f".{pin}({token(net)})" for pin, net in sorted(pins.items())) + ")"
            added.append(Instance(statement))
            new_names.add(name)
        elif command == "eco_rewire":
            instance, pin, net = words
            item = by_name.get(instance)
            if item is None:
                sys.exit(f"no instance {instance} in {options.base}")
            hits = [index for index, entry in enumerate(item.pins) if entry[0] == pin and not entry[1]]
            if len(hits) != 1:
                sys.exit(f"no pin {instance}/{pin}")
            item.pins[hits[0]] = (pin, False, [token(net)])
        elif command == "eco_move_loads":
            old, new = words
            if old in outputs:
                # the port's net keeps its name: its driver and any new
                # reader go to a wire of their own, and the port follows
                # the new net
                kept = f"eco_old_{len(assigns)}"
                wires.append(kept)
                assigns.append((old, new))
            else:
                kept = None
            for item in instances:
                lef = directions.get(item.master)
                if lef is None:
                    sys.exit(f"no LEF for {item.master}")
                for index, (pin, bus, tokens) in enumerate(item.pins):
                    changed = list(tokens)
                    for position, entry in enumerate(tokens):
                        if clean(entry) != old:
                            continue
                        bit = pin if not bus else f"{pin}[{len(tokens) - 1 - position}]"
                        output = lef.get(pin, lef.get(bit)) == "OUTPUT"
                        if output:
                            if kept:
                                changed[position] = kept
                        else:
                            changed[position] = token(new)
                    item.pins[index] = (pin, bus, changed)
            for index, statement in enumerate(others):
                match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
                if match and clean(match.group(2)) == old:
                    others[index] = f"assign {match.group(1)} = {token(new)}"
        elif command == "eco_remove":
            if words[0] not in by_name:
                sys.exit(f"no instance {words[0]} to remove")
            removed.add(words[0])
        elif command == "dict":
            continue
        else:
            sys.exit(f"unknown patch command {command}")
    # new cells that read a moved net stay on it, as in the layout
    # session: they were written with the old name, which is kept where
    # the old net was a port
    for item in added:
        for index, (pin, bus, tokens) in enumerate(item.pins):
            for old, new in assigns:
                if clean(tokens[0]) == old and directions[item.master].get(pin) != "OUTPUT":
                    item.pins[index] = (pin, bus, [f"eco_old_{[a for a, _ in assigns].index(old)}"])

    with open(options.out, "w") as out:
        out.write("// written by scripts/eco_netlist.py: the base netlist with the\n")
        out.write("// ECO's cone patch applied\n")
        out.write(head + "\n")
        for statement in others:
            if not statement.startswith("assign"):
                out.write(f"  {statement};\n")
        for name in wires:
            out.write(f"  wire {escape(name)};\n")
        for item in instances:
            if item.name not in removed:
                out.write(item.text() + "\n")
        for item in added:
            out.write(item.text() + "\n")
        for statement in others:
            if statement.startswith("assign"):
                out.write(f"  {statement};\n")
        for old, new in assigns:
            out.write(f"  assign {token(old)} = {token(new)};\n")
        out.write("endmodule\n")
    print(f"eco netlist: {len(added)} cells added, {len(removed)} removed, "
          f"{sum(1 for c, _ in commands if c == 'eco_rewire')} pins rewired, "
          f"{sum(1 for c, _ in commands if c == 'eco_move_loads')} nets moved")


if __name__ == "__main__":
    main()
