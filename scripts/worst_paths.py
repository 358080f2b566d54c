#!/usr/bin/env python3
"""Worst setup endpoints at SS and hold endpoints at FF of a sign-off run, by unit"""

import argparse
import os
import re
import subprocess
import sys

CHECKS = {"max": ("SS", "setup"), "min": ("FF", "hold")}


def read_endpoints(table, delay):
    """Slack of each endpoint, with its startpoint and check, and each clock sink's clock"""
    endpoints = []
    clocks = {}
    with open(table) as rows:
        for number, line in enumerate(rows, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) >= 3:
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack" and fields[1] == delay:
                if len(fields) != 7:
                    sys.exit(f"error: line {number} of {table} has {len(fields)} fields: {line.strip()}")
                try:
                    slack = float(fields[4]) * 1000
                except ValueError:
                    sys.exit(f"error: unreadable slack on line {number} of {table}: {line.strip()}")
                endpoints.append((slack, fields[5], fields[6], fields[2]))
    if not endpoints:
        sys.exit(f"error: no {delay} slack in {table}")
    return endpoints, clocks


def clock_of(endpoint, startpoint, clocks):
    """The clock of the endpoint's register, else of the startpoint's register, else of the port by its interface.
    A clock gate's enable check falls to its startpoint, since the gate is no sink of the tree."""
    for pin in (endpoint, startpoint):
        if "/" in pin and pin.rsplit("/", 1)[0] in clocks:
            return clocks[pin.rsplit("/", 1)[0]]
    port = endpoint if "/" not in endpoint else startpoint
    if "/" in port:
        return "none"
    return "apb_clk" if port.startswith("apb_") or port == "scan_in[15]" or port == "scan_out[15]" else "core_clk"


def worst_path(report):
    """The path of least slack in a timing report, cut to its ends, its first and last stages and its sums"""
    text = open(report).read()
    paths = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not paths:
        sys.exit(f"error: no path in {report}")

    def slack(block):
        found = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not found:
            sys.exit(f"error: a path in {report} has no slack line")
        return float(found[1])

    block = min(paths, key=slack)
    lines = block.splitlines()
    head = [line for line in lines[:8] if line.startswith(("Startpoint", "Endpoint", "Path Group", "Path Type"))
            or line.startswith("     ") and "(" in line and "clocked" in line]
    arrival = next(index for index, line in enumerate(lines) if "data arrival time" in line)
    table = next(index for index, line in enumerate(lines) if line.startswith("----")) + 1
    stages = [line for line in lines[table:arrival] if re.search(r"/\S+ \(\w+\)$", line)]

    # Keep the data path, from the startpoint's clock pin or output on
    start = lines[0].split()[1]
    launch = next((index for index, line in enumerate(stages) if f" {start}/" in line), None)
    if launch is None:
        sys.exit(f"error: the worst path of {report} never passes its startpoint {start}")
    clock_stages = launch
    stages = stages[launch:]
    tail = [line for line in lines[arrival:] if re.search(r"data (arrival|required) time|library|slack|uncertainty|"
                                                          r"max_delay|output external delay", line)]
    body = [f"    ({clock_stages} clock tree stages before the startpoint)"]
    body += stages[:3] + [f"    ... {len(stages) - 6} more stages"] + stages[-3:] if len(stages) > 6 else stages
    seen = []
    for line in tail:
        if line not in seen:
            seen.append(line)
    return head + body + seen, slack(block), len(paths)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--work", required=True, help="folder for the endpoint tables")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    units = os.path.join(os.path.dirname(os.path.abspath(__file__)), "paths_by_unit.py")
    for delay, (corner, check) in CHECKS.items():
        folder = os.path.join(args.run, "timing", args.mode, corner)
        table = os.path.join(folder, "sta.tsv")
        report = os.path.join(folder, f"{check}.rpt")
        for path in (table, report):
            if not os.path.exists(path):
                sys.exit(f"error: {path} is missing")
        endpoints, clocks = read_endpoints(table, delay)
        endpoints.sort()
        worst = endpoints[:args.count]
        listing = os.path.join(args.work, f"worst_{check}_{corner}.tsv")
        with open(listing, "w") as out:
            out.write("startpoint\tendpoint\tslack_ps\tclock\n")
            for slack, endpoint, startpoint, _ in worst:
                out.write(f"{startpoint}\t{endpoint}\t{slack:.1f}\t{clock_of(endpoint, startpoint, clocks)}\n")

        # List the endpoints, then group them by unit
        print(f"== {args.count} worst {check} endpoints at {corner}, {args.mode} mode, of {len(endpoints)}")
        for slack, endpoint, startpoint, kind in worst:
            print(f"{slack:8.1f}  {kind:13s} {startpoint} -> {endpoint}")
        print(f"\n== by unit")
        grouped = subprocess.run([sys.executable, units, listing], capture_output=True, text=True)
        if grouped.returncode != 0:
            sys.exit(f"error: grouping by unit failed: {grouped.stderr.strip()}")
        print(grouped.stdout.rstrip())

        lines, slack, count = worst_path(report)
        if abs(slack * 1000 - worst[0][0]) > 0.5:
            sys.exit(f"error: the worst path of {report} has {slack * 1000:.1f} ps, the table {worst[0][0]:.1f} ps")
        print(f"\n== worst {check} path at {corner}, from {os.path.relpath(report, args.run)} ({count} paths)")
        print("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
