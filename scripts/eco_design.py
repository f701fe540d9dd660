#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_design.py
# Design description pointed into a patched tree
# ------------------------------------------------------------------
"""Rewrite a design JSON so that its sources lie in a patched copy.

usage: eco_design.py DESIGN.json TREE OUT.json [--define NAME=VALUE]
                     [--run PLUSARGS] [--spare PLUSARGS]

Every path under rtl/, model/ or tb/ gets the prefix TREE, which is
relative to the project. Other paths (the specification, the flow's
settings and constraints) stay with the project. A define is added to
the bench, and a run is added to its runs.

A bench takes twelve runs at most. Where an added run would make a
thirteenth, the spare run leaves the list, and the sign-off
configuration keeps it as an extra bench.
"""

import argparse
import json

COPIED = ("rtl/", "model/", "tb/")
MOST_RUNS = 12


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
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("tree")
    parser.add_argument("target")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--run", action="append", default=[])
    parser.add_argument("--spare", action="append", default=[])
    options = parser.parse_args()

    with open(options.source) as handle:
        design = json.load(handle)
    design = rewrite(design, options.tree.rstrip("/"))

    bench = design.get("bench")
    if bench:
        defines = bench.setdefault("defines", {})
        for define in options.define:
            name, value = define.split("=", 1)
            defines[name] = int(value) if value.isdigit() else value
        runs = list(bench.get("plusargs") or [])
        runs += [run for run in options.run if run not in runs]
        for spare in options.spare:
            if len(runs) > MOST_RUNS and spare in runs:
                runs.remove(spare)
        if len(runs) > MOST_RUNS:
            parser.error(f"{options.source}: {len(runs)} bench runs, more than {MOST_RUNS}")
        bench["plusargs"] = runs

    with open(options.target, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
