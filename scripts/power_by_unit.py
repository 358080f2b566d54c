#!/usr/bin/env python3
"""Workload power of a sign-off run, summed by group and by unit

Reads the run's power/instances.tsv (one line an instance, in watts) and report.json, adds the SRAM estimate that the
limits file names for each macro, and stops unless the sum equals the run's power figure. Groups: the SRAMs' Liberty
power and the estimate, registers, clock gates, clock tree, combinational cells, hold cells and leakage. The groups
count internal and switching power; leakage is summed apart over every instance.
"""

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from units import unit_of  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["SRAMs", "SRAM estimate", "registers", "clock gates", "clock tree", "combinational", "hold cells", "leakage"]
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_TREE = re.compile(r"^(clkbuf_|clock_trunk_|clock_root$|clock_spine_|clock_port_|sram_clock_)")
HOLD = re.compile(r"^hold\d+$")


def group_of(name, cell, sram):
    if cell == sram:
        return "SRAMs"
    if cell.startswith("ICG"):
        return "clock gates"
    if REGISTER.match(cell):
        return "registers"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if HOLD.match(name):
        return "hold cells"
    return "combinational"


def read_instances(path, sram):
    if not os.path.exists(path):
        sys.exit(f"error: {path} is missing")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"error: {path} has an unknown header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                sys.exit(f"error: {path}:{number} has {len(fields)} fields")
            name, cell = fields[0].replace("\\", ""), fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                sys.exit(f"error: {path}:{number} has a power that is not a number")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                sys.exit(f"error: {path}:{number} has a total that is not the sum of its parts")
            rows.append((name, cell, internal + switching, leakage))
    if not rows:
        sys.exit(f"error: {path} lists no instance")
    if not any(cell == sram for _, cell, _, _ in rows):
        sys.exit(f"error: {path} lists no {sram}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's folder, holding report.json and power/instances.tsv")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--sram", default="fakeregfile_128x64")
    parser.add_argument("--tolerance", type=float, default=0.01, help="largest difference from the run's figure, mW")
    parser.add_argument("--max", type=float, help="fail above this workload power, mW")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()

    report_path = os.path.join(args.run, "report.json")
    if not os.path.exists(report_path):
        sys.exit(f"error: {report_path} is missing")
    with open(report_path) as file:
        report = json.load(file)
    try:
        figure = float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        sys.exit(f"error: {report_path} has no power_mw figure")
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    try:
        estimate_each = float(limits["power"]["macro_mw"][args.sram])
    except (KeyError, TypeError, ValueError):
        sys.exit(f"error: {args.limits} gives no [power] macro_mw.{args.sram}")
    workload = ""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            workload = item.get("text", "")

    rows = read_instances(os.path.join(args.run, "power", "instances.tsv"), args.sram)
    by_group = dict.fromkeys(GROUPS, 0.0)
    by_unit = {}
    for name, cell, dynamic, leakage in rows:
        group = group_of(name, cell, args.sram)
        unit = unit_of(name)
        by_group[group] += dynamic * 1e3
        by_group["leakage"] += leakage * 1e3
        cells = by_unit.setdefault(unit, dict.fromkeys(GROUPS, 0.0))
        cells[group] += dynamic * 1e3
        cells["leakage"] += leakage * 1e3
    macros = sum(1 for _, cell, _, _ in rows if cell == args.sram)
    by_group["SRAM estimate"] = macros * estimate_each
    by_unit["sram"]["SRAM estimate"] = macros * estimate_each
    total = sum(by_group.values())
    if abs(total - figure) > args.tolerance:
        sys.exit(f"error: the groups add up to {total:.3f} mW and the run's figure is {figure:.3f} mW")

    lines = [f"run {os.path.normpath(args.run)}: {figure:.2f} mW", f"  {workload}" if workload else "  workload not named",
             f"  {len(rows)} instances, {macros} {args.sram} with {estimate_each} mW each added", "", "by group (mW)"]
    for group in GROUPS:
        lines.append(f"  {group:14s} {by_group[group]:7.2f}  {100 * by_group[group] / total:5.1f}%")
    lines.append(f"  {'total':14s} {total:7.2f}")
    lines += ["", "by unit (mW): " + "  ".join(g.replace(' ', '_') for g in GROUPS) + "  total"]
    for unit in sorted(by_unit, key=lambda u: -sum(by_unit[u].values())):
        cells = by_unit[unit]
        lines.append(f"  {unit:16s} " + " ".join(f"{cells[g]:7.2f}" for g in GROUPS) + f" {sum(cells.values()):7.2f}")
    if args.max is not None:
        verdict = "PASS" if figure <= args.max else "FAIL"
        lines += ["", f"{verdict} workload power {figure:.2f} mW, target at most {args.max:.2f} mW"]
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as file:
            file.write(text + "\n")
    return 1 if args.max is not None and figure > args.max else 0


if __name__ == "__main__":
    sys.exit(main())
