#!/usr/bin/env python3
"""Setup arcs of a timing model under a max delay that ignores clock latency, taken from the flat design"""

import argparse
import math
import re
import sys

TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
RELATED = "related_pin_transition"
CONSTRAINED = "constrained_pin_transition"
MAX_DELAY = re.compile(r"^set_max_delay\s+-ignore_clock_latency\s+(.*?)\s+([0-9.]+)\s*$")
INPUT_DELAY = re.compile(r"^set_input_delay\s+[0-9.]+\s+-clock\s+\[get_clocks\s+\{?(\w+)\}?\]\s+-max\b.*"
                         r"\[get_ports\s+\{?([\w\[\]]+)\}?\]\s*$")


def read_bounds(path):
    """Max delays that ignore clock latency, from ports alone or from one clock to another, and each input's clocks"""
    text = open(path).read().replace("\\\n", " ")
    ports = {}
    clocks = {}
    input_clocks = {}
    for line in text.splitlines():
        line = line.strip()
        found = INPUT_DELAY.match(line)
        if found:
            input_clocks.setdefault(found[2], set()).add(found[1])
        found = MAX_DELAY.match(line)
        if not found:
            continue
        ends = found[1]
        sources = re.search(r"-from\s+(.*?)(?=\s+-to\b|$)", ends)
        targets = re.search(r"-to\s+(.*)$", ends)
        if not sources:
            sys.exit(f"error: {path} has a max delay without -from: {line}")
        if "get_clocks" in sources[1]:
            if not targets or "get_clocks" not in targets[1]:
                sys.exit(f"error: {path} has a max delay from a clock to no clock: {line}")
            for source in re.findall(r"get_clocks\s+\{?(\w+)\}?", sources[1]):
                for target in re.findall(r"get_clocks\s+\{?(\w+)\}?", targets[1]):
                    clocks[(source, target)] = float(found[2])
        elif targets:
            sys.exit(f"error: {path} has a max delay from ports to given ends, which this script does not read: {line}")
        else:
            for port in re.findall(r"get_ports\s+\{?([\w\[\]]+)\}?", sources[1]):
                ports[port] = float(found[2])
    return ports, clocks, input_clocks


def bound_of(pin, clock, ports, clocks, input_clocks):
    """The max delay that bounds every path from a port to the checks of one clock, if one does"""
    if pin in ports:
        return ports[pin]
    launched = input_clocks.get(pin, set())
    bounds = {clocks[(source, clock)] for source in launched if (source, clock) in clocks}
    if bounds and len(bounds) != len(launched):
        sys.exit(f"error: only some of the clocks that launch {pin} are bounded to {clock}")
    if len(bounds) > 1:
        sys.exit(f"error: {pin} is bounded to {clock} by several max delays")
    return bounds.pop() if bounds else None


def read_paths(path):
    """Delay from the port and required time of each port's worst path, by data edge and capture clock, along the
    clock transition with a step at the data and along the data transition with a step at the clock"""
    paths = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["port", "edge", "clock", "clock_transition", "data_transition", "delay", "required"]:
            sys.exit(f"error: {path} has an unknown header: {header}")
        for number, line in enumerate(table, 2):
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"error: line {number} of {path} has {len(fields)} fields: {line.strip()}")
            try:
                clock_transition, data_transition, delay, required = (float(value) for value in fields[3:])
            except ValueError:
                sys.exit(f"error: unreadable number on line {number} of {path}: {line.strip()}")
            if clock_transition and data_transition:
                sys.exit(f"error: line {number} of {path} moves both transitions: {line.strip()}")
            sweeps = paths.setdefault(tuple(fields[:3]), ({}, {}))
            if not data_transition:
                sweeps[0][clock_transition] = (delay, required)
            if not clock_transition:
                sweeps[1][data_transition] = (delay, required)
    return paths


def at(points, transition):
    """Value at a transition, linear between the measured transitions"""
    measured = sorted(points)
    if transition < measured[0] or transition > measured[-1]:
        sys.exit(f"error: {transition} ps lies outside the measured transitions, {measured[0]:g} to "
                 f"{measured[-1]:g} ps")
    upper = next(point for point in measured if point >= transition)
    lower = max(point for point in measured if point <= transition)
    weight = (transition - lower) / (upper - lower) if upper != lower else 0.0
    return points[lower] + weight * (points[upper] - points[lower])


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
    parser.add_argument("out", help="model with the bounded setup arcs written again")
    parser.add_argument("--paths", required=True, help="worst path of each listed port by clock transition")
    parser.add_argument("--sdc", required=True, help="constraints that the model was written from")
    parser.add_argument("--ports", nargs="+", required=True, help="inputs whose setup arcs a max delay may bound")
    args = parser.parse_args()

    port_bounds, clock_bounds, input_clocks = read_bounds(args.sdc)
    paths = read_paths(args.paths)
    lines = open(args.model).read().splitlines(keepends=True)
    templates = read_templates("".join(lines))

    # Walk the groups, and rewrite each bounded setup table of a listed pin
    stack = []
    timing = {}
    changed = []
    seen_arcs = set()
    number = 0
    while number < len(lines):
        line = lines[number]
        opened = re.match(r'\s*(\w+)\s*\(([^)]*)\)\s*\{', line)
        if opened:
            stack.append((opened[1], opened[2].strip('" ')))
            if opened[1] == "timing":
                timing = {}
        if stack and stack[-1][0] == "timing":
            attribute = re.match(r'\s*(related_pin|timing_type)\s*:\s*"?(\w+)"?\s*;', line)
            if attribute:
                timing[attribute[1]] = attribute[2]
        pin = next((name for group, name in reversed(stack) if group == "pin"), None)
        table = (opened and opened[1] in TABLES and len(stack) > 1 and stack[-2][0] == "timing" and pin in args.ports
                 and timing.get("timing_type") == "setup_rising")
        clock = timing.get("related_pin") if table else None
        bound = bound_of(pin, clock, port_bounds, clock_bounds, input_clocks) if table else None
        if bound is not None:
            edge = TABLES[opened[1]]
            measured = paths.get((pin, edge, clock))
            if not measured:
                sys.exit(f"error: the model times the {edge} of {pin} against {clock}, which the flat design does not")
            seen_arcs.add((pin, edge, clock))
            axes = templates.get(opened[2].strip())
            variables = [variable for variable, _ in axes or []]
            if variables != [RELATED, CONSTRAINED]:
                sys.exit(f"error: the {opened[1]} table of {pin} has the axes {variables}")
            end = number
            while ");" not in lines[end]:
                end += 1
            rows = re.findall(r'"([^"]*)"', "".join(lines[number + 1:end + 1]))
            values = [[float(value) for value in row.split(",")] for row in rows]
            related, constrained = (axis for _, axis in axes)
            if [len(values), len(values[0])] != [len(related), len(constrained)]:
                sys.exit(f"error: the {opened[1]} table of {pin} does not match its template")

            # Write each entry as the path's delay from the port less its required time without the bound. The clock
            # transition moves the check and the data transition the path, so the two sweeps add.
            along_clock, along_data = ({transition: delay - (required - bound)
                                        for transition, (delay, required) in sweep.items()} for sweep in measured)
            if 0 not in along_clock or along_clock[0] != along_data.get(0, along_clock[0]):
                sys.exit(f"error: the two sweeps of {pin} {edge} against {clock} differ at their common point")
            along_data.setdefault(0, along_clock[0])
            old_values = [row[:] for row in values]
            values = [[math.ceil((at(along_clock, clock_transition) + at(along_data, data_transition)
                                  - along_clock[0]) * 100 - 1e-6) / 100 for data_transition in constrained]
                      for clock_transition in related]
            shifts = [new - old for new_row, old_row in zip(values, old_values) for new, old in zip(new_row, old_row)]
            indent = re.match(r"\s*", lines[number + 1])[0]
            text = ",\\\n".join(f'{indent}"{",".join(number_text(value) for value in row)}"' for row in values)
            lines[number + 1:end + 1] = [f"{indent}values({text.lstrip()});\n"]
            changed.append((pin, edge, clock, bound, min(shifts), max(shifts)))
        for _ in range(line.count("}") - line.count("{") + (1 if opened else 0)):
            stack.pop()
        number += 1
    if stack:
        sys.exit(f"error: {len(stack)} groups are left open at the end of {args.model}")

    # Every bounded path of the flat design needs its arc, and every port bounded alone must have one
    unmodelled = sorted(arc for arc in paths if arc not in seen_arcs
                        and bound_of(arc[0], arc[2], port_bounds, clock_bounds, input_clocks) is not None)
    if unmodelled:
        sys.exit(f"error: the flat design times {', '.join(' '.join(arc) for arc in unmodelled)} under a bound, "
                 "for which the model has no arc")
    bare = [port for port in args.ports if port in port_bounds and not any(arc[0] == port for arc in seen_arcs)]
    if bare:
        sys.exit(f"error: the model has no setup arc at {', '.join(bare)}, which the constraints bound alone")

    # Note the change in the library
    note = ("  /* Setup arcs under a max delay that ignores clock latency are taken from the flat design's paths, "
            "by scripts/bounded_arcs.py. */\n")
    head = next(index for index, line in enumerate(lines) if line.lstrip().startswith("library"))
    lines.insert(head + 1, note)
    with open(args.out, "w") as out:
        out.writelines(lines)
    for pin, edge, clock, bound, low, high in changed:
        print(f"{pin} {edge} against {clock}, bounded at {bound:g} ps: moved by {low:+.2f} to {high:+.2f} ps")
    print(f"wrote {len(changed)} bounded setup tables again; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
