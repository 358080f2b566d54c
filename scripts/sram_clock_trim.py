#!/usr/bin/env python3
"""SRAM clock trim

Times the routed layout at SS and FF with the skew report's timer, trying every pair of flavors on the SRAM port gates
and their buffers (or, with --sizes, every pair of the flow settings' sizes in each flavor), and writes for each SRAM clock
pin the pair that puts it inside its bank's register spread at both corners, as near the target share of the spread as
it can. A flavor keeps a cell's size, so the wires stay as routed; a new size needs placing and routing again.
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
                       TRIM_SIZES="1" if args.sizes else "0", TRIM_PART=str(part), TRIM_PARTS=str(args.parts),
                       TRIM_ONLY=" ".join(args.only or []))
            log = open(os.path.join(args.out, f"trim_{corner}_{part}.log"), "w")
            process = subprocess.Popen(shlex.split(args.timer) + [script], env=env, stdout=log, stderr=subprocess.STDOUT)
            jobs.append((corner, part, process, table))
    tables = {}
    for corner, part, process, table in jobs:
        if process.wait() != 0 or not os.path.exists(table):
            sys.exit(f"error: the timer failed at {corner}, part {part}, see {args.out}/trim_{corner}_{part}.log")
        tables.setdefault(corner, []).append(table)
    return tables


def read_tables(paths, spreads):
    registers = {}
    pins = {}
    extremes = {}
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
                elif kind in ("low", "high"):
                    extremes.setdefault((name, (gate, gate_master, buffer, buffer_master)), {})[kind] = arrival
                else:
                    sys.exit(f"error: {path}:{number} has an unknown kind {kind}")
    if not registers or not pins:
        sys.exit(f"error: {' '.join(paths)} hold no registers or no SRAM pins")
    for key, extreme in extremes.items():
        if set(extreme) != {"low", "high"}:
            sys.exit(f"error: {' '.join(paths)} give {key[0]} only a {' '.join(extreme)} register arrival")
        spreads[key] = (extreme["low"], extreme["high"])
    return registers, pins


def read_cells(table, masters):
    """Port gate and buffer of each SRAM clock pin, from the candidates' rows"""
    cells = {}
    for pin, choices in table[1].items():
        gate, _, buffer, _ = next(iter(choices))
        for instance in (gate, buffer):
            if instance not in masters:
                sys.exit(f"error: {instance} is not in the layout")
        cells[pin] = (gate, buffer)
    return cells


def layout_masters(path):
    """Master of every component of a DEF, by instance name without escapes"""
    masters = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters[match.group(1).replace("\\", "")] = match.group(2)
    if not masters:
        sys.exit(f"error: no components in {path}")
    return masters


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
    parser.add_argument("--only", help="file of the SRAM clock pins to resize; every other pin keeps the layout's cells, "
                        "and each candidate is judged against its bank's registers as timed with it")
    parser.add_argument("--out", required=True, help="folder for the tables and the swap list")
    args = parser.parse_args()
    if not os.path.exists(args.layout):
        sys.exit(f"error: {args.layout} does not exist")
    args.layout = os.path.abspath(args.layout)
    args.sdc = os.path.abspath(args.sdc)
    os.makedirs(args.out, exist_ok=True)

    if args.only:
        args.only = [line.strip() for line in open(args.only) if line.strip()]
        if not args.only:
            sys.exit("error: no SRAM clock pin to resize")
    spreads = {}
    tables = {}
    for corner, paths in run_corners(args).items():
        spreads[corner] = {}
        tables[corner] = read_tables(paths, spreads[corner])
    slow_registers, slow_pins = tables["slow"]
    if set(slow_pins) != set(tables["fast"][1]):
        sys.exit("error: the corners list different SRAM pins")

    swaps = []
    misses = 0
    outside_pins = []
    if args.only:
        current = layout_masters(args.layout)
        cells = read_cells(tables["slow"], current)
        for pin in sorted(set(cells) - set(args.only)):
            for instance in cells[pin]:
                swaps.append((instance, current[instance]))
        print(f"{len(cells) - len(args.only)} SRAM clock pins keep the layout's cells")
    for pin in sorted(args.only or slow_pins):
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
                low, high = spreads[corner].get((pin, choice), (min(registers[bank]), max(registers[bank])))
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
