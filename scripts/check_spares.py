#!/usr/bin/env python3
"""Spare cells and REVISION tie pairs of a placed, final or changed layout"""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import PLATFORM, Check, Def, read_lef_sizes, read_settings

# Taps, end caps, fillers and decaps carry no logic and are left out of the standard-cell area and the reach
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L"}
TIELO = "TIELOx1_ASAP7_75t_R"


def read_recipe(path):
    text = open(path).read()
    match = re.search(r"^set spare_cluster_cells \{(.*?)\}", text, re.S | re.M)
    if not match:
        sys.exit(f"error: no spare_cluster_cells in {path}")
    fields = match.group(1).split()
    if len(fields) % 2 or not fields:
        sys.exit(f"error: spare_cluster_cells in {path} is not a list of masters and counts")
    return {fields[i]: int(fields[i + 1]) for i in range(0, len(fields), 2)}


def read_lef_pins(masters):
    """Signal pins of the spare masters, by direction, from the kit's cell LEFs"""
    pins = {}
    files = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            if match.group(1) not in masters:
                continue
            found = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", match.group(2), re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                found[pin.group(1)] = direction.group(1) if direction else "INPUT"
            pins[match.group(1)] = found
    missing = sorted(set(masters) - set(pins))
    if missing:
        sys.exit(f"error: no LEF pins for {missing}")
    return pins


def clock_nets(section, port):
    """Nets that the DEF marks as clock nets, and the clock port's own net, which is not marked before the tree"""
    nets = {m.group(1) for m in re.finditer(r"^\s*- (\S+)[^;]*?\+ USE CLOCK", section, re.M | re.S)}
    nets |= {m.group(1) for m in re.finditer(r"^\s*- (\S+)[^;]*?\( PIN " + re.escape(port) + r" \)", section, re.M | re.S)}
    return nets


def read_table(path):
    if not os.path.exists(path):
        sys.exit(f"error: {path} is missing")
    cells = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "x", "y", "orient", "cluster", "kind"]:
            sys.exit(f"error: {path} has an unknown header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[6] not in ("spare", "tie"):
                sys.exit(f"error: {path}:{number} cannot be read: {line.strip()}")
            name, master, x, y, orient, cluster, kind = fields
            try:
                cells[name] = (master, int(x), int(y), orient, cluster, kind)
            except ValueError:
                sys.exit(f"error: {path}:{number} has a bad place: {line.strip()}")
    if not cells:
        sys.exit(f"error: {path} lists no cell")
    return cells


# Database orientations as the DEF writes them
ORIENTS = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S", "R90": "W", "R270": "E", "MXR90": "FW", "MYR90": "FE"}


def farthest_corners(names, table, sizes, scale):
    """Four extremes of a cluster's cell centres, which give the farthest member in Manhattan distance from any point"""
    centers = []
    for name in names:
        master, x, y = table[name][:3]
        width, height, _ = sizes[master]
        centers.append((x / scale + width / 2, y / scale + height / 2))
    return [max(sx * cx + sy * cy for cx, cy in centers) for sx, sy in ((1, 1), (1, -1), (-1, 1), (-1, -1))]


def in_words(items):
    items = list(items)
    return ", ".join(items[:-1]) + " and " + items[-1] if len(items) > 1 else "".join(items)


def note(text):
    print(f"  note {text}")


def write_table(path, header, rows):
    with open(path, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")
    print(f"  wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed, final or changed DEF")
    parser.add_argument("--cells", required=True, help="table of the spare and tie cells that the floorplan placed")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--taken", help="file of the spare cells that a metal-only change took, one a line, which makes "
                        "the layout a changed layout")
    parser.add_argument("--revision", help="REVISION value that the RTL states (for example 0x0103): each bit's gate "
                        "must read that cell of its tie pair, and the other cell nothing")
    parser.add_argument("--report", help="TSV of the spare cells placed, taken and left by kind in each cluster that "
                        "the change used (with --taken)")
    parser.add_argument("--beyond", help="TSV of the design cells beyond the reach of a complete cluster (with --taken)")
    args = parser.parse_args()
    if (args.report or args.beyond) and not args.taken:
        parser.error("--report and --beyond need --taken")
    changed = args.taken is not None
    named = []
    if changed:
        if not os.path.exists(args.taken):
            sys.exit(f"error: {args.taken} is missing")
        named = [line.strip() for line in open(args.taken) if line.strip()]

    for path in (args.layout, args.settings):
        if not os.path.exists(path):
            sys.exit(f"error: {path} is missing")
    settings = read_settings(args.settings)
    reach = float(settings["spare_reach_um"])
    aim = float(settings["spare_share"])
    tolerance = float(settings["spare_share_tolerance"])
    recipe = read_recipe(args.settings)
    table = read_table(args.cells)
    taken = {name for name in named if name in table and table[name][5] == "spare" and table[name][0] != TIELO}
    print(f"reading {args.layout}")
    layout = Def(args.layout)
    nets_section = Def.section(open(args.layout).read(), "NETS")
    stage = "final" if re.search(r"\+ ROUTED ", nets_section) else "placed"
    sizes = read_lef_sizes()
    check = Check()
    by_instance = defaultdict(dict)
    for (inst, pin), net in layout.pin_nets.items():
        by_instance[inst][pin] = net

    # Places: every listed cell stands as placed, fixed
    print("places")
    moved = []
    for name, (master, x, y, orient, cluster, kind) in table.items():
        component = layout.components.get(name)
        if component is None:
            moved.append(f"{name} is missing")
            continue
        now_master, now_x, now_y, now_orient, status = component
        place = (round(now_x * layout.scale), round(now_y * layout.scale)) if now_x is not None else None
        if now_master != master or place != (x, y) \
                or now_orient != ORIENTS.get(orient, orient) or status not in ("FIXED", "FIRM"):
            moved.append(f"{name} {now_master} at {now_x} {now_y} {now_orient} {status}, placed as {master} at "
                         f"{x / layout.scale:.3f} {y / layout.scale:.3f} {orient}")
    spares = [n for n, c in table.items() if c[5] == "spare"]
    ties = [n for n, c in table.items() if c[5] == "tie"]
    check.expect(not moved, f"{len(spares)} spare and {len(ties)} REVISION tie cells where the floorplan placed them"
                 + (f"; {len(moved)} not: {moved[:3]}" if moved else ""))

    # Wiring: inputs on the cluster's tie, a flop's clock on a clock net, outputs open
    print("wiring")
    clusters = defaultdict(list)
    for name in spares:
        clusters[table[name][4]].append(name)
    miswired = []
    lef_pins = read_lef_pins({table[n][0] for n in spares})
    clocks = clock_nets(nets_section, settings["clock_port"])
    for cluster, names in clusters.items():
        ties_of = [n for n in names if table[n][0].startswith("TIELO")]
        if len(ties_of) != 1:
            miswired.append(f"cluster {cluster} has {len(ties_of)} TIELO cells")
            continue
        tie_net = by_instance[ties_of[0]].get("L")
        for name in names:
            if name in taken or name == ties_of[0]:
                continue
            master = table[name][0]
            for pin, direction in lef_pins[master].items():
                net = by_instance[name].get(pin)
                if direction == "OUTPUT":
                    if net is not None:
                        miswired.append(f"{name}/{pin} drives {net}")
                elif pin == "CLK":
                    if net not in clocks:
                        miswired.append(f"{name}/CLK on {net}, no clock net")
                elif net != tie_net:
                    miswired.append(f"{name}/{pin} on {net}, not on {tie_net}")
    check.expect(not miswired, "every spare input tied to its cluster's TIELO, every spare flop clocked, every output "
                 "open" + (f"; {len(miswired)} not: {miswired[:3]}" if miswired else ""))

    # Taken spares: each named once, a spare gate of the table, and read by something
    if changed:
        print("spares taken")
        faults = [f"{name} named {count} times" for name, count in Counter(named).items() if count > 1]
        for name in dict.fromkeys(named):
            if name not in table or table[name][5] != "spare":
                faults.append(f"{name} is no spare cell of {args.cells}")
                continue
            if name not in taken:
                faults.append(f"{name} is the TIELO of cluster {table[name][4]}")
                continue
            outputs = [by_instance[name].get(pin) for pin, direction in lef_pins[table[name][0]].items()
                       if direction == "OUTPUT"]
            if not any(terminal[0] != name for net in outputs if net for terminal in layout.nets.get(net, [])):
                faults.append(f"{name} is taken but its output drives nothing")
        check.expect(not faults, f"{len(taken)} spare cells taken by the change, each named once, each a spare gate "
                     "that drives a net" + (f"; {len(faults)} not: {faults[:3]}" if faults else ""))

    # Complete clusters and their reach
    print("clusters and reach")
    complete = {}
    left = []
    used = []
    for cluster, names in sorted(clusters.items()):
        have = Counter(table[name][0] for name in names)
        missing = {m: c - have[m] for m, c in recipe.items() if have[m] < c}
        if have.get(TIELO, 0) != 1:
            missing[TIELO] = 1
        if missing:
            print(f"  cluster {cluster} is short of {missing}")
            continue
        gone = Counter(table[name][0] for name in names if name in taken)
        if gone:
            used.append(cluster)
            left += [(cluster, master, have[master], gone[master], have[master] - gone[master]) for master in recipe]
            continue
        complete[cluster] = farthest_corners(names, table, sizes, layout.scale)
    if changed:
        width = max(len(master) for master in recipe)
        if left:
            print(f"  {'cluster':<10} {'master':<{width}} {'placed':>6} {'taken':>6} {'left':>6}")
        for cluster, master, placed, gone, free in left:
            print(f"  {cluster:<10} {master:<{width}} {placed:>6} {gone:>6} {free:>6}")
        check.expect(complete and len(complete) + len(used) == len(clusters),
                     f"{len(complete)} of {len(clusters)} clusters complete ({sum(recipe.values()) + 1} cells each), "
                     + (f"{in_words(used)} used by the change" if used else "none used by the change"))
    else:
        check.expect(len(complete) == len(clusters) and complete,
                     f"{len(complete)} of {len(clusters)} clusters complete ({sum(recipe.values()) + 1} cells each)")
    if args.report:
        write_table(args.report, ("cluster", "master", "placed", "taken", "left"), left)

    # REVISION: each bit's gate reads the cell of its pair that the RTL's value names, and the other cell nothing
    if args.revision:
        print("REVISION wiring")
        value = int(args.revision, 0)
        pairs = defaultdict(dict)
        for name in ties:
            match = re.search(r"g_bit\\?\[(\d+)\\?\]\.u_(low|high)$", name)
            if match:
                pairs[int(match.group(1))][match.group(2)] = name
        wrong = []
        for bit in range(16):
            if set(pairs[bit]) != {"low", "high"}:
                wrong.append(f"bit {bit} has no tie pair")
                continue
            loads = {}
            for side, pin in (("low", "L"), ("high", "H")):
                net = by_instance[pairs[bit][side]].get(pin)
                loads[side] = [p for p in layout.nets.get(net, []) if p[0] != pairs[bit][side]] if net else []
            wanted, other = ("high", "low") if value >> bit & 1 else ("low", "high")
            if not loads[wanted] or loads[other]:
                wrong.append(f"bit {bit}: {len(loads[wanted])} loads on its {wanted} cell, {len(loads[other])} on its {other} cell")
        check.expect(not wrong, f"every REVISION bit read from the tie cell that {value:#06x} names, its partner unread"
                     + (f"; {len(wrong)} not: {wrong[:3]}" if wrong else ""))

    # Reach and share: spares that the change took count as design cells
    listed = set(table)
    worst = (0.0, None, None)
    beyond = []
    design_cells = 0
    design_area = 0.0
    spare_area = 0.0
    for name, (master, x, y, orient, status) in layout.components.items():
        if master.startswith(PHYSICAL_ONLY):
            continue
        if master not in sizes:
            check.expect(False, f"no size for {master}")
            continue
        width, height, block = sizes[master]
        if block:
            continue
        if name in listed and table[name][5] == "spare" and name not in taken:
            spare_area += width * height
            continue
        design_cells += 1
        design_area += width * height
        if x is None or not complete:
            continue
        cx, cy = x + width / 2, y + height / 2
        best = (float("inf"), None)
        for cluster, (pp, pm, mp, mm) in complete.items():
            distance = max(pp - cx - cy, pm - cx + cy, mp + cx - cy, mm + cx + cy)
            if distance < best[0]:
                best = (distance, cluster)
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
        if best[0] > reach:
            beyond.append((best[0], name, master, cx, cy, best[1]))
    share = spare_area / (spare_area + design_area) if design_area else 0.0
    if not changed:
        check.expect(worst[1] is not None and worst[0] <= reach,
                     f"farthest standard cell {worst[1]} lies {worst[0]:.1f} um from cluster {worst[2]} (reach {reach:.0f} um)")
        check.expect(abs(share - aim) <= tolerance,
                     f"spare cells {len(spares)} ({spare_area:.1f} um2) beside {design_cells} design cells ({design_area:.1f} um2): "
                     f"{100 * share:.2f}% of the standard-cell area (aim {100 * aim:.1f}% within {100 * tolerance:.1f} points)")
    else:
        # Report the reach and the share alone, since the taken spares leave their clusters incomplete
        if worst[1] is not None:
            note(f"farthest standard cell {worst[1]} lies {worst[0]:.1f} um from cluster {worst[2]} (reach {reach:.0f} um)")
        beyond.sort(reverse=True)
        if beyond:
            nearest = Counter(row[5] for row in beyond).most_common()
            note(f"{len(beyond)} design cells lie beyond {reach:.0f} um of a complete cluster, nearest to "
                 + in_words(f"{cluster} ({count})" for cluster, count in nearest))
        elif complete:
            note(f"every design cell lies within {reach:.0f} um of a complete cluster")
        if args.beyond:
            write_table(args.beyond, ("instance", "master", "x_um", "y_um", "cluster", "distance_um"),
                        [(name, master, f"{x:.3f}", f"{y:.3f}", cluster, f"{distance:.2f}")
                         for distance, name, master, x, y, cluster in beyond])
        note(f"spare cells left {len(spares) - len(taken)} ({spare_area:.1f} um2) beside {design_cells} design cells "
             f"({design_area:.1f} um2): {100 * share:.2f}% of the standard-cell area (aim {100 * aim:.1f}% on a base layout)")

    if changed:
        sources = sorted({table[name][4] for name in taken})
        mode = f"changed layout, {len(taken)} spare cells taken from clusters {in_words(sources)}" if taken \
            else "changed layout, no spare cell taken"
    else:
        mode = f"{stage} layout"
    if check.failures:
        print(f"spare cell check failed: {check.failures} items ({mode})")
        sys.exit(1)
    print(f"spare cell check passed ({mode})")


if __name__ == "__main__":
    main()
