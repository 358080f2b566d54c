#!/usr/bin/env python3
"""Output port removal from a flat netlist"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="output port to turn into a wire")
    args = parser.parse_args()

    text = open(args.netlist).read()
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
