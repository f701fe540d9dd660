#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_sum.py
# Slice and top static drop summed per rail
# ------------------------------------------------------------------
"""usage: ir_sum.py SLICE_REPORT TOP_REPORT LIMIT_PCT

Reads the drop of each rail from the ir check of both levels' sign-off
reports and fails when a rail's sum exceeds LIMIT_PCT, or when a rail
or its figure is missing from either report.
"""

import json
import re
import sys

RAILS = ("VDD", "VSS")


def drops(path):
    with open(path) as handle:
        report = json.load(handle)
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    found = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: unparsed drop item {item!r}")
        found[name[len("drop/"):]] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise ValueError(f"{path}: no drop for {', '.join(missing)}")
    return found


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip())
        return 2
    slice_path, top_path, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
    try:
        slice_drops = drops(slice_path)
        top_drops = drops(top_path)
    except (OSError, ValueError) as error:
        print(f"ir-sum: FAIL, {error}")
        return 1

    failed = []
    for rail in RAILS:
        total = slice_drops[rail] + top_drops[rail]
        print(f"ir_sum_{rail}_pct {total:.2f} (slice {slice_drops[rail]:.2f}, top {top_drops[rail]:.2f}, limit {limit:g})")
        if total > limit:
            failed.append(rail)
    if failed:
        print(f"ir-sum: FAIL, {', '.join(failed)} over {limit:g}%")
        return 1
    print("ir-sum: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
