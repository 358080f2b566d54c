#!/usr/bin/env python3
"""Port wire delays in a timing model's setup and hold tables"""

import argparse
import math
import re
import sys

CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
CONSTRAINED = "constrained_pin_transition"


def read_wires(path):
    """Arrival at each port's first cells by transition: the late one of the slowest and the early one of the fastest"""
    arrivals = {}
    with open(path) as wires:
        header = wires.readline().split()
        if header != ["port", "load", "transition", "max_rise", "max_fall", "min_rise", "min_fall"]:
            sys.exit(f"error: {path} has an unknown header: {header}")
        for number, line in enumerate(wires, 2):
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"error: line {number} of {path} has {len(fields)} fields: {line.strip()}")
            port, load = fields[:2]
            try:
                transition, max_rise, max_fall, min_rise, min_fall = (float(value) for value in fields[2:])
            except ValueError:
                sys.exit(f"error: unreadable number on line {number} of {path}: {line.strip()}")
            arrivals.setdefault(port, {}).setdefault(load, {})[transition] = {
                ("setup", "rise"): max_rise, ("setup", "fall"): max_fall,
                ("hold", "rise"): min_rise, ("hold", "fall"): min_fall}
    return arrivals


def wire_change(loads, check, edge, transition):
    """Change of the port wire's delay from a step input to a transition, linear between the measured points. Setup
    takes the load whose wire grows most, hold the one whose wire grows least."""
    changes = []
    for load, by_transition in loads.items():
        points = sorted(by_transition)
        if transition < points[0] or transition > points[-1]:
            sys.exit(f"error: {transition} ps lies outside the transitions measured at {load}, "
                     f"{points[0]:g} to {points[-1]:g} ps")
        if points[0] != 0:
            sys.exit(f"error: the wire to {load} was not measured at a step input")
        upper = next(point for point in points if point >= transition)
        lower = max(point for point in points if point <= transition)
        value = lambda point: by_transition[point][(check, edge)]
        weight = (transition - lower) / (upper - lower) if upper != lower else 0.0
        changes.append(value(lower) + weight * (value(upper) - value(lower)) - value(0))
    return max(changes) if check == "setup" else min(changes)


def read_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indexes = [[float(value) for value in found.split(",")]
                   for found in re.findall(r'index_\d\s*\(\s*"([^"]*)"\s*\)', body)]
        templates[name] = list(zip(variables, indexes))
    return templates


def number_text(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="timing model as written")
    parser.add_argument("out", help="model with the port wires' changes added")
    parser.add_argument("--wires", required=True, help="arrivals at each input port's first cells by transition")
    args = parser.parse_args()

    arrivals = read_wires(args.wires)
    lines = open(args.model).read().splitlines(keepends=True)
    templates = read_templates("".join(lines))

    # Walk the groups, and rewrite the values of each check table of an input pin
    stack = []
    check = None
    changed_tables = 0
    changed_pins = set()
    largest = (0.0, "")
    number = 0
    while number < len(lines):
        line = lines[number]
        opened = re.match(r'\s*(\w+)\s*\(([^)]*)\)\s*\{', line)
        if opened:
            stack.append((opened[1], opened[2].strip('" ')))
        if stack and stack[-1][0] == "timing":
            kind = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if kind:
                check = CHECKS.get(kind[1])
        table = opened and opened[1] in TABLES and len(stack) > 1 and stack[-2][0] == "timing" and check
        if table:
            pin = next(name for group, name in reversed(stack) if group == "pin")
            if pin not in arrivals:
                sys.exit(f"error: {pin} has {check} tables but its wire was not measured")
            axes = templates.get(opened[2].strip())
            if not axes:
                sys.exit(f"error: the {opened[1]} table of {pin} uses an unknown template {opened[2]}")
            end = number
            while ");" not in lines[end]:
                end += 1
            body = "".join(lines[number + 1:end + 1])
            rows = re.findall(r'"([^"]*)"', body)
            values = [[float(value) for value in row.split(",")] for row in rows]
            shape = [len(axis) for _, axis in axes]
            if (len(shape) == 2 and shape != [len(values), len(values[0])]) or \
                    (len(shape) == 1 and [len(values), len(values[0])] != [1, shape[0]]):
                sys.exit(f"error: the {opened[1]} table of {pin} does not match its template's size")

            # Add the wire's change at each constrained transition: later data needs more setup and less hold
            edge = TABLES[opened[1]]
            sign = 1 if check == "setup" else -1
            for row in range(len(values)):
                for column in range(len(values[row])):
                    position = [row, column] if len(shape) == 2 else [column]
                    transition = next((axis[position[index]] for index, (variable, axis) in enumerate(axes)
                                       if variable == CONSTRAINED), None)
                    if transition is None:
                        continue
                    change = wire_change(arrivals[pin], check, edge, transition)
                    largest = max(largest, (abs(change), f"{pin} {check} {edge} at {transition:g} ps"))
                    values[row][column] = math.ceil((values[row][column] + sign * change) * 100 - 1e-6) / 100
            indent = re.match(r"\s*", lines[number + 1])[0]
            text = ",\\\n".join(f'{indent}"{",".join(number_text(value) for value in row)}"' for row in values)
            lines[number + 1:end + 1] = [f"{indent}values({text.lstrip()});\n"]
            changed_tables += 1
            changed_pins.add(pin)
        for _ in range(line.count("}") - line.count("{") + (1 if opened else 0)):
            kind, _ = stack.pop()
            if kind == "timing":
                check = None
        number += 1
    if stack:
        sys.exit(f"error: {len(stack)} groups are left open at the end of {args.model}")
    if not changed_tables:
        sys.exit(f"error: no setup or hold table in {args.model}")

    # Note the change in the library
    note = ("  /* Setup and hold tables of the inputs carry the change of each port wire's delay with the input "
            "transition, by scripts/port_wires.py. */\n")
    head = next(index for index, line in enumerate(lines) if line.lstrip().startswith("library"))
    lines.insert(head + 1, note)
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"added the port wires' delay changes to {changed_tables} setup and hold tables of {len(changed_pins)} "
          f"inputs, up to {largest[0]:.2f} ps ({largest[1]}); wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
