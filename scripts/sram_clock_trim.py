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


def run_corners(args):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sram_clock_trim.tcl")
    jobs = []
    for corner in ("slow", "fast"):
        print(f"timing {corner} with every pair of {'sizes and flavors' if args.sizes else 'flavors'} "
              f"in {args.parts} parts", flush=True)
        for part in range(args.parts):
            table = os.path.join(args.out, f"trim_{corner}_{part}.tsv")
            if os.path.exists(table):
                os.remove(table)
            env = dict(os.environ, TRIM_CORNER=corner, TRIM_DEF=args.layout, TRIM_SDC=args.sdc, TRIM_OUT=table,
                       TRIM_SIZES="1" if args.sizes else "0", TRIM_PART=str(part), TRIM_PARTS=str(args.parts))
            log = open(os.path.join(args.out, f"trim_{corner}_{part}.log"), "w")
            process = subprocess.Popen(shlex.split(args.timer) + [script], env=env, stdout=log, stderr=subprocess.STDOUT)
            jobs.append((corner, part, process, table))
    tables = {}
    for corner, part, process, table in jobs:
        if process.wait() != 0 or not os.path.exists(table):
            sys.exit(f"error: the timer failed at {corner}, part {part}, see {args.out}/trim_{corner}_{part}.log")
        tables.setdefault(corner, []).append(table)
    return tables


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
    parser.add_argument("--out", required=True, help="folder for the tables and the swap list")
    args = parser.parse_args()
    if not os.path.exists(args.layout):
        sys.exit(f"error: {args.layout} does not exist")
    args.layout = os.path.abspath(args.layout)
    args.sdc = os.path.abspath(args.sdc)
    os.makedirs(args.out, exist_ok=True)

    tables = {corner: read_tables(paths) for corner, paths in run_corners(args).items()}
    slow_pins = tables["slow"][1]
    if set(slow_pins) != set(tables["fast"][1]):
        sys.exit("error: the corners list different SRAM pins")

    swaps = []
    misses = 0
    outside_pins = []
    for pin in sorted(slow_pins):
        bank = BANK.match(pin).group(1)
        best = None
        for choice in slow_pins[pin]:
            outside = 0.0
            early = 0.0
            offset = 0.0
            arrivals = []
            for corner in ("slow", "fast"):
                registers, pins = tables[corner]
                if choice not in pins[pin]:
                    sys.exit(f"error: {pin} has no arrival for {choice} at {corner}")
                arrival = pins[pin][choice]
                low, high = min(registers[bank]), max(registers[bank])
                outside += max(0.0, arrival - high) + max(0.0, low - args.early - arrival)
                early += max(0.0, low - arrival)
                offset += abs(arrival - (low + args.target * (high - low)))
                arrivals.append((arrival, low, high))
            key = (round(outside, 2), round(early, 2), offset)
            if best is None or key < best[0]:
                best = (key, choice, arrivals)
        (outside, early, _), (gate, gate_master, buffer, buffer_master), arrivals = best
        misses += outside > 0
        if outside > 0:
            outside_pins.append(pin)
        swaps += [(gate, gate_master), (buffer, buffer_master)]
        spans = ", ".join(f"{corner} {a:.1f} in {low:.1f} to {high:.1f}"
                          for corner, (a, low, high) in zip(("SS", "FF"), arrivals))
        print(f"{pin:38s} {gate_master:20s} {buffer_master:20s} {spans}, {outside:.2f} ps outside, {early:.2f} ps early")

    with open(os.path.join(args.out, "swaps.tsv"), "w") as file:
        file.write("instance\tmaster\n")
        for instance, master in swaps:
            file.write(f"{instance}\t{master}\n")
    with open(os.path.join(args.out, "outside.txt"), "w") as file:
        file.writelines(f"{pin}\n" for pin in outside_pins)
    print(f"wrote {len(swaps)} cells to {os.path.join(args.out, 'swaps.tsv')}, "
          f"{misses} SRAM clock pins left outside their bank's registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
