#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py
# Power of a sign-off run by cell group
# ------------------------------------------------------------------
"""Sum a sign-off run's power/instances.tsv by group and print each SRAM.

Groups: macro (the SRAMs' Liberty power), clock (tree buffers, clock
gates and the SRAM leaf buffers), sequential (flip-flops), combinational
(everything else). Leakage is given apart, and the groups hold only
internal and switching power. The run's macro_mw per SRAM, which the
analysis adds for the drop, is not in instances.tsv and is given by
--macro-mw.

    power_breakdown.py RUN_DIR [--macro-mw 2.0]
"""

import argparse
import csv
import re
import sys

CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|sram_clock_buffer_)")


def group_of(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if cell.startswith("ICG") or CLOCK_NAMES.match(name.split(".")[-1]):
        return "clock"
    if re.match(r"^(SDF|DFF|DHL|DLL)", cell):
        return "sequential"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--macro-mw", type=float, default=2.0)
    args = parser.parse_args()

    path = args.run.rstrip("/") + "/power/instances.tsv"
    try:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
    except OSError as error:
        sys.exit(f"power_breakdown: {error}")
    if not rows:
        sys.exit(f"power_breakdown: no instances in {path}")

    totals = {"macro": 0.0, "clock": 0.0, "sequential": 0.0, "combinational": 0.0}
    leakage = 0.0
    rams = []
    for row in rows:
        dynamic = float(row["internal_w"]) + float(row["switching_w"])
        group = group_of(row["instance"], row["cell"])
        totals[group] += dynamic
        leakage += float(row["leakage_w"])
        if group == "macro":
            rams.append((row["instance"], float(row["internal_w"]), float(row["leakage_w"]), float(row["total_w"])))

    total = sum(totals.values()) + leakage
    print("group            mW")
    for group, value in totals.items():
        print(f"{group:<15} {value * 1e3:7.2f}")
    print(f"{'leakage':<15} {leakage * 1e3:7.2f}")
    print(f"{'total':<15} {total * 1e3:7.2f}")
    added = args.macro_mw * len(rams)
    print(f"{'macro_mw added':<15} {added:7.2f}  ({len(rams)} x {args.macro_mw} mW, drop analysis)")
    print(f"{'with macro_mw':<15} {total * 1e3 + added:7.2f}")
    print()
    print("sram                                internal_mW  leakage_mW  total_mW")
    for name, internal, leak, whole in sorted(rams):
        print(f"{name:<35} {internal * 1e3:11.3f} {leak * 1e3:11.3f} {whole * 1e3:9.3f}")


if __name__ == "__main__":
    main()
