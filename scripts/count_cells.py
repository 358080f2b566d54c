#!/usr/bin/env python3
"""Cell count by unit"""

import argparse
import re
import sys
from collections import Counter, defaultdict

from units import unit_of as path_unit

UNITS = {
    "agg_lane": "lane",
    "agg_index": "lane",
    "agg_xbar": "crossbar",
    "agg_bank": "bank",
    "agg_drain": "drain",
    "agg_ctrl": "ctrl",
    "agg_regs": "regs",
    "agg_revision": "regs",
    "agg_apb": "apb",
    "agg_sram_1r1w": "wrappers",
    "agg_clock_gate": "wrappers",
    "agg_sync": "wrappers",
    "agg_reset_sync": "wrappers",
}
ORDER = ["lane", "crossbar", "bank", "drain", "ctrl", "regs", "apb", "wrappers", "top"]

MODULE = re.compile(r"^module\s+(\S+?)\s*\(")
INSTANCE = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")


def read_modules(path):
    modules = defaultdict(list)
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if current and match:
                modules[current].append(match.group(1))
    return modules


def unit_of(module):
    # Strip the suffix that synthesis gives each parameter set of a module
    return UNITS.get(re.sub(r"(\$\d+|__[0-9a-f]{8})$", "", module))


def count(modules, module, unit, totals, vt):
    for child in modules[module]:
        if child in modules:
            child_unit = unit_of(child)
            if child_unit == "wrappers" or unit == "top":
                count(modules, child, child_unit or unit, totals, vt)
            else:
                count(modules, child, unit, totals, vt)
        else:
            totals[unit] += 1
            match = re.search(r"_ASAP7_75t_(SL|L|R)$", child)
            vt[match.group(1) if match else "macro"] += 1


def count_placed(path):
    """Count a placed DEF by instance path, leaving out taps and end caps."""
    totals = Counter()
    vt = Counter()
    area_cells = 0
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if inside and match:
                name, master = match.groups()
                if master.startswith("TAPCELL"):
                    continue
                totals[path_unit(name)] += 1
                suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
                vt[suffix.group(1) if suffix else "macro"] += 1
    if not totals:
        sys.exit(f"error: no components in {path}")
    return totals, vt


def print_counts(totals, vt, order):
    total = sum(totals.values())
    print(f"{'unit':<10} {'cells':>7} {'share':>6}")
    for unit in order + sorted(set(totals) - set(order)):
        if totals[unit]:
            print(f"{unit:<10} {totals[unit]:>7} {100.0 * totals[unit] / total:>5.1f}%")
    print(f"{'total':<10} {total:>7}")
    cells = sum(vt[k] for k in ("L", "R", "SL"))
    print(f"threshold  LVT {vt['L']}, RVT {vt['R']}, SLVT {vt['SL']} ({100.0 * vt['SL'] / cells:.1f}% of cells)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist that keeps the unit modules, or a placed DEF")
    parser.add_argument("--top", default="falakro_agg")
    args = parser.parse_args()

    if args.netlist.endswith(".def"):
        totals, vt = count_placed(args.netlist)
        print_counts(totals, vt, ORDER[:-1] + ["sram", "added"])
        return

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"error: no module {args.top} in {args.netlist}")
    unknown = sorted({m for m in modules if m != args.top and unit_of(m) is None})
    if unknown:
        sys.exit(f"error: modules with no unit: {' '.join(unknown)}")

    totals = Counter()
    vt = Counter()
    count(modules, args.top, "top", totals, vt)
    print_counts(totals, vt, ORDER)


if __name__ == "__main__":
    main()
