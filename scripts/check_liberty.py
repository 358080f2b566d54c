#!/usr/bin/env python3
"""Timing model against the flat design's port paths at one corner"""

import argparse
import os
import re
import shlex
import subprocess
import sys

# Ports whose paths the model must give, by name
INPUTS = ("row_data", "row_valid", "drain_tready", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata")
OUTPUTS = ("row_ready", "drain_tvalid", "drain_tdata", "drain_tlast", "apb_prdata", "apb_pready", "apb_pslverr")
GROUPS = [
    ("row inputs", ("row_data", "row_valid")),
    ("drain_tready", ("drain_tready",)),
    ("APB inputs", ("apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata")),
    ("row_ready", ("row_ready",)),
    ("drain outputs", ("drain_tvalid", "drain_tdata", "drain_tlast")),
    ("APB outputs", ("apb_prdata", "apb_pready", "apb_pslverr")),
]

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.M)
REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]*\}\]")
PORT_LINE = re.compile(r"^port (\S+) setup (\S+) hold (\S+)$")
GLOBAL_DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$")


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


def write_constraints(source, flat_path, model_path):
    """Both designs get the same port delays, with no driving cell and no reference pin inside the block. The flat
    design keeps the derates, and the model gets none, as the chip must time it."""
    text = open(source).read().replace("\\\n", " ")
    lines = [line for line in text.splitlines() if not line.startswith("set_driving_cell")]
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
            name, setup, hold = match.groups()
            try:
                slacks[name] = tuple(None if value == "none" else float(value) for value in (setup, hold))
            except ValueError:
                sys.exit(f"error: unreadable slack in {log}: {line}")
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
    parser.add_argument("--tolerance", type=float, default=3.0, help="most slack in ps that the model may add")
    parser.add_argument("--pessimism", type=float, default=3.0, help="most slack in ps that the model may take away")
    parser.add_argument("--timer", required=True, help="command that runs the Tcl script, the same for both designs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for path in (args.lib, args.lef, args.netlist, args.spef, args.sdc):
        if not os.path.exists(path):
            sys.exit(f"error: {path} does not exist")
    os.makedirs(args.work, exist_ok=True)
    work = lambda name: os.path.abspath(os.path.join(args.work, name))

    # List every bit of the checked ports
    ports = read_ports(args.netlist, args.top)
    bits = []
    for direction, name, width in ports:
        if name in (INPUTS if direction == "input" else OUTPUTS):
            indexes = [None] if width is None else range(min(width), max(width) + 1)
            bits += [name if index is None else f"{name}[{index}]" for index in indexes]
    with open(work("ports.txt"), "w") as listing:
        listing.write("\n".join("{" + bit + "}" for bit in bits) + "\n")
    print(f"{len(bits)} port bits to compare", flush=True)

    write_frame(work("frame.v"), args.top, ports)
    derates = write_constraints(args.sdc, work("flat.sdc"), work("model.sdc"))
    print(f"the netlist with the derates of the constraints (late {derates['late']:g}, early {derates['early']:g}), "
          "the model without derate", flush=True)

    flat = run_timer(args, "netlist", {"CHECK_NETLIST": os.path.abspath(args.netlist), "CHECK_TOP": args.top,
                                       "CHECK_SDC": work("flat.sdc"), "CHECK_SPEF": os.path.abspath(args.spef),
                                       "CHECK_PORTS": work("ports.txt")}, work(f"flat_{args.corner}.log"))
    model = run_timer(args, "model", {"CHECK_NETLIST": work("frame.v"), "CHECK_TOP": f"{args.top}_frame",
                                      "CHECK_LEF": os.path.abspath(args.lef), "CHECK_LIB": os.path.abspath(args.lib),
                                      "CHECK_SDC": work("model.sdc"), "CHECK_PORTS": work("ports.txt")},
                      work(f"model_{args.corner}.log"))

    # Compare the worst setup and hold slack of every port bit; a positive difference is optimism of the model
    failures = 0
    for label, names in GROUPS:
        group = [bit for bit in bits if bit.split("[")[0] in names]
        spread = {}
        unpaired = []
        unreached = 0
        for bit in group:
            if bit not in flat or bit not in model:
                unpaired.append(f"{bit} not reported")
                continue
            for index, check in enumerate(("setup", "hold")):
                ours, theirs = flat[bit][index], model[bit][index]
                if ours is None and theirs is None:
                    unreached += 1
                elif ours is None or theirs is None:
                    unpaired.append(f"{bit} {check}: flat {ours}, model {theirs}")
                else:
                    low, high = spread.get(check, ((theirs - ours, bit), (theirs - ours, bit)))
                    spread[check] = (min(low, (theirs - ours, bit)), max(high, (theirs - ours, bit)))
        for check, (low, high) in spread.items():
            good = high[0] <= args.tolerance and low[0] >= -args.pessimism
            failures += not good
            print(f"{'ok  ' if good else 'FAIL'} {label:13s} {check:5s} model minus flat {low[0]:+7.2f} ps ({low[1]}) "
                  f"to {high[0]:+7.2f} ps ({high[1]})", flush=True)
        if unpaired or not spread:
            failures += 1
            print(f"FAIL {label:13s} {len(unpaired)} checks in one design only {unpaired[:3]}")
        if unreached:
            print(f"     {label:13s} {unreached} checks without a path in either design")

    print(f"timing model at {args.corner}: {failures} failed; the model may give {args.tolerance:.1f} ps more slack "
          f"and {args.pessimism:.1f} ps less than the flat design")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
