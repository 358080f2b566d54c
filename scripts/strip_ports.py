#!/usr/bin/env python3
"""Output port and spare cell removal from a flat netlist

Turns the named output ports into wires, and takes out the cells whose names start with a spare prefix. A spare cell
is taken out only if what its outputs drive is itself taken out, so that no cell that a function reads goes; a
spare's nets that are left without a cell are declared wires, which nothing reads.
"""

import argparse
import re
import sys


OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def drop_cells(text, prefix, path):
    readers = {}
    dropped = []
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        for pin, net in PIN.findall(pins):
            if net and pin not in OUTPUT_PINS:
                readers.setdefault(net, set()).add(name)
        if name.lstrip("\\").startswith(prefix):
            dropped.append(match)
    if not dropped:
        sys.exit(f"error: no cell named {prefix}* in {path}")
    names = {m.group(2) for m in dropped}
    for match in dropped:
        for pin, net in PIN.findall(match.group(3)):
            if net and pin in OUTPUT_PINS and readers.get(net, set()) - names:
                sys.exit(f"error: spare cell {match.group(2)} drives {net}, which {sorted(readers[net] - names)[:3]} read")
    for match in reversed(dropped):
        text = text[:match.start()] + text[match.end():]
    print(f"{len(dropped)} cells named {prefix}* taken out, none of them read by another cell")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="output port to turn into a wire")
    parser.add_argument("--drop-cells", help="prefix of the spare cells to take out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.drop_cells:
        text = drop_cells(text, args.drop_cells, args.netlist)
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"error: no module header in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"error: no port {port} in {args.netlist}")
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit(f"error: {port} is no output of {args.netlist}")
        ports.remove(port)
        print(f"{port} is now a wire")
    new_header = header.group(0).replace(header.group(1), ",\n    ".join(ports))
    text = text[:header.start()] + new_header + text[header.end():]
    with open(args.output, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
