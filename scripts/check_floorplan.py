#!/usr/bin/env python3
"""Floorplan and scan check of the placed design"""

import argparse
import csv
import fnmatch
import glob
import os
import re
import sys
import tomllib
from collections import defaultdict

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
WEST_PORTS = ["apb_*", "core_clk", "core_rst_n", "apb_clk", "apb_rst_n", "scan_*", "test_mode"]
UTILIZATION_TOLERANCE = 0.01
# The kit's tap step gives a row piece narrower than this only its end caps, which are taps too
SHORT_ROW_UM = 14.0

# Least gap between the backs of a bank pair: the kit's M1 to M3 corner spacing, since the macro's obstructions cover
# those layers to its edges
PAIR_GAP_UM = 0.020


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, text):
        print(f"  {'ok  ' if condition else 'FAIL'} {text}")
        if not condition:
            self.failures += 1


def read_settings(*paths):
    """Simple settings of one or more files, each overriding the ones before"""
    settings = {}
    for path in paths:
        with open(path) as source:
            lines = source.read().splitlines()

        # Join a braced list that runs over several lines
        joined = []
        for line in lines:
            if joined and joined[-1].startswith("set ") and joined[-1].count("{") > joined[-1].count("}"):
                joined[-1] += " " + line.strip()
            else:
                joined.append(line)

        for line in joined:
            match = re.match(r"^set\s+(\w+)\s+(\{[^{}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
            match = re.match(r"^unset\s+(\w+)\s*$", line)
            if match:
                settings.pop(match.group(1), None)
    return settings


def read_m5_tracks():
    """Origin and pitch of the kit's vertical M5 tracks"""
    path = os.path.join(PLATFORM, "openRoad", "make_tracks.tcl")
    match = re.search(r"^make_tracks M5 -x_offset ([\d.]+) -x_pitch ([\d.]+)", open(path).read(), re.M)
    if not match:
        sys.exit(f"error: no M5 tracks in {path}")
    return float(match.group(1)), float(match.group(2))


def read_lef_sizes():
    sizes = {}
    files = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    files.append(os.path.join(PLATFORM, "lef", "fakeregfile_128x64.lef"))
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            block = re.search(r"CLASS\s+BLOCK", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    if not sizes:
        sys.exit(f"error: no cell sizes read under {PLATFORM}")
    return sizes


class Def:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.pins = {}
        self.rows = []
        self.nets = defaultdict(list)
        self.pin_nets = {}
        text = open(path).read()
        self.scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.scale for v in die.groups()]
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, orient, count, step = match.groups()
            x0 = int(x) / self.scale
            self.rows.append((x0, int(y) / self.scale, x0 + int(count) * int(step) / self.scale, orient))
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[name] = (master, int(x) / self.scale, int(y) / self.scale, orient, status)
            else:
                self.components[name] = (master, None, None, None, "UNPLACED")
        section = self.section(text, "PINS")
        for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
            name, net, rest = match.groups()
            layer = re.search(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            location = (int(place.group(1)) / self.scale, int(place.group(2)) / self.scale) if place else None
            self.pins[name] = (layer.group(1) if layer else None, location)
        section = self.section(text, "NETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
            net, rest = match.groups()
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0]):
                self.nets[net].append((inst, pin))
                self.pin_nets[(inst, pin)] = net

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    def core(self):
        xs = [r[0] for r in self.rows] + [r[2] for r in self.rows]
        ys = [r[1] for r in self.rows]
        return min(xs), min(ys), max(xs), max(ys) + 0.27


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer or "")
    return int(match.group(1)) if match else None


def box(component, sizes):
    master, x, y, orient, _ = component
    width, height, _ = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_outline(check, start, settings, sizes):
    print("outline and utilization")
    lx, ly, ux, uy = start.die
    aspect = (ux - lx) / (uy - ly)
    wanted = float(settings["die_aspect"])
    check.expect(abs(aspect / wanted - 1) < 0.005, f"die {ux - lx:.2f} x {uy - ly:.2f} um, aspect {aspect:.3f} (wanted {wanted})")
    core = start.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for master, *_ in start.components.values():
        if master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            check.expect(False, f"no size for {master}")
            continue
        width, height, _ = sizes[master]
        area += width * height
    utilization = area / core_area
    target = float(settings["core_utilization"])
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {100 * utilization:.1f}% of a {core_area:.0f} um2 core (target {100 * target:.0f}%)")


def macros_of(layout, settings):
    found = {}
    for name, component in layout.components.items():
        if component[0] == settings["sram_master"]:
            match = re.search(settings["sram_bank_pattern"], name.replace("\\", ""))
            found[int(match.group(1)) if match else -1] = (name, component)
    return found


def check_macros(check, placed, settings, sizes, slots):
    print("macros and keep-outs")
    lanes = int(settings["lane_count"])
    halo = float(settings["macro_halo"])
    core = placed.core()
    column = (core[2] - core[0]) / lanes
    macros = macros_of(placed, settings)
    per_column = len(macros) // lanes
    check.expect(per_column in (1, 2) and sorted(macros) == list(range(per_column * lanes)),
                 f"{len(macros)} {settings['sram_master']} macros, one for each bank, {per_column} a lane column")
    track_origin, track_pitch = read_m5_tracks()
    track_offset = float(settings["sram_pin_track_offset"])
    for bank, (name, component) in sorted(macros.items()):
        master, x, y, orient, status = component
        edges = box(component, sizes)
        lane = bank // max(per_column, 1)

        # One bank stands at the east side of its column facing west; two stand back to back at its middle, the odd
        # bank mirrored to face east
        if per_column == 1:
            wanted, line = "N", core[0] + (lane + 1) * column
        else:
            wanted, line = ("N", "FN")[bank % 2], core[0] + (lane + 0.5) * column
        faces = "west" if wanted == "N" else "east"
        check.expect(orient == wanted and status in ("FIXED", "FIRM", "COVER"),
                     f"bank {bank} orientation {orient} (wanted {wanted}, pins facing {faces}), {status}")
        check.expect(abs(y - core[1]) < 1e-3, f"bank {bank} flush with the south core edge (y {y:.3f})")
        if faces == "west":
            check.expect(line - track_pitch - 1e-3 <= edges[2] <= line + 1e-3,
                         f"bank {bank} east edge {edges[2]:.3f} within an M5 pitch west of {line:.3f} in column {lane}")
        else:
            # A mirrored bank takes one more pitch where it would stand too close to its partner's back
            partner = box(macros[bank - 1][1], sizes) if bank - 1 in macros else None
            gap = edges[0] - partner[2] if partner else float("inf")
            check.expect(line - 1e-3 <= edges[0] <= line + 2 * track_pitch + 1e-3 and gap >= PAIR_GAP_UM - 1e-6,
                         f"bank {bank} west edge {edges[0]:.3f} within two M5 pitches east of {line:.3f} in column "
                         f"{lane}, {gap * 1000:.0f} nm from bank {bank - 1} (least {PAIR_GAP_UM * 1000:.0f} nm)")

        # The pins' edge, where the macro stands, lies a set distance from an M5 track, on the macro's side
        pin_edge, side = (edges[0], "west") if orient == "N" else (edges[2], "east")
        track = pin_edge - track_offset if orient == "N" else pin_edge + track_offset
        steps = (track - track_origin) / track_pitch
        check.expect(abs(steps - round(steps)) < 1e-3,
                     f"bank {bank} pin edge at {pin_edge:.3f}, an M5 track {track_offset} um {side} of it at {track:.3f}")

        # The bank's bit-slice registers stand beside the halo on the side that its pins face
        registers = [(n, placed.components.get(n)) for n in slots
                     if (m := re.search(settings["sram_bank_pattern"], n.replace("\\", ""))) and int(m.group(1)) == bank]
        wrong = [n for n, c in registers if c is None or c[1] is None
                 or (faces == "west" and box(c, sizes)[2] > edges[0] - halo + 1e-3)
                 or (faces == "east" and box(c, sizes)[0] < edges[2] + halo - 1e-3)]
        check.expect(registers and not wrong,
                     f"bank {bank}: {len(registers)} bit-slice registers {faces} of its macro's halo {wrong[:2]}")

    # Keep every standard cell out of the halos
    halos = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
             for b in (box(component, sizes) for _, component in macros.values())]
    intruders = [name for name, component in placed.components.items()
                 if component[1] is not None and not sizes[component[0]][2]
                 and any(overlap(box(component, sizes), h) for h in halos)]
    check.expect(not intruders, f"{len(intruders)} cells inside the macro halos {intruders[:3]}")
    rows_in_halo = [r for r in placed.rows if any(overlap((r[0], r[1], r[2], r[1] + 0.27), h) for h in halos)]
    check.expect(not rows_in_halo, f"{len(rows_in_halo)} rows inside the macro halos")

    # Keep every row piece as wide as the floorplan allows, and give each a tap, the short pieces counted apart
    minimum = float(settings["min_row_um"])
    narrow = [r for r in placed.rows if r[2] - r[0] < minimum - 1e-3]
    check.expect(not narrow, f"{len(narrow)} row pieces narrower than {minimum:g} um")
    taps = defaultdict(list)
    for component in placed.components.values():
        if component[0].startswith("TAPCELL") and component[1] is not None:
            taps[round(component[2], 3)].append(component[1])
    untapped = [r for r in placed.rows if not any(r[0] <= x < r[2] for x in taps[round(r[1], 3)])]
    check.expect(not untapped, f"{len(untapped)} of {len(placed.rows)} row pieces without a tap")
    short = [r for r in placed.rows if r[2] - r[0] < SHORT_ROW_UM]
    if short:
        counts = [sum(r[0] <= x < r[2] for x in taps[round(r[1], 3)]) for r in short]
        farthest = max(tap_reach(r, taps[round(r[1], 3)]) for r in short)
        widths = sorted({round(r[2] - r[0], 2) for r in short})
        distance = float(settings["tap_distance"])
        check.expect(min(counts) >= 1 and farthest <= distance,
                     f"{len(short)} row pieces under {SHORT_ROW_UM:g} um ({widths[0]:g} to {widths[-1]:g} um) with {min(counts)} to "
                     f"{max(counts)} taps each, no site farther than {farthest:.2f} um from one (limit {distance:g} um)")


def check_room(check, placed, settings, sizes):
    """Free sites on the right of each SRAM port gate for the widest gate that the trims may choose"""
    print("room beside the SRAM port gates")
    widest = max(sizes[name][0] for name in settings["sram_port_gate_masters"].split())
    pattern = settings["sram_port_gate_pattern"]
    gates = [(name, component) for name, component in placed.components.items()
             if fnmatch.fnmatchcase(name.replace("\\", ""), pattern) and component[1] is not None]
    rows = defaultdict(list)
    for name, component in placed.components.items():
        if component[1] is not None and not sizes[component[0]][2]:
            rows[round(component[2], 3)].append((name, box(component, sizes)))
    crowded = []
    for name, component in gates:
        edges = box(component, sizes)
        room = (edges[2], edges[1], edges[0] + widest, edges[3])
        if any(other != name and overlap(room, other_box) for other, other_box in rows[round(component[2], 3)]):
            crowded.append(name)
    macro_count = sum(1 for component in placed.components.values() if component[0] == settings["sram_master"])
    check.expect(len(gates) == 2 * macro_count and not crowded,
                 f"{len(gates)} SRAM port gates, {len(crowded)} without {widest:g} um of room from their left edge "
                 f"{crowded[:2]}")


def tap_reach(row, tap_xs):
    """Farthest distance from any point of a row piece to a tap in it"""
    xs = sorted(x for x in tap_xs if row[0] <= x < row[2])
    if not xs:
        return float("inf")
    gaps = [(b - a) / 2 for a, b in zip(xs, xs[1:])]
    return max([xs[0] - row[0], row[2] - xs[-1]] + gaps)


def edge_of(location, die):
    x, y = location
    lx, ly, ux, uy = die
    distances = {"west": x - lx, "east": ux - x, "south": y - ly, "north": uy - y}
    return min(distances, key=distances.get)


def check_pins(check, placed, settings, sizes):
    print("pins")
    die = placed.die
    width = die[2] - die[0]
    signal_pins = {name: pin for name, pin in placed.pins.items() if name not in ("VDD", "VSS")}
    unplaced = [name for name, (_, location) in signal_pins.items() if location is None]
    check.expect(not unplaced, f"{len(unplaced)} ports without a place {unplaced[:3]}")
    if unplaced:
        return

    rows = sorted((int(re.search(r"\[(\d+)\]", n).group(1)), n) for n in signal_pins if n.startswith("row_data["))
    edges = {edge_of(signal_pins[n][1], die) for _, n in rows}
    xs = [signal_pins[n][1][0] for _, n in rows]
    check.expect(edges == {"north"}, f"{len(rows)} row_data pins on the {'/'.join(sorted(edges))} edge")
    check.expect(all(a < b for a, b in zip(xs, xs[1:])), "row_data in bit order from the west end")
    for name in ("row_valid", "row_ready"):
        location = signal_pins[name][1]
        offset = location[0] - (die[0] + width / 2)
        check.expect(edge_of(location, die) == "north" and abs(offset) < 0.02 * width,
                     f"{name} at the middle of the north edge ({offset:+.2f} um)")

    drain = [n for n in signal_pins if n.startswith("drain_")]
    drain_x = [signal_pins[n][1][0] for n in drain]
    check.expect({edge_of(signal_pins[n][1], die) for n in drain} == {"south"}, f"{len(drain)} drain pins on the south edge")
    # The drain channel runs from the middle of the strip, or from the halo of the nearest mirrored macro west of it,
    # to the halo of the first macro east of it
    lanes = int(settings["lane_count"])
    halo = float(settings["macro_halo"])
    core = placed.core()
    middle = core[0] + lanes // 2 * (core[2] - core[0]) / lanes
    edges = [(box(component, sizes), component[3]) for _, component in macros_of(placed, settings).values()]
    east = [b[0] - halo for b, _ in edges if b[0] >= middle]
    mirrored = [b[2] + halo for b, orient in edges if b[0] < middle and orient == "FN"]
    if east:
        channel_lx = max(mirrored) if mirrored else middle
        channel_ux = min(east)
        center = (min(drain_x) + max(drain_x)) / 2
        check.expect(channel_lx <= min(drain_x) and max(drain_x) <= channel_ux
                     and abs(center - (channel_lx + channel_ux) / 2) < 1.0,
                     f"drain pins centered over the channel at the middle of the strip ({min(drain_x):.2f} to "
                     f"{max(drain_x):.2f} um in {channel_lx:.2f} to {channel_ux:.2f})")
    else:
        check.expect(False, "no macro east of the middle of the strip bounds the drain channel")

    west = [n for n in signal_pins if any(fnmatch.fnmatchcase(n, p) for p in WEST_PORTS)]
    wrong = [n for n in west if edge_of(signal_pins[n][1], die) != "west"]
    check.expect(not wrong, f"{len(west)} APB, clock, reset and scan pins on the west edge {wrong[:3]}")
    other = set(signal_pins) - set(n for _, n in rows) - {"row_valid", "row_ready"} - set(drain) - set(west)
    check.expect(not other, f"every port has a side {sorted(other)[:3]}")

    top = layer_number(settings["signal_layers"].split("-")[-1])
    high = [n for n, (layer, _) in signal_pins.items() if layer_number(layer) is None or layer_number(layer) > top]
    check.expect(not high, f"signal pins on M{top} or below {high[:3]}")
    supply = {placed.pins[n][0] for n in ("VDD", "VSS") if n in placed.pins}
    check.expect(supply == {"M9"}, f"supply pins on {'/'.join(sorted(supply)) or 'no layer'}")


def trace_net(layout, net, port=None):
    """Follow a net back through buffers and pairs of inverters to the flop output or input port that drives it."""
    inverted = False
    for _ in range(40):
        drivers = [(i, p) for i, p in layout.nets.get(net, []) if (i == "PIN" and p != port) or p in OUTPUT_PINS]
        if len(drivers) != 1:
            return None
        inst, pin = drivers[0]
        if inst == "PIN":
            return None if inverted else ("PIN", pin)
        master = layout.components[inst][0]
        if master.startswith("INV"):
            inverted = not inverted
        elif not master.startswith("BUF") and not inst.startswith("scan_out_gate_"):
            return None if inverted else (inst, pin)
        net = layout.pin_nets.get((inst, "A"))
    return None


def check_scan(check, placed, chains_path, settings):
    print("scan chains")
    chains = defaultdict(list)
    with open(chains_path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            chains[int(row["chain"])].append((int(row["position"]), row["instance"], row["clock"]))
    count = int(settings["scan_chain_count"])
    apb_chain = int(settings["scan_apb_chain"])
    core_clock, apb_clock = settings["scan_clocks"].split()
    check.expect(sorted(chains) == list(range(count)), f"{len(chains)} chains (wanted {count})")

    in_chains = set()
    for chain, flops in sorted(chains.items()):
        flops.sort()
        clocks = {clock for _, _, clock in flops}
        wanted = apb_clock if chain == apb_chain else core_clock
        check.expect(clocks == {wanted}, f"chain {chain}: {len(flops)} flops on {'/'.join(sorted(clocks))}")
        last = flops[-1][1].replace("\\", "")
        check.expect(not fnmatch.fnmatchcase(last, settings["sync_first_stage_pattern"]), f"chain {chain} ends off a synchronizer's first stage")

        # Follow the chain in the netlist, through any buffers
        previous = ("PIN", f"scan_in[{chain}]")
        broken = 0
        for _, name, _ in flops:
            if trace_net(placed, placed.pin_nets.get((name, "SI"))) != previous:
                broken += 1
            previous = (name, "QN")
            in_chains.add(name)
        out_port = f"scan_out[{chain}]"
        out_nets = [net for net, pins in placed.nets.items() if ("PIN", out_port) in pins]
        out_driver = trace_net(placed, out_nets[0], out_port) if len(out_nets) == 1 else None
        check.expect(broken == 0 and out_driver == previous,
                     f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] ({broken} broken links)")

    scan_flops = {n for n, c in placed.components.items() if c[0].startswith("SDF")}
    check.expect(scan_flops == in_chains, f"{len(scan_flops)} scan flops, {len(in_chains)} in chains")
    synchronizers = [n for n in in_chains if fnmatch.fnmatchcase(n.replace("\\", ""), settings["reset_sync_pattern"])]
    check.expect(not synchronizers, f"no reset synchronizer in a chain {synchronizers[:3]}")
    plain = [n for n, c in placed.components.items() if c[0].startswith("DFF")
             and not fnmatch.fnmatchcase(n.replace("\\", ""), settings["reset_sync_pattern"])
             and not n.startswith(settings["spare_prefix"] + "_")]
    check.expect(not plain, f"no plain flop outside the reset synchronizers and the spare clusters {plain[:3]}")


def check_thresholds(check, placed, settings):
    print("threshold mix")
    flavors = defaultdict(int)
    for master, *_ in placed.components.values():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if match and not master.startswith("TAPCELL"):
            flavors[match.group(1)] += 1
    cells = sum(flavors.values())
    share = flavors["SL"] / cells if cells else 1.0
    limit = float(settings["slvt_share_limit"])
    check.expect(share <= limit, f"SLVT {flavors['SL']} of {cells} cells, {100 * share:.1f}% (limit {100 * limit:.0f}%)")


def check_layers(check, settings, limits_path):
    print("routing layers")
    for key in ("signal_layers", "clock_layers"):
        low, high = (layer_number(layer) for layer in settings[key].split("-"))
        check.expect(low is not None and high is not None and 1 <= low <= high <= 7, f"{key} {settings[key]} within M1 to M7")
    if limits_path and os.path.exists(limits_path):
        with open(limits_path, "rb") as limits:
            top = tomllib.load(limits).get("routing", {}).get("top_layer")
        high = settings["signal_layers"].split("-")[-1]
        check.expect(top == high, f"top signal layer {high} matches the limit {top}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/flow")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"],
                        help="settings files, each overriding the ones before")
    parser.add_argument("--start", help="floorplan DEF (default: BUILD/2_1_floorplan.def)")
    parser.add_argument("--placed", help="placed DEF (default: BUILD/3_4_place.def)")
    parser.add_argument("--chains", help="chain table (default: BUILD/scan_chains.tsv)")
    parser.add_argument("--slots", help="bit-slice slot table (default: BUILD/bitslice_slots.tsv)")
    parser.add_argument("--limits", default="signoff/falakro_agg.limits.toml")
    args = parser.parse_args()

    start_path = args.start or os.path.join(args.build, "2_1_floorplan.def")
    placed_path = args.placed or os.path.join(args.build, "3_4_place.def")
    chains_path = args.chains or os.path.join(args.build, "scan_chains.tsv")
    slots_path = args.slots or os.path.join(args.build, "bitslice_slots.tsv")
    for path in (*args.settings, start_path, placed_path, chains_path, slots_path):
        if not os.path.exists(path):
            sys.exit(f"error: {path} is missing")

    settings = read_settings(*args.settings)
    with open(slots_path) as table:
        slots = [line.split("\t")[0] for line in table.read().splitlines()[1:]]
    sizes = read_lef_sizes()
    print(f"reading {start_path} and {placed_path}")
    start = Def(start_path)
    placed = Def(placed_path)

    check = Check()
    check_outline(check, start, settings, sizes)
    check_macros(check, placed, settings, sizes, slots)
    check_room(check, placed, settings, sizes)
    check_pins(check, placed, settings, sizes)
    check_scan(check, placed, chains_path, settings)
    check_thresholds(check, placed, settings)
    check_layers(check, settings, args.limits)

    if check.failures:
        print(f"{check.failures} floorplan checks failed")
        sys.exit(1)
    print("floorplan checks passed")


if __name__ == "__main__":
    main()
