#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_design.py
# Design description pointed into a patched tree
# ------------------------------------------------------------------
"""Rewrite a design JSON so that its sources lie in a patched copy.

usage: eco_design.py DESIGN.json TREE OUT.json

Every path under rtl/, model/ or tb/ gets the prefix TREE, which is
relative to the project. Other paths (the specification, the flow's
settings and constraints) stay with the project.
"""

import json
import sys

COPIED = ("rtl/", "model/", "tb/")


def moved(path, tree):
    if isinstance(path, str) and (path.startswith(COPIED) or path in ("rtl", "model", "tb")):
        return f"{tree}/{path}"
    return path


def rewrite(value, tree):
    if isinstance(value, dict):
        return {key: rewrite(item, tree) for key, item in value.items()}
    if isinstance(value, list):
        return [rewrite(item, tree) for item in value]
    return moved(value, tree)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, tree, target = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    design = rewrite(design, tree.rstrip("/"))
    with open(target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
