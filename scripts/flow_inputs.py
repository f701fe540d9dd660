#!/usr/bin/env python3
# ------------------------------------------------------------------
# flow_inputs.py
# Input record of one flow stage, for hash stamps
# ------------------------------------------------------------------
"""Print the settings and file hashes that a flow stage depends on.

usage: flow_inputs.py STAGE CONFIG [FILE ...]

The settings are the environment variables that the flow's variable
table assigns to the stage, and those that it gives to every stage or
to none. A variable of CONFIG that the table lacks counts for the
stage that its prefix names (SYNTH_, PLACE_ ..), else for every stage.
Project files named by these values, and the FILEs, are hashed by
content.
Installed files (kit, flow) are recorded by path only.
"""

import hashlib
import os
import re
import sys

import yaml

# flow stages behind each make stage
STAGES = {
    "synth": ["synth"],
    "floorplan": ["floorplan"],
    "place": ["place"],
    "cts": ["cts"],
    "route": ["grt", "route"],
    "final": ["final"],
    "abstract": ["generate_abstract", "final"],
    "abstract-placed": ["generate_abstract"],
}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# project settings that the table lacks, by prefix
PREFIXES = {
    "SYNTH_": "synth",
    "FLOORPLAN_": "floorplan",
    "PLACE_": "place",
    "CTS_": "cts",
    "ROUTE_": "route",
    "FINAL_": "final",
    "ABSTRACT_": "abstract",
}


def own_stage(name):
    for prefix, stage in PREFIXES.items():
        if name.startswith(prefix):
            return stage
    return None


# stages that share the settings of another
FAMILY = {"abstract-placed": "abstract"}

# settings of the run, not of the design
RUN_ONLY = {"NUM_CORES"}


def config_names(config):
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?::=|\?=|\+=|=)")
    names = set()
    with open(config) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                names.add(match.group(1))
    return names


def main():
    stage, config, files = sys.argv[1], sys.argv[2], sys.argv[3:]
    project = os.path.realpath(os.environ["PROJECT_DIR"])
    build = os.path.realpath(os.path.join(project, "build"))
    table = os.path.join(os.environ["FLOW_HOME"], "scripts", "variables.yaml")
    with open(table) as handle:
        known = yaml.safe_load(handle)

    wanted = set(STAGES[stage])
    names = set()
    for name in config_names(config):
        if name in known:
            continue
        if own_stage(name) in (None, stage, FAMILY.get(stage)):
            names.add(name)
    for name, entry in known.items():
        stages = entry.get("stages") or ["All stages"]
        if "All stages" in stages or wanted & set(stages):
            names.add(name)

    # settings
    hashed = set()
    for name in sorted(names - RUN_ONLY):
        if name not in os.environ:
            continue
        value = os.environ[name]
        print(f"{name}={value}")
        for word in value.split():
            path = os.path.realpath(word)
            inside = path.startswith(project + os.sep) or path.startswith(build + os.sep)
            if inside and os.path.isfile(path):
                hashed.add(path)

    # files
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"flow_inputs.py: {stage} input {path} is missing")
        hashed.add(os.path.realpath(path))
    for path in sorted(hashed):
        print(f"{digest(path)}  {os.path.relpath(path, project)}")


if __name__ == "__main__":
    main()
