#!/usr/bin/env python3
# ============================================================================
# breakdown.py : power of a sign-off run by unit and cell kind
# ============================================================================

import argparse
import collections
import json
import re
import sys

FILL = re.compile(r"^(FILLER|TAP|PHY_|WELLTAP|DECAP)")
TREE = re.compile(r"^(clkbuf|clkload|clkinv|cts)")
REPAIR = re.compile(r"^(hold|rebuffer|split|input|output|wire|load_slew|max_cap|max_length|gate_clone)\d*")
VT = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def cell_kind(cell, macros):
    if cell in macros:
        return "macro"
    if cell.startswith(("DECAP", "FILLER", "TAPCELL")):
        return "filler"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "register"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("BUF", "INV", "HB")):
        return "buffer"
    return "logic"


def unit_of(instance, partitions):
    if FILL.match(instance):
        return "fill"
    if instance.split(".")[0] in partitions:
        return instance.split(".")[0]
    if TREE.match(instance):
        return "clock tree"
    if instance.startswith("spare_"):
        return "spares"
    if REPAIR.match(instance):
        return "repair buffers"
    if "." in instance:
        return instance.split(".")[0]
    return "top logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off output folder of a run that judged power")
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    report = json.load(open(f"{arguments.run}/report.json"))
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"{arguments.run}: no power figure in report.json")

    macros = set()
    partitions = set()
    rows = []
    with open(f"{arguments.run}/power/instances.tsv") as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"unexpected header: {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"line {number}: {line!r}")
            instance, cell = fields[0], fields[1]
            internal, switching, leakage, total = (float(value) * 1000 for value in fields[2:])
            rows.append((instance, cell, internal, switching, leakage, total))
            if cell.startswith("fakeram"):
                macros.add(cell)
            if cell.startswith("mmc_"):
                macros.add(cell)
                partitions.add(instance)

    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    by_kind = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    leakage_by_vt = collections.defaultdict(lambda: [0.0, 0])
    for instance, cell, internal, switching, leakage, total in rows:
        kind = cell_kind(cell, macros)
        if kind == "macro" and cell.startswith("fakeram"):
            kind = "SRAM macro"
        if kind == "macro" and cell.startswith("mmc_"):
            kind = "partition"
        if kind == "buffer" and TREE.match(instance):
            kind = "clock buffer"
        unit = unit_of(instance, partitions)
        for table in (by_unit[unit], by_kind[kind]):
            table[0] += internal
            table[1] += switching
            table[2] += leakage
            table[3] += total
            table[4] += 1
        suffix = re.search(r"_(L|R|SL)$", cell)
        if suffix and kind not in ("filler",):
            vt = VT["_" + suffix.group(1)]
            leakage_by_vt[vt][0] += leakage
            leakage_by_vt[vt][1] += 1

    total = sum(row[5] for row in rows)
    label = arguments.label or arguments.run
    print(f"{label}: power_mw {figures['power_mw']:.3f}, instances sum {total:.3f} mW "
          f"(the rest is power.macro_mw and hardened blocks' own figures)")
    for name in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
        print(f"  {name + '_power_mw':<24} {figures.get(name + '_power_mw', float('nan')):8.3f}")
    for title, table in (("unit", by_unit), ("cell kind", by_kind)):
        print(f"\n{title:<16} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
        for key, (internal, switching, leakage, subtotal, count) in sorted(table.items(), key=lambda item: -item[1][3]):
            print(f"{key:<16} {count:>7} {internal:9.3f} {switching:9.3f} {leakage:9.4f} {subtotal:9.3f}")
    print(f"\n{'leakage by Vt':<16} {'cells':>7} {'leakage mW':>10}")
    for vt, (leakage, count) in sorted(leakage_by_vt.items()):
        print(f"{vt:<16} {count:>7} {leakage:10.4f}")


if __name__ == "__main__":
    main()
