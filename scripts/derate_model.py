#!/usr/bin/env python3
"""Derated output arcs of a timing model, from a clock or from an input"""

import argparse
import math
import re
import sys

OUTPUT_ARCS = ("rising_edge", "falling_edge", "combinational")
DELAY_TABLES = ("cell_rise", "cell_fall")
TRANSITION = "input_net_transition"
LOAD = "total_output_net_capacitance"
GLOBAL_DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$")


def read_derates(path):
    """The global early and late derates of the constraints; derates on objects are left to the flat design"""
    derates = {}
    for line in open(path):
        line = line.strip()
        if not line.startswith("set_timing_derate") or "[" in line:
            continue
        match = GLOBAL_DERATE.match(line)
        if not match or match[1] in derates:
            sys.exit(f"error: {path} holds a global derate that this script does not read: {line}")
        derates[match[1]] = float(match[2])
    if set(derates) != {"early", "late"} or not derates["early"] <= 1 <= derates["late"]:
        sys.exit(f"error: {path} gives no early and late derate around 1: {derates}")
    return derates


def read_templates(lines):
    """Clock transition and output load index values of each delay table template"""
    templates = {}
    text = "".join(lines)
    for name, body in re.findall(r"lu_table_template\s*\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indexes = [[float(value) for value in found.split(",")]
                   for found in re.findall(r'index_\d\s*\(\s*"([^"]*)"\s*\)', body)]
        if variables == [TRANSITION, LOAD]:
            templates[name] = indexes
        elif variables == [LOAD]:
            templates[name] = [[0.0], indexes[0]]
        elif variables == [TRANSITION]:
            templates[name] = [indexes[0], [0.0]]
    return templates


def value_at(axes, values, point):
    """Table value at a clock transition and output load, linear in each and held at the ends"""
    rows = [values[row * len(axes[1]):(row + 1) * len(axes[1])] for row in range(len(axes[0]))]

    def bracket(axis, value):
        value = min(max(value, axis[0]), axis[-1])
        upper = next((index for index, step in enumerate(axis) if step >= value), len(axis) - 1)
        lower = max(upper - 1, 0)
        span = axis[upper] - axis[lower]
        return lower, upper, (value - axis[lower]) / span if span else 0.0

    low1, high1, weight1 = bracket(axes[0], point[0])
    low2, high2, weight2 = bracket(axes[1], point[1])
    line = lambda row: rows[row][low2] + weight2 * (rows[row][high2] - rows[row][low2])
    return line(low1) + weight1 * (line(high1) - line(low1))


def grid(axes):
    return [(transition, load) for transition in axes[0] for load in axes[1]]


def read_groups(lines):
    """Clock-to-output timing groups by pin and clock, each with its line span and delay tables"""
    groups = {}
    stack = []
    start = None
    for number, line in enumerate(lines):
        opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            stack.append((opened[1], opened[2].strip('" ')))
            if opened[1] == "timing":
                start = number
        depth = line.count("{") - line.count("}") - (1 if opened else 0)
        if depth > 0:
            sys.exit(f"error: line {number + 1} opens a group in a way this script does not read: {line.strip()}")
        for _ in range(-depth):
            kind, _ = stack.pop()
            if kind != "timing":
                continue
            body = "".join(lines[start:number + 1])
            arc = re.search(r"timing_type\s*:\s*(\w+)", body)
            if not arc or arc[1] not in OUTPUT_ARCS:
                continue
            pins = [name for group, name in stack if group == "pin"]
            clock = re.search(r'related_pin\s*:\s*"?(\w+)', body)
            if not pins or not clock:
                sys.exit(f"error: the timing group at line {start + 1} has no pin or no related pin")
            if re.search(r"\bindex_\d", body):
                sys.exit(f"error: the timing group at line {start + 1} gives its own index values")
            tables = {}
            for table in DELAY_TABLES:
                found = re.search(rf"{table}\s*\((\w+)\)\s*\{{\s*values\s*\((.*?)\)\s*;", body, re.S)
                if not found:
                    sys.exit(f"error: the timing group at line {start + 1} has no {table} table")
                tables[table] = (found[1], [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:e-?\d+)?",
                                                                                 found[2].replace("\\", ""))])
            groups.setdefault((pins[-1], clock[1], arc[1]), []).append((start, number, tables))
    if stack:
        sys.exit(f"error: {len(stack)} groups are left open at the end")
    return groups


def number_text(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def scale_lines(lines, start, end, factor, rounding):
    """Scale every value of the delay tables between two lines, rounding away from the optimistic side"""
    inside = False
    for number in range(start, end + 1):
        line = lines[number]
        header = re.match(r"\s*(\w+)\s*\([^)]*\)\s*\{", line)
        if header:
            inside = header[1] in DELAY_TABLES
        if inside and '"' in line:
            lines[number] = re.sub(r'"([^"]*)"', lambda match: '"' + ",".join(
                number_text(rounding(float(value) * factor * 100) / 100) for value in match[1].split(",")) + '"', line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="timing model as written, without derate on its clock-to-output arcs")
    parser.add_argument("out", help="derated model")
    parser.add_argument("--sdc", required=True, help="constraints that hold the block's derates")
    args = parser.parse_args()

    derates = read_derates(args.sdc)
    lines = open(args.model).read().splitlines(keepends=True)
    groups = read_groups(lines)
    if not groups:
        sys.exit(f"error: no clock-to-output arcs in {args.model}")

    # The model gives each arc twice, once for the shortest path and once for the longest, so that early analysis
    # takes the lower table and late analysis the higher. Tell them apart by their values at the points of both.
    templates = read_templates(lines)
    scaled = 0
    closest = (math.inf, None)
    for (pin, clock, arc), found in sorted(groups.items()):
        if len(found) != 2:
            sys.exit(f"error: {pin} has {len(found)} {arc} arcs from {clock}, not an early and a late one")
        margins = []
        for table in DELAY_TABLES:
            (first_template, first), (second_template, second) = (tables[table] for _, _, tables in found)
            if first_template not in templates or second_template not in templates:
                sys.exit(f"error: the {table} tables of {pin} use a template of other variables or none")
            points = grid(templates[first_template]) + grid(templates[second_template])
            margins += [value_at(templates[second_template], second, point)
                        - value_at(templates[first_template], first, point) for point in points]
        if min(margins) >= 0:
            early = 0
        elif max(margins) <= 0:
            early = 1
        else:
            sys.exit(f"error: the {arc} arcs of {pin} cross, from {min(margins):.2f} to {max(margins):.2f} ps")
        closest = min(closest, (min(abs(margin) for margin in margins), pin))
        for index, (start, end, _) in enumerate(found):
            side = "early" if index == early else "late"
            scale_lines(lines, start, end, derates[side], math.floor if side == "early" else math.ceil)
            scaled += 1
    print(f"smallest gap between an early and a late arc: {closest[0]:.2f} ps, at {closest[1]}")

    # Note the derates in the library
    note = (f"  /* Clock-to-output and input-to-output delays derated by {derates['late']:g} (late) and {derates['early']:g} (early), "
            "the block's own derates, by scripts/derate_model.py. */\n")
    head = next(number for number, line in enumerate(lines) if line.lstrip().startswith("library"))
    lines.insert(head + 1, note)
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"derated {scaled} clock-to-output and input-to-output arcs of {len(groups)} pins and related pins, late by {derates['late']:g} and "
          f"early by {derates['early']:g}; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
