#!/usr/bin/env python3
"""Cell count by unit"""

import argparse
import re
import sys
from collections import Counter, defaultdict

UNITS = {
    "agg_lane": "lane",
    "agg_index": "lane",
    "agg_xbar": "crossbar",
    "agg_bank": "bank",
    "agg_drain": "drain",
    "agg_ctrl": "ctrl",
    "agg_regs": "regs",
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
    return UNITS.get(re.sub(r"\$\d+$", "", module))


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist that keeps the unit modules")
    parser.add_argument("--top", default="falakro_agg")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"error: no module {args.top} in {args.netlist}")
    unknown = sorted({m for m in modules if m != args.top and unit_of(m) is None})
    if unknown:
        sys.exit(f"error: modules with no unit: {' '.join(unknown)}")

    totals = Counter()
    vt = Counter()
    count(modules, args.top, "top", totals, vt)
    total = sum(totals.values())
    print(f"{'unit':<10} {'cells':>7} {'share':>6}")
    for unit in ORDER:
        if totals[unit]:
            print(f"{unit:<10} {totals[unit]:>7} {100.0 * totals[unit] / total:>5.1f}%")
    print(f"{'total':<10} {total:>7}")
    cells = sum(vt[k] for k in ("L", "R", "SL"))
    print(f"threshold  LVT {vt['L']}, RVT {vt['R']}, SLVT {vt['SL']} ({100.0 * vt['SL'] / cells:.1f}% of cells)")


if __name__ == "__main__":
    main()
