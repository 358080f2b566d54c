#!/usr/bin/env python3
"""Timing model against the flat design's port paths at one corner"""

import argparse
import os
import re
import shlex
import subprocess
import sys

# Ports whose paths the model must give, by name
INPUTS = ("row_data", "row_valid", "drain_tready", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
          "scan_en", "test_mode", "scan_in", "core_rst_n", "apb_rst_n")
OUTPUTS = ("row_ready", "drain_tvalid", "drain_tdata", "drain_tlast", "apb_prdata", "apb_pready", "apb_pslverr",
           "scan_out")
GROUPS = [
    ("row inputs", ("row_data", "row_valid")),
    ("drain_tready", ("drain_tready",)),
    ("APB inputs", ("apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata")),
    ("row_ready", ("row_ready",)),
    ("drain outputs", ("drain_tvalid", "drain_tdata", "drain_tlast")),
    ("APB outputs", ("apb_prdata", "apb_pready", "apb_pslverr")),
    ("scan_en", ("scan_en",)),
    ("test_mode", ("test_mode",)),
    ("scan_in", ("scan_in",)),
    ("scan_out", ("scan_out",)),
    ("resets", ("core_rst_n", "apb_rst_n")),
]

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.M)
REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")
PORT_LINE = re.compile(r"^(?:point (\S+) )?port (\S+) setup (\S+) hold (\S+)$")
GLOBAL_DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$")


CLOCKS = ("core_clk", "apb_clk")
CHECK_ARCS = ("setup_rising", "hold_rising")
OUTPUT_ARCS = ("rising_edge", "falling_edge")
BASE = "base"

# Points outside the bound that stay after their causes were worked through, by design, corner, group, point and check,
# each with its error and cause in plain words
KNOWN_EXCEPTIONS = {}


def read_model(path):
    """Table templates, and the timing groups of each pin with their related pin, type and table templates"""
    lines = open(path).read().splitlines()
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\((\w+)\)\s*\{(.*?)\}", "\n".join(lines), re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indexes = [tuple(float(value) for value in found.split(","))
                   for found in re.findall(r'index_\d\s*\(\s*"([^"]*)"\s*\)', body)]
        if len(variables) != len(indexes):
            sys.exit(f"error: template {name} in {path} has {len(variables)} variables and {len(indexes)} indexes")
        templates[name] = dict(zip(variables, indexes))
    arcs = {}
    stack = []
    timing = None
    for number, line in enumerate(lines, 1):
        opened = re.match(r'\s*(\w+)\s*\(([^)]*)\)\s*\{', line)
        if opened:
            kind, name = opened[1], opened[2].strip('" ')
            if stack and stack[-1][0] == "timing":
                if name != "scalar" and name not in templates:
                    sys.exit(f"error: line {number} of {path} names no known template: {line.strip()}")
                timing["tables"].append((kind, name))
            stack.append((kind, name))
            if kind == "timing":
                timing = {"tables": [], "line": number}
        attribute = re.match(r'\s*(related_pin|timing_type)\s*:\s*"?(\w+)"?\s*;', line)
        if attribute and timing is not None:
            timing[attribute[1]] = attribute[2]
        for _ in range(line.count("}") - line.count("{") + (1 if opened else 0)):
            if not stack:
                sys.exit(f"error: line {number} of {path} closes a group that was never opened")
            kind, _ = stack.pop()
            if kind == "timing":
                pins = [name for group, name in stack if group == "pin"]
                if pins:
                    arcs.setdefault(pins[-1], []).append(timing)
                timing = None
    if stack:
        sys.exit(f"error: {len(stack)} groups of {path} are left open")
    return templates, arcs


def axes_of(templates, arcs, kinds, variable, clock=None):
    """Index axes of one variable over a pin's timing groups of the given types"""
    found = set()
    for arc in arcs:
        if arc.get("timing_type") not in kinds or (clock and arc.get("related_pin") != clock):
            continue
        for _, template in arc["tables"]:
            if template != "scalar" and variable in templates[template]:
                found.add(templates[template][variable])
    return found


def slots(axes):
    """First, middle and last index points over a set of axes: every first and last, and each axis's middle"""
    middles = sorted({axis[len(axis) // 2] for axis in axes})
    return [min(axis[0] for axis in axes)] + middles + [max(axis[-1] for axis in axes)]


def pick(values, slot, count):
    """The value of a port for one slot of a sweep of count slots, repeating its last middle where it has fewer"""
    if slot == 0:
        return values[0]
    if slot == count - 1:
        return values[-1]
    return values[1:-1][min(slot - 1, len(values) - 3)]


def write_points(templates, arcs, bits, directions, folder):
    """One SDC fragment a point: clock transitions by clock slot, data transitions and output loads by port slot"""
    clock_axes = {clock: set() for clock in CLOCKS}
    port_values = {}
    for bit in bits:
        pin_arcs = arcs.get(bit, [])
        if directions[bit] == "input":
            axes = axes_of(templates, pin_arcs, CHECK_ARCS, "constrained_pin_transition")
            for clock in CLOCKS:
                clock_axes[clock] |= axes_of(templates, pin_arcs, CHECK_ARCS, "related_pin_transition", clock)
        else:
            axes = axes_of(templates, pin_arcs, OUTPUT_ARCS, "total_output_net_capacitance")
            for clock in CLOCKS:
                clock_axes[clock] |= axes_of(templates, pin_arcs, OUTPUT_ARCS, "input_net_transition", clock)
        if axes:
            port_values[bit] = slots(axes)
    clock_values = {clock: slots(axes) for clock, axes in clock_axes.items() if axes}
    if set(clock_values) != set(CLOCKS):
        sys.exit(f"error: the model times no port from {' and '.join(set(CLOCKS) - set(clock_values))}")
    clock_count = max(len(values) for values in clock_values.values())
    port_count = max(len(values) for values in port_values.values())

    points = []
    for clock_slot in range(clock_count):
        for port_slot in range(port_count):
            name = f"c{clock_slot}p{port_slot}"
            path = os.path.join(folder, f"point_{name}.sdc")
            with open(path, "w") as sdc:
                for clock, values in clock_values.items():
                    sdc.write(f"set_input_transition {pick(values, clock_slot, clock_count):g} [get_ports {{{clock}}}]\n")
                for bit, values in port_values.items():
                    value = pick(values, port_slot, port_count)
                    command = "set_input_transition" if directions[bit] == "input" else "set_load -pin_load"
                    sdc.write(f"{command} {value:g} [get_ports {{{bit}}}]\n")
            label = (", ".join(f"{clock} {pick(values, clock_slot, clock_count):g} ps"
                               for clock, values in clock_values.items())
                     + ", ports at " + ("first" if port_slot == 0 else "last" if port_slot == port_count - 1
                                        else f"middle {port_slot}") + " index")
            points.append((name, path, label))
    return points, clock_values, port_values


def read_ports(netlist, top):
    text = open(netlist).read()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        sys.exit(f"error: no module {top} in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    return [(direction, name, None if msb == "" else (int(msb), int(lsb)))
            for direction, msb, lsb, name in DECLARATION.findall(body)]


def write_frame(path, top, ports):
    names = [name for _, name, _ in ports]
    lines = [f"module {top}_frame ({', '.join(names)});"]
    for direction, name, width in ports:
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as frame:
        frame.write("\n".join(lines) + "\n")


def write_constraints(source, flat_path, model_path, free):
    """Both designs get the same port delays, with no driving cell and no reference pin inside the block. The flat
    design keeps the derates, and the model gets none, as the chip must time it. Ports set free lose their case
    analysis in both."""
    text = open(source).read().replace("\\\n", " ")
    lines = [line for line in text.splitlines() if not line.startswith("set_driving_cell")]
    for port in free:
        held = [line for line in lines if re.match(rf"set_case_analysis\s+\S+\s+\[get_ports\s+\{{?{re.escape(port)}\}}?\]", line)]
        if len(held) != 1:
            sys.exit(f"error: {source} holds {port} by {len(held)} case analysis lines, not one")
        lines.remove(held[0])
    lines = [REFERENCE.sub("", line) for line in lines]
    inside = [line for line in lines if re.search(r"\[get_(pins|cells|nets)\b", line)]
    if inside:
        sys.exit(f"error: {len(inside)} constraints name objects inside the block, such as: {inside[0][:100]}")
    derates = {side: float(value) for side, value in
               (GLOBAL_DERATE.match(line).groups() for line in lines if GLOBAL_DERATE.match(line))}
    if set(derates) != {"early", "late"}:
        sys.exit(f"error: {source} gives no global early and late derate for the flat design")
    with open(flat_path, "w") as flat:
        flat.write("\n".join(lines) + "\n")
    with open(model_path, "w") as model:
        model.write("\n".join(line for line in lines if "get_lib_cells" not in line
                              and not line.startswith("set_timing_derate")) + "\n")
    return derates


def run_timer(args, design, environment, log):
    env = dict(os.environ, CHECK_THREADS=str(args.threads), CHECK_CORNER=args.corner, CHECK_DESIGN=design,
               **environment)
    script = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "check_timing.tcl")
    command = shlex.split(args.timer) + [script]
    print(f"timing the {design} at {args.corner}: {' '.join(command)}", flush=True)
    with open(log, "w") as output:
        returncode = subprocess.call(command, env=env, stdout=output, stderr=subprocess.STDOUT)
    text = open(log).read()
    if returncode != 0 or "timing done" not in text:
        sys.exit(f"error: the timer exited with {returncode} on the {design}"
                 f"{'' if 'timing done' in text else ' before the end of its report'}, see {log}")
    slacks = {}
    for line in text.splitlines():
        match = PORT_LINE.match(line)
        if match:
            point, name, setup, hold = match.groups()
            try:
                slacks[(point or BASE, name)] = tuple(None if value == "none" else float(value) for value in (setup, hold))
            except ValueError:
                sys.exit(f"error: unreadable slack in {log}: {line}")
        elif line.startswith(("point ", "port ")) and not re.match(r"^point \S+ took \d+ ms$", line):
            sys.exit(f"error: unparsed line in {log}: {line}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=["slow", "typical", "fast"])
    parser.add_argument("--lib", required=True, help="timing model at the corner")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--spef", required=True, help="parasitics at the corner")
    parser.add_argument("--sdc", required=True, help="functional constraints of the hand-off")
    parser.add_argument("--top", default="falakro_agg")
    parser.add_argument("--design", help="design name for the known exceptions and the table, by default the top")
    parser.add_argument("--tolerance", type=float, default=3.0, help="most slack in ps that the model may add")
    parser.add_argument("--pessimism", type=float, default=3.0, help="most slack in ps that the model may take away")
    parser.add_argument("--timer", required=True, help="command that runs the Tcl script, the same for both designs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", help="table of differences by group and point, written as tab-separated values")
    parser.add_argument("--free", action="append", default=[],
                        help="port whose case analysis is taken out of the constraints, for both designs")
    parser.add_argument("--untimed", action="append", default=[],
                        help="port group that the constraints hold constant, so that neither design may time it")
    args = parser.parse_args()
    design = args.design or args.top
    unknown = set(args.untimed) - {label for label, _ in GROUPS}
    if unknown:
        sys.exit(f"error: no port group {', '.join(sorted(unknown))}")

    for path in (args.lib, args.lef, args.netlist, args.spef, args.sdc):
        if not os.path.exists(path):
            sys.exit(f"error: {path} does not exist")
    os.makedirs(args.work, exist_ok=True)
    work = lambda name: os.path.abspath(os.path.join(args.work, name))

    # List every bit of the checked ports
    ports = read_ports(args.netlist, args.top)
    bits = []
    directions = {}
    for direction, name, width in ports:
        if name in (INPUTS if direction == "input" else OUTPUTS):
            indexes = [None] if width is None else range(min(width), max(width) + 1)
            for index in indexes:
                bit = name if index is None else f"{name}[{index}]"
                bits.append(bit)
                directions[bit] = direction
    with open(work("ports.txt"), "w") as listing:
        listing.write("\n".join("{" + bit + "}" for bit in bits) + "\n")
    print(f"{len(bits)} port bits to compare", flush=True)

    # Sweep the index points of the model's own tables
    templates, arcs = read_model(args.lib)
    points, clock_values, port_values = write_points(templates, arcs, bits, directions, args.work)
    with open(work("points.txt"), "w") as listing:
        listing.write("\n".join(f"{name} {{{path}}}" for name, path, _ in points) + "\n")
    for clock, values in clock_values.items():
        print(f"{clock} transition points: {', '.join(f'{value:g}' for value in values)} ps")
    for direction, variable, unit in (("input", "transition", "ps"), ("output", "load", "fF")):
        chosen = [values for bit, values in port_values.items() if directions[bit] == direction]
        print(f"{direction} {variable} points: first {min(values[0] for values in chosen):g} to "
              f"{max(values[0] for values in chosen):g} {unit}, middle "
              f"{min(min(values[1:-1]) for values in chosen):g} to {max(max(values[1:-1]) for values in chosen):g} "
              f"{unit}, last {min(values[-1] for values in chosen):g} to {max(values[-1] for values in chosen):g} {unit}")
    untabled = [bit for bit in bits if bit not in port_values]
    if untabled:
        print(f"{len(untabled)} port bits without a table in the model keep the constraints' point: "
              f"{', '.join(untabled[:6])}{' and more' if len(untabled) > 6 else ''}")
    labels = [(BASE, "the constraints' own point: no transition at any input or clock, their output loads")]
    labels += [(name, label) for name, _, label in points]
    print(f"{len(labels)} points, each timed in both designs in one session a design", flush=True)

    write_frame(work("frame.v"), args.top, ports)
    derates = write_constraints(args.sdc, work("flat.sdc"), work("model.sdc"), args.free)
    if args.free:
        print(f"set free in both designs: {', '.join(args.free)}", flush=True)
    print(f"the netlist with the derates of the constraints (late {derates['late']:g}, early {derates['early']:g}), "
          "the model without derate", flush=True)

    common = {"CHECK_PORTS": work("ports.txt"), "CHECK_POINTS": work("points.txt")}
    flat = run_timer(args, "netlist", dict(common, CHECK_NETLIST=os.path.abspath(args.netlist), CHECK_TOP=args.top,
                                           CHECK_SDC=work("flat.sdc"), CHECK_SPEF=os.path.abspath(args.spef)),
                     work(f"flat_{args.corner}.log"))
    model = run_timer(args, "model", dict(common, CHECK_NETLIST=work("frame.v"), CHECK_TOP=f"{args.top}_frame",
                                          CHECK_LEF=os.path.abspath(args.lef), CHECK_LIB=os.path.abspath(args.lib),
                                          CHECK_SDC=work("model.sdc")),
                      work(f"model_{args.corner}.log"))

    # Compare the worst setup and hold slack of every port bit at every point; a positive difference is optimism
    failures = 0
    exceptions_seen = set()
    untimed_seen = set()
    rows = []
    print(f"model minus flat slack in ps at {args.corner}, lowest and highest of each group, setup | hold")
    print(f"{'point':6s} " + " ".join(f"{label:>27s}" for label, _ in GROUPS))
    for point, label in labels:
        cells = []
        for group_label, names in GROUPS:
            group = [bit for bit in bits if bit.split("[")[0] in names]
            spread = {}
            unpaired = []
            for bit in group:
                ours, theirs = flat.get((point, bit)), model.get((point, bit))
                if ours is None or theirs is None:
                    unpaired.append(f"{bit} not reported")
                    continue
                for index, check in enumerate(("setup", "hold")):
                    if ours[index] is None and theirs[index] is None:
                        continue
                    if ours[index] is None or theirs[index] is None:
                        unpaired.append(f"{bit} {check}: flat {ours[index]}, model {theirs[index]}")
                        continue
                    difference = (round(theirs[index] - ours[index], 2), bit)
                    low, high = spread.get(check, (difference, difference))
                    spread[check] = (min(low, difference), max(high, difference))
            if group_label in args.untimed:
                if unpaired or spread:
                    failures += 1
                    print(f"FAIL {point} {group_label}: held constant in this mode, yet timed: "
                          f"{unpaired[:3] or sorted(spread)}")
                else:
                    untimed_seen.add(group_label)
                cells.append("untimed in both".rjust(27))
                continue
            if unpaired or not spread:
                failures += 1
                print(f"FAIL {point} {group_label}: {len(unpaired)} checks in one design only {unpaired[:3]}")
            text = []
            for check in ("setup", "hold"):
                if check not in spread:
                    text.append("      -")
                    continue
                low, high = spread[check]
                good = high[0] <= args.tolerance and low[0] >= -args.pessimism
                key = (design, args.corner, group_label, point, check)
                if not good and key in KNOWN_EXCEPTIONS:
                    exceptions_seen.add(key)
                    print(f"KNOWN {point} {group_label} {check}: {low[0]:+.2f} ({low[1]}) to {high[0]:+.2f} ps "
                          f"({high[1]}), {KNOWN_EXCEPTIONS[key]}")
                elif not good:
                    failures += 1
                    print(f"FAIL {point} {group_label} {check}: model minus flat {low[0]:+.2f} ps ({low[1]}) to "
                          f"{high[0]:+.2f} ps ({high[1]}), outside -{args.pessimism:g} to +{args.tolerance:g} ps")
                largest = max((low, high), key=lambda item: abs(item[0]))
                text.append(f"{largest[0]:+7.2f}")
                rows.append((design, args.corner, point, label, group_label, check, low[0], low[1], high[0], high[1]))
            cells.append(" | ".join(text).rjust(27))
        print(f"{point:6s} " + " ".join(cells), flush=True)

    # A known exception that no longer shows is stale and must be taken out
    for key in KNOWN_EXCEPTIONS:
        if key[:2] == (design, args.corner) and key not in exceptions_seen:
            failures += 1
            print(f"FAIL known exception {key} is within the bound now or was not timed")

    if args.table:
        with open(args.table, "w") as table:
            table.write("design\tcorner\tpoint\tconditions\tgroup\tcheck\tlowest_ps\tlowest_port\thighest_ps\thighest_port\n")
            for row in rows:
                table.write("\t".join(str(value) for value in row) + "\n")
        print(f"wrote {args.table}")
    for point, label in labels:
        print(f"  {point}: {label}")
    if untimed_seen:
        print(f"held constant and untimed in both designs: {', '.join(label for label, _ in GROUPS if label in untimed_seen)}")
    print(f"timing model at {args.corner}: {len(labels)} points, {failures} failed, {len(exceptions_seen)} known "
          f"exceptions; the model may give {args.tolerance:.1f} ps more slack and {args.pessimism:.1f} ps less than the "
          "flat design at each point")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
