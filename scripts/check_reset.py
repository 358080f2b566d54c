#!/usr/bin/env python3
"""Four-state reset simulation of the RTL and the netlist"""

import argparse
import re
import sys

import simulation


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, package first")
    parser.add_argument("--netlist", help="netlist to check after the RTL")
    parser.add_argument("--simulator", required=True, help="command template with {top}, {files} and {seed}")
    parser.add_argument("--work", default="build/checks/reset")
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the testbench, which picks the top by it")
    parser.add_argument("--include", action="append", default=[], help="include folder of the RTL")
    args = parser.parse_args()

    # Give the RTL's clock gate the kit's cell model and the SRAM the project's
    designs = [("rtl", simulation.cell_models() + [simulation.SRAM_MODEL] + args.rtl)]
    if args.netlist:
        netlist = f"{args.work}/netlist.v"
        simulation.prepare_netlist(args.netlist, netlist)
        designs.append(("netlist", simulation.cell_models() + [simulation.SRAM_MODEL, netlist]))

    failures = 0
    for name, files in designs:
        code, lines, seconds = simulation.run(args.simulator, "reset_check_tb", files + ["tb/reset_check_tb.sv"],
                                              [], args.work, f"reset_{name}",
                                              defines=args.define, includes=args.include)
        counts = [re.match(r"RESET samples (\d+) unknown (\d+)", line) for line in lines]
        counts = [match for match in counts if match]
        verdict = [line for line in lines if line in ("RESET PASS", "RESET FAIL")]
        if code == 0 and len(counts) == 1 and verdict == ["RESET PASS"]:
            print(f"reset {name}: {counts[0].group(1)} samples, no unknown control output ({seconds:.1f} s)")
        else:
            failures += 1
            unknown = counts[0].group(2) if counts else "no count"
            print(f"reset {name}: FAIL, {unknown} unknown control outputs, exit {code}, verdict {verdict or 'missing'}")

    if failures:
        print(f"reset check failed on {failures} of {len(designs)} designs")
        sys.exit(1)
    print(f"reset check passed on {len(designs)} designs")


if __name__ == "__main__":
    main()
