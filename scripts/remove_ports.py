#!/usr/bin/env python3
# ------------------------------------------------------------------
# remove_ports.py
# Output ports taken off a flat netlist
# ------------------------------------------------------------------
"""Copy a flat Verilog netlist from stdin to stdout without the named
output ports. Each port becomes a wire of the same width, so the cells
that drove it still have a net."""

import re
import sys


def main():
    names = sys.argv[1:]
    text = sys.stdin.read()
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(name) + r"\s*;", re.M)
        if not declaration.search(text):
            sys.exit(f"remove_ports.py: no output port {name}")
        text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {name};", text, count=1)

        header = re.compile(r"(module\s+\S+\s*\()(.*?)(\)\s*;)", re.S)
        match = header.search(text)
        ports = [port.strip() for port in match.group(2).split(",")]
        kept = [port for port in ports if port != name]
        if len(kept) == len(ports):
            sys.exit(f"remove_ports.py: {name} is not in the port list")
        text = text[: match.start(2)] + ",\n    ".join(kept) + text[match.end(2):]
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
