#!/usr/bin/env python3
"""SRAM clock trim

Times the routed layout at SS and FF with the skew report's timer, trying every pair of flavors on the SRAM port gates
and their buffers (or, with --sizes, every pair of the flow settings' sizes in each flavor, a port gate only among the
sizes with its own clock pin), and writes for each SRAM clock pin the pair that puts it inside its bank's register
spread at both corners, as near the target share of the spread as it can. A flavor keeps a cell's size, so the wires
stay as routed. A new size fits in the room kept beside the cell, and only the cell's own nets are routed again.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

BANK = re.compile(r"^g_bank\[(\d+)\]")
HEADER = ["kind", "name", "gate", "gate_master", "buffer", "buffer_master", "arrival_ps"]


def run_corners(args, prefix="trim", parts=None, confirm=""):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sram_clock_trim.tcl")
    parts = parts or args.parts
    what = "the chosen cells" if confirm else f"every pair of {'sizes and flavors' if args.sizes else 'flavors'}"
    jobs = []
    for corner in ("slow", "fast"):
        print(f"timing {corner} with {what} in {parts} parts", flush=True)
        for part in range(parts):
            table = os.path.join(args.out, f"{prefix}_{corner}_{part}.tsv")
            if os.path.exists(table):
                os.remove(table)
            env = dict(os.environ, TRIM_CORNER=corner, TRIM_DEF=args.layout, TRIM_SDC=args.sdc, TRIM_OUT=table,
                       TRIM_SIZES="1" if args.sizes else "0", TRIM_PART=str(part), TRIM_PARTS=str(parts),
                       TRIM_CONFIRM=confirm)
            log = open(os.path.join(args.out, f"{prefix}_{corner}_{part}.log"), "w")
            process = subprocess.Popen(shlex.split(args.timer) + [script], env=env, stdout=log, stderr=subprocess.STDOUT)
            jobs.append((corner, part, process, table))
    tables = {}
    for corner, part, process, table in jobs:
        if process.wait() != 0 or not os.path.exists(table):
            sys.exit(f"error: the timer failed at {corner}, part {part}, see {args.out}/{prefix}_{corner}_{part}.log")
        tables.setdefault(corner, []).append(table)
    return {corner: read_tables(paths) for corner, paths in tables.items()}


def choose(pin, candidates, windows, early, target):
    """Best pair of a pin: least time outside its bank's registers at both corners, then least early, then nearest the
    target share of the spread. Candidates map each pair to its arrival at each corner, windows give each corner's
    earliest and latest register."""
    best = None
    for choice, arrivals in candidates.items():
        outside = 0.0
        lead = 0.0
        offset = 0.0
        for corner in ("slow", "fast"):
            arrival = arrivals[corner]
            low, high = windows[corner]
            outside += max(0.0, arrival - high) + max(0.0, low - early - arrival)
            lead += max(0.0, low - arrival)
            offset += abs(arrival - (low + target * (high - low)))
        key = (round(outside, 2), round(lead, 2), offset)
        if best is None or key < best[0]:
            best = (key, choice)
    return best[1]


def write_swaps(path, chosen):
    with open(path, "w") as file:
        file.write("instance\tmaster\n")
        for pin in sorted(chosen):
            gate, gate_master, buffer, buffer_master = chosen[pin]
            file.write(f"{gate}\t{gate_master}\n{buffer}\t{buffer_master}\n")


def read_tables(paths):
    registers = {}
    pins = {}
    for path in paths:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != HEADER:
                sys.exit(f"error: {path} has an unknown header {header}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(HEADER):
                    sys.exit(f"error: {path}:{number} has {len(fields)} fields")
                kind, name, gate, gate_master, buffer, buffer_master, arrival = fields
                try:
                    arrival = float(arrival)
                except ValueError:
                    sys.exit(f"error: {path}:{number} has no arrival")
                if abs(arrival) > 1e6:
                    sys.exit(f"error: {name} is not reached by the clock in {path}")
                match = BANK.match(name)
                if not match:
                    sys.exit(f"error: {path}:{number} names no bank")
                if kind == "register":
                    registers.setdefault(match.group(1), []).append(arrival)
                elif kind == "sram":
                    pins.setdefault(name, {})[(gate, gate_master, buffer, buffer_master)] = arrival
                else:
                    sys.exit(f"error: {path}:{number} has an unknown kind {kind}")
    if not registers or not pins:
        sys.exit(f"error: {' '.join(paths)} hold no registers or no SRAM pins")
    return registers, pins


def layout_cells(path):
    """SRAM port gates and clock buffers of a DEF with their masters, as a swap list keeps them"""
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                if re.match(r"^sram_clock_\d+_(read|write)$", name) or re.search(r"\.u_sram\.u_(read|write)_gate\.u_icg$", name):
                    cells[name] = match.group(2)
    if not cells:
        sys.exit(f"error: no SRAM clock cells in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="routed DEF")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--timer", default="openroad -no_splash -exit")
    parser.add_argument("--target", type=float, default=0.5, help="share of the bank's register spread to aim at")
    parser.add_argument("--early", type=float, default=1.0,
                        help="ps by which a pin may lead its bank's earliest register, as the skew report allows")
    parser.add_argument("--sizes", action="store_true", help="try the flow settings' sizes, each pair in one flavor")
    parser.add_argument("--parts", type=int, default=1, help="timer runs at each corner, each with a share of the pairs")
    parser.add_argument("--as-placed", action="store_true", help="only time the layout's own cells")
    parser.add_argument("--out", required=True, help="folder for the tables and the swap list")
    args = parser.parse_args()
    if not os.path.exists(args.layout):
        sys.exit(f"error: {args.layout} does not exist")
    args.layout = os.path.abspath(args.layout)
    args.sdc = os.path.abspath(args.sdc)
    os.makedirs(args.out, exist_ok=True)

    # Time the layout's own cells alone
    if args.as_placed:
        placed = os.path.join(args.out, "placed.tsv")
        with open(placed, "w") as file:
            file.write("instance\tmaster\n")
            file.writelines(f"{name}\t{master}\n" for name, master in sorted(layout_cells(args.layout).items()))
        run_corners(args, prefix="confirm", parts=1, confirm=placed)
        print(f"timed the layout's SRAM clock cells into {args.out}")
        return 0

    tables = run_corners(args)
    pins = tables["slow"][1]
    if set(pins) != set(tables["fast"][1]):
        sys.exit("error: the corners list different SRAM pins")

    def windows(registers, pin):
        bank = BANK.match(pin).group(1)
        return {corner: (min(registers[corner][bank]), max(registers[corner][bank])) for corner in registers}

    def arrivals(pin, choice, shift=None):
        values = {}
        for corner in ("slow", "fast"):
            if choice not in tables[corner][1][pin]:
                sys.exit(f"error: {pin} has no arrival for {choice} at {corner}")
            values[corner] = tables[corner][1][pin][choice] + (shift[corner] if shift else 0.0)
        return values

    # Choose each pin's pair against its bank's registers as timed with the layout's cells
    registers = {corner: tables[corner][0] for corner in tables}
    chosen = {pin: choose(pin, {choice: arrivals(pin, choice) for choice in pins[pin]}, windows(registers, pin),
                          args.early, args.target) for pin in pins}

    # Time the choice as a whole, since a port gate's clock pin loads its bank's clock net and moves its registers.
    # Choose again for the pins left outside, against the registers so timed and with each candidate moved by what
    # its pin moved, and time the choice again, up to three times.
    swaps_path = os.path.join(args.out, "swaps.tsv")
    for attempt in range(1, 4):
        write_swaps(swaps_path, chosen)
        confirmed = run_corners(args, prefix="confirm", parts=1, confirm=swaps_path)
        registers = {corner: confirmed[corner][0] for corner in confirmed}
        outside_pins = []
        for pin, choice in chosen.items():
            window = windows(registers, pin)
            if any(confirmed[corner][1][pin][choice] > window[corner][1]
                   or confirmed[corner][1][pin][choice] < window[corner][0] - args.early for corner in confirmed):
                outside_pins.append(pin)
        print(f"choice {attempt} timed as a whole: {len(outside_pins)} SRAM clock pins outside their bank's registers",
              flush=True)
        if not outside_pins or attempt == 3:
            break
        for pin in outside_pins:
            shift = {corner: confirmed[corner][1][pin][chosen[pin]] - tables[corner][1][pin][chosen[pin]]
                     for corner in confirmed}
            chosen[pin] = choose(pin, {choice: arrivals(pin, choice, shift) for choice in pins[pin]},
                                 windows(registers, pin), args.early, args.target)

    # Report each pin as the last timing of the whole choice gives it
    for pin in sorted(chosen):
        gate, gate_master, buffer, buffer_master = chosen[pin]
        spans = []
        outside = 0.0
        early = 0.0
        for corner, label in (("slow", "SS"), ("fast", "FF")):
            arrival = confirmed[corner][1][pin][chosen[pin]]
            low, high = windows(registers, pin)[corner]
            outside += max(0.0, arrival - high) + max(0.0, low - args.early - arrival)
            early += max(0.0, low - arrival)
            spans.append(f"{label} {arrival:.1f} in {low:.1f} to {high:.1f}")
        print(f"{pin:38s} {gate_master:20s} {buffer_master:20s} {', '.join(spans)}, {outside:.2f} ps outside, "
              f"{early:.2f} ps early")
    with open(os.path.join(args.out, "outside.txt"), "w") as file:
        file.writelines(f"{pin}\n" for pin in sorted(outside_pins))
    print(f"wrote {2 * len(chosen)} cells to {swaps_path}, "
          f"{len(outside_pins)} SRAM clock pins left outside their bank's registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
