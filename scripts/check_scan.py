#!/usr/bin/env python3
"""Scan shift simulation of every chain"""

import argparse
import csv
import os
import re
import sys
from collections import Counter

import simulation

CHAINS = 16


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched, placed or final netlist")
    parser.add_argument("--chains", required=True, help="chain table written by the stitch")
    parser.add_argument("--simulator", required=True, help="command template with {top}, {files} and {seed}")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the testbench, which picks the top by it")
    parser.add_argument("--include", action="append", default=[], help="include folder of the RTL")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # Take each chain's length from the stitch's table
    if not os.path.exists(args.chains):
        sys.exit(f"error: {args.chains} is missing")
    with open(args.chains) as table:
        lengths = Counter(int(row["chain"]) for row in csv.DictReader(table, delimiter="\t"))
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"error: {args.chains} holds chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    print(f"{args.chains}: {sum(lengths.values())} flops in {len(lengths)} chains, "
          f"{min(lengths.values())} to {max(lengths.values())} long")

    # Simulate the netlist with the kit's cells and the SRAM model
    netlist = f"{args.work}/netlist.v"
    simulation.prepare_netlist(args.netlist, netlist)
    files = simulation.cell_models() + [simulation.SRAM_MODEL, netlist, "tb/scan_shift_tb.sv"]
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    code, lines, seconds = simulation.run(args.simulator, "scan_shift_tb", files, plusargs,
                                          args.work, "scan_shift", seed=args.seed,
                                          defines=args.define)

    # Judge from the testbench's own lines
    results = {}
    for line in lines:
        match = re.match(r"SCAN chain (\d+) length (\d+) inverting (\d) compared (\d+) errors (\d+)", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    verdict = [line for line in lines if line.startswith("SCAN ") and line.split()[1] in ("PASS", "FAIL")]
    broken = [chain for chain, (_, _, compared, errors) in results.items() if errors or compared < lengths[chain]]
    total = sum(lengths.values())

    print(f"scan shift: {len(results)} of {CHAINS} chains reported, {len(broken)} broken {broken}, "
          f"{total} flops, {seconds:.1f} s")
    if code != 0 or len(results) != CHAINS or broken or verdict != ["SCAN PASS"]:
        print("scan shift check failed")
        sys.exit(1)
    print("scan shift check passed")


if __name__ == "__main__":
    main()
