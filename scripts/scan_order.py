#!/usr/bin/env python3
"""Scan chain order of a layout

Follows every chain of a DEF from its scan_in port to its scan_out port through the flops' scan inputs, and buffers
and inverters between them, and compares the order with the stitching table. It writes the order for the hand-off,
or checks an order written before against the layout.
"""

import argparse
import csv
import sys
from collections import defaultdict

from check_floorplan import OUTPUT_PINS, Def

HEADER = ["chain", "position", "flop", "clock", "scan_in", "scan_out"]

# Cells that carry a scan path unchanged or inverted: buffers, hold delay cells and inverters
PASSING = ("BUF", "HB", "INV")


def trace_net(layout, net, port=None):
    """Follow a net back through buffers, delay cells and pairs of inverters to the flop or port that drives it"""
    inverted = False
    for _ in range(60):
        drivers = [(i, p) for i, p in layout.nets.get(net, []) if (i == "PIN" and p != port) or p in OUTPUT_PINS]
        if len(drivers) != 1:
            return None
        inst, pin = drivers[0]
        if inst == "PIN":
            return None if inverted else ("PIN", pin)
        master = layout.components[inst][0]
        if master.startswith("INV"):
            inverted = not inverted
        elif not master.startswith(PASSING) and not inst.startswith("scan_out_gate_"):
            return None if inverted else (inst, pin)
        net = layout.pin_nets.get((inst, "A"))
    return None


def read_table(path):
    """Chains of the stitching table, each a list of flops and their clocks in shift order"""
    chains = defaultdict(list)
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            chains[int(row["chain"])].append((int(row["position"]), row["instance"].replace("\\", ""), row["clock"]))
    if not chains:
        sys.exit(f"error: no chains in {path}")
    return {chain: [(flop, clock) for _, flop, clock in sorted(flops)] for chain, flops in chains.items()}


def trace_chain(layout, chain):
    """Flops of one chain in the layout, from scan_in to scan_out, or None where a link is broken"""
    port = f"scan_out[{chain}]"
    nets = [net for net, pins in layout.nets.items() if ("PIN", port) in pins]
    if len(nets) != 1:
        return None
    driver = trace_net(layout, nets[0], port)
    flops = []
    while driver is not None and driver[0] != "PIN":
        flop, pin = driver
        if pin != "QN" or flop in flops:
            return None
        flops.append(flop)
        driver = trace_net(layout, layout.pin_nets.get((flop, "SI")))
    if driver != ("PIN", f"scan_in[{chain}]"):
        return None
    return [flop.replace("\\", "") for flop in reversed(flops)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("--chains", required=True, help="stitching table of the flow")
    parser.add_argument("--out", help="order to write")
    parser.add_argument("--check", help="order written before, to compare with the layout")
    args = parser.parse_args()
    if bool(args.out) == bool(args.check):
        sys.exit("error: give --out or --check")

    table = read_table(args.chains)
    print(f"reading {args.layout}", flush=True)
    layout = Def(args.layout)
    rows = []
    failures = 0
    for chain in sorted(table):
        traced = trace_chain(layout, chain)
        wanted = [flop for flop, _ in table[chain]]
        if traced is None:
            print(f"FAIL chain {chain}: no unbroken path from scan_in[{chain}] to scan_out[{chain}]")
            failures += 1
        elif traced != wanted:
            first = next((index for index, (a, b) in enumerate(zip(traced, wanted)) if a != b), min(len(traced), len(wanted)))
            print(f"FAIL chain {chain}: the layout's order leaves the stitching table at position {first}")
            failures += 1
        else:
            print(f"ok   chain {chain}: {len(traced)} flops from scan_in[{chain}] to scan_out[{chain}]")
        for position, (flop, clock) in enumerate(table[chain]):
            rows.append([str(chain), str(position), flop, clock, f"scan_in[{chain}]", f"scan_out[{chain}]"])

    if args.check:
        try:
            with open(args.check) as file:
                written = list(csv.reader(file))
        except OSError as error:
            written = []
            print(f"FAIL {args.check} cannot be read: {error}")
        if not written or written[0] != HEADER:
            print(f"FAIL {args.check} has no header {','.join(HEADER)}")
            failures += 1
        elif written[1:] != rows:
            print(f"FAIL {args.check} differs from the layout's chains")
            failures += 1
        else:
            print(f"ok   {args.check} gives the layout's {len(table)} chains, {len(rows)} flops")
    if failures:
        print(f"{failures} scan order checks failed")
        return 1
    if args.out:
        with open(args.out, "w", newline="") as file:
            writer = csv.writer(file, lineterminator="\n")
            writer.writerow(HEADER)
            writer.writerows(rows)
        print(f"wrote {args.out}, {len(table)} chains and {len(rows)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
