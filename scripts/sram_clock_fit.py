#!/usr/bin/env python3
"""SRAM clock fit after the ECO

Compares each SRAM clock pin's arrival as the size trim predicted it on the detailed route, with every chosen cell in
place, with its arrival on the ECO's wires with the cells that the ECO placed, at SS and FF, and counts the pins
outside their bank's window.
"""

import argparse
import glob
import os
import re
import sys

BANK = re.compile(r"^g_bank\[(\d+)\]")
HEADER = ["kind", "name", "gate", "gate_master", "buffer", "buffer_master", "arrival_ps"]
CORNERS = (("slow", "SS"), ("fast", "FF"))


def read_run(folder, corner):
    """Register arrivals by bank and SRAM pin arrivals by pin and cells, from one trim run's tables"""
    paths = sorted(glob.glob(os.path.join(folder, f"confirm_{corner}_*.tsv")))
    if not paths:
        sys.exit(f"error: no {corner} tables in {folder}")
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
                match = BANK.match(name)
                if not match:
                    sys.exit(f"error: {path}:{number} names no bank")
                if kind == "register":
                    registers.setdefault(match.group(1), []).append(arrival)
                elif kind == "sram":
                    pins.setdefault(name, {})[(gate_master, buffer_master)] = (gate, buffer, arrival)
                elif kind not in ("low", "high"):
                    sys.exit(f"error: {path}:{number} has an unknown kind {kind}")
    if not registers or not pins:
        sys.exit(f"error: the {corner} tables of {folder} hold no registers or no SRAM pins")
    return registers, pins


def read_masters(path):
    """Master of every instance, from a swap list or the components of a DEF"""
    masters = {}
    if path.endswith(".tsv"):
        with open(path) as table:
            if table.readline().rstrip("\n") != "instance\tmaster":
                sys.exit(f"error: {path} is not a swap list")
            for line in table:
                instance, master = line.rstrip("\n").split("\t")
                masters[instance] = master
    else:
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
        sys.exit(f"error: no instances in {path}")
    return masters


def arrival_with(pins, pin, masters, where):
    """Arrival of a pin with the gate and buffer masters that a layout or swap list gives"""
    for (gate_master, buffer_master), (gate, buffer, arrival) in pins[pin].items():
        if masters.get(gate) == gate_master and masters.get(buffer) == buffer_master:
            return gate_master, buffer_master, arrival
    sys.exit(f"error: {where} has no arrival of {pin} with the cells that it names")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--predicted", required=True, help="size trim run on the detailed route, with its swaps.tsv")
    parser.add_argument("--routed", required=True, help="timing of the ECO's layout with its own cells")
    parser.add_argument("--layout", required=True, help="ECO DEF")
    parser.add_argument("--early", type=float, default=1.0, help="ps by which a pin may lead its bank's earliest register")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    chosen = read_masters(os.path.join(args.predicted, "swaps.tsv"))
    placed = read_masters(args.layout)
    rows = []
    largest = {label: 0.0 for _, label in CORNERS}
    outside = 0
    print("comparing the size trim's prediction on the detailed route with the ECO's layout", flush=True)
    runs = {corner: (read_run(args.predicted, corner), read_run(args.routed, corner)) for corner, _ in CORNERS}
    pins = sorted(runs["slow"][0][1])
    for pin in pins:
        bank = BANK.match(pin).group(1)
        fields = [pin]
        miss = 0.0
        for corner, label in CORNERS:
            (predicted_registers, predicted_pins), (routed_registers, routed_pins) = runs[corner]
            if pin not in routed_pins:
                sys.exit(f"error: the ECO's {corner} tables have no arrival of {pin}")
            gate_master, buffer_master, predicted = arrival_with(predicted_pins, pin, chosen, "the size trim")
            placed_gate, placed_buffer, routed = arrival_with(routed_pins, pin, placed, "the timing of the ECO's layout")
            if (placed_gate, placed_buffer) != (gate_master, buffer_master):
                sys.exit(f"error: the ECO's layout has {placed_gate} and {placed_buffer} at {pin}, "
                         f"the size trim chose {gate_master} and {buffer_master}")
            low = min(routed_registers[bank])
            high = max(routed_registers[bank])
            difference = routed - predicted
            largest[label] = max(largest[label], abs(difference))
            miss += max(0.0, routed - high) + max(0.0, low - args.early - routed)
            fields += [f"{predicted:.2f}", f"{routed:.2f}", f"{difference:+.2f}", f"{low:.2f}", f"{high:.2f}"]
            if corner == "slow":
                fields[1:1] = [gate_master, buffer_master]
        outside += miss > 0
        fields.append(f"{miss:.2f}")
        rows.append(fields)
        print(f"{pin:38s} SS {fields[3]} -> {fields[4]} ({fields[5]}) in {fields[6]} to {fields[7]}, "
              f"FF {fields[8]} -> {fields[9]} ({fields[10]}) in {fields[11]} to {fields[12]}, {fields[13]} ps outside")

    with open(args.out, "w") as table:
        table.write("\t".join(["pin", "gate_master", "buffer_master"]
                              + [f"{label.lower()}_{field}" for _, label in CORNERS
                                 for field in ("predicted_ps", "routed_ps", "difference_ps", "low_ps", "high_ps")]
                              + ["outside_ps"]) + "\n")
        for fields in rows:
            table.write("\t".join(fields) + "\n")
    print(f"largest difference SS {largest['SS']:.2f} ps, FF {largest['FF']:.2f} ps over {len(rows)} SRAM clock pins, "
          f"{outside} outside their bank's window with the ECO's cells; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
