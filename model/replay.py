#!/usr/bin/env python3
"""Falakro-AGG trace replay through the reference model"""

import argparse
import bisect
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from falakro_model import (
    CLEAR,
    CLEAR_CYCLES,
    CLOSE,
    COMMAND,
    DRAIN,
    DROPPED,
    ERRORS,
    FLUSH,
    GROUPS_ADDRESS,
    IDLE,
    OPEN,
    RADIX0,
    RADIX1,
    RADIX2,
    REVISION,
    ROWS,
    START,
    STATE_NAMES,
    STATUS,
    Slice,
    drain_flags,
    unpack_drain,
)

# The first line names the design, and with it the bank count
HEADER = "falakro_agg trace 1"
HEADERS = {HEADER: 8, "falakro_agg_2k trace 1": 16}

# A counter read returns a value from the last few cycles before the core samples it
COUNTER_LAG = 4

# CLEAR ends 128 cycles after the release plus the reset synchronizer and the
# registers behind it. The RTL took 8 more cycles in the bench's runs, so 12
# are allowed before a STATUS read must show IDLE.
CLEAR_SLACK = 12

# Cut writes whose effect is unknown each double the replays kept
CANDIDATE_LIMIT = 64

# The APB side sees a core reset on the second apb_clk edge after core_rst_n falls, so an access set up within two
# apb_clk periods of the fall may still be refused for it. 26 cycles hold those 20 ns and one more core_clk period at
# the fastest grade's 833 ps.
RESET_REACH = 26

REGISTER_NAMES = {
    COMMAND: "COMMAND",
    STATUS: "STATUS",
    RADIX0: "RADIX0",
    RADIX1: "RADIX1",
    RADIX2: "RADIX2",
    ROWS: "ROWS",
    ERRORS: "ERRORS",
    DROPPED: "DROPPED",
    REVISION: "REVISION",
    GROUPS_ADDRESS: "GROUPS",
}
ADDRESSES = list(REGISTER_NAMES)
COUNTERS = (STATUS, ROWS, ERRORS, DROPPED)

LINE_FORMATS = {
    "row": re.compile(r"(\d+) row ([0-9a-f]{162})$"),
    "drain": re.compile(r"(\d+) drain ([0-9a-f]{24}) ([01])$"),
    "apb_begin": re.compile(r"(\d+) apb_begin ([01]) ([0-9a-f]{3}) ([0-9a-f]{8})$"),
    "apb_end": re.compile(r"(\d+) apb_end ([01]) ([0-9a-f]{3}) ([0-9a-f]{8}) ([0-9a-f]{8}) ([01])$"),
    "core_reset": re.compile(r"(\d+) core_reset ([01])$"),
    "apb_reset": re.compile(r"(\d+) apb_reset ([01])$"),
    "end": re.compile(r"(\d+) end$"),
}


def drain_text(data, last):
    index, count, total = unpack_drain(data)
    empty, capped, reserved = drain_flags(data)
    return (f"group {index} count {count} sum {total} EMPTY {int(empty)} CAPPED {int(capped)} "
            f"bits 15:13 {reserved:#x} tlast {int(last)}")


class TraceError(Exception):
    pass


class Mismatch(Exception):
    pass


class Event:
    def __init__(self, number, kind, cycle, fields):
        self.number = number
        self.kind = kind
        self.cycle = cycle
        self.fields = fields


def parse_line(number, text):
    kind = text.split(" ", 2)[1] if text.count(" ") else ""
    pattern = LINE_FORMATS.get(kind)
    match = pattern.match(text) if pattern else None
    if not match:
        raise TraceError(f"line {number}: cannot parse {text[:80]!r}")
    cycle = int(match.group(1))
    values = match.groups()[1:]
    if kind == "row":
        fields = (int(values[0], 16),)
    elif kind == "drain":
        fields = (int(values[0], 16), values[1] == "1")
    elif kind == "apb_begin":
        fields = (values[0] == "1", int(values[1], 16), int(values[2], 16))
    elif kind == "apb_end":
        fields = (values[0] == "1", int(values[1], 16), int(values[2], 16), int(values[3], 16), values[4] == "1")
    elif kind in ("core_reset", "apb_reset"):
        fields = (values[0] == "1",)
    else:
        fields = ()
    return Event(number, kind, cycle, fields)


def read_trace(path):
    if not os.path.isfile(path):
        raise TraceError("the trace is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise TraceError("the trace is empty")
    if lines[0] not in HEADERS:
        expected = " or ".join(repr(header) for header in HEADERS)
        raise TraceError(f"line 1: expected {expected}, found {lines[0][:80]!r}")
    events = [parse_line(number, text) for number, text in enumerate(lines[1:], start=2)]
    if not events or events[-1].kind != "end":
        raise TraceError("the trace has no end line, so the run stopped early")
    if any(event.kind == "end" for event in events[:-1]):
        raise TraceError("the trace goes on after its end line")
    return HEADERS[lines[0]], events


def register_name(address):
    return REGISTER_NAMES.get(address & 0xFFC, f"{address:#05x}")


class Access:
    def __init__(self, cycle, write, address, data, in_core_reset, in_apb_reset):
        self.cycle = cycle
        self.write = write
        self.address = address
        self.data = data
        self.core_reset_met = in_core_reset
        self.begun_in_apb_reset = in_apb_reset
        self.apb_reset_met = False
        self.may_act = True
        self.applied = False

    def is_command(self, command):
        return self.write and self.address & 0xFFC == COMMAND and self.data == command

    def text(self):
        kind = "write" if self.write else "read"
        value = f" {self.data:#x}" if self.write else ""
        return f"{kind} of {register_name(self.address)}{value} begun at cycle {self.cycle}"


class Replay:
    """One reading of the trace, following the model through it"""

    def __init__(self, banks=8):
        self.model = Slice(banks)
        self.started = False
        self.core_reset_cycle = None
        self.clear_from = None
        self.clear_marked = False
        self.apb_in_reset = False
        self.pending = None
        self.cycles = []
        self.snapshots = []
        self.counts = {"row beats": 0, "drain beats": 0, "EMPTY beats": 0, "CAPPED beats": 0, "counter reads": 0,
                       "exact counter reads": 0, "other reads": 0, "writes": 0, "beats lost to reset": 0}

    def copy(self):
        other = Replay.__new__(Replay)
        other.__dict__.update(self.__dict__)
        other.model = Slice.__new__(Slice)
        other.model.__dict__.update(self.model.__dict__)
        other.model.radix = list(self.model.radix)
        other.model.sums = list(self.model.sums)
        other.model.counts = list(self.model.counts)
        if self.pending is not None:
            other.pending = Access.__new__(Access)
            other.pending.__dict__.update(self.pending.__dict__)
        other.cycles = list(self.cycles)
        other.snapshots = list(self.snapshots)
        other.counts = dict(self.counts)
        return other

    # Keep the register values over time
    def possible_states(self, cycle):
        model = self.model
        if model.in_reset:
            return frozenset([CLEAR])
        if model.state == CLEAR and self.clear_from is not None and cycle >= self.clear_from:
            return frozenset([CLEAR, IDLE])
        if model.state == FLUSH:
            return frozenset([FLUSH, DRAIN])
        return frozenset([model.state])

    def snapshot(self, cycle):
        if self.cycles:
            cycle = max(cycle, self.cycles[-1])
        model = self.model
        reads = tuple(model.apb_read(address)[0] for address in REGISTER_NAMES)
        values = (self.possible_states(cycle), model.in_reset, reads)
        if self.snapshots and self.snapshots[-1] == values:
            return
        self.cycles.append(cycle)
        self.snapshots.append(values)

    def window(self, first, last):
        start = max(bisect.bisect_right(self.cycles, first) - 1, 0)
        stop = bisect.bisect_right(self.cycles, last)
        return self.snapshots[start:max(stop, start + 1)]

    # End CLEAR once its longest time has passed
    def advance(self, cycle):
        model = self.model
        if model.in_reset or model.state != CLEAR or self.clear_from is None:
            return
        if cycle >= self.clear_from and not self.clear_marked:
            self.clear_marked = True
            self.snapshot(self.clear_from)
        if cycle >= self.clear_from + CLEAR_SLACK:
            model.finish_clear()
            self.snapshot(self.clear_from + CLEAR_SLACK)

    def leave_clear(self, cycle, why):
        if self.clear_from is None or cycle < self.clear_from:
            raise Mismatch(f"{why} at cycle {cycle}, before CLEAR can end at cycle {self.clear_from}")
        self.model.finish_clear()

    # Apply a write that the core took, in the model's present state
    def apply_write(self, access, cycle, why):
        model = self.model
        if model.state == CLEAR and not model.in_reset:
            self.leave_clear(cycle, why)
        if model.apb_write(access.address, access.data):
            raise Mismatch(f"{why}, but the model refuses the {access.text()} in state "
                           f"{STATE_NAMES[model.state]}")
        access.applied = True
        self.snapshot(cycle)

    def take_pending(self, command, cycle, why):
        access = self.pending
        if access is None or access.applied or not access.may_act or not access.is_command(command):
            return False
        self.apply_write(access, cycle, why)
        return True

    # Follow the trace events
    def handle(self, event):
        if event.kind not in ("core_reset", "apb_reset", "end") and not self.started:
            raise Mismatch(f"{event.kind} before the first core reset")
        self.advance(event.cycle)
        return getattr(self, "on_" + event.kind)(event)

    def on_core_reset(self, event):
        (released,) = event.fields
        model = self.model
        if not released:
            if not model.in_reset:
                model.assert_reset()
                self.started = True
                self.core_reset_cycle = event.cycle
                self.clear_from = None
                if self.pending is not None:
                    self.pending.core_reset_met = True
                self.snapshot(event.cycle)
        elif model.in_reset:
            model.release_reset()
            self.clear_from = event.cycle + CLEAR_CYCLES
            self.clear_marked = False
            self.snapshot(event.cycle)
        elif self.started:
            raise Mismatch("core_rst_n released twice")
        return [self]

    def on_apb_reset(self, event):
        (released,) = event.fields
        self.apb_in_reset = not released
        access = self.pending
        if released or access is None or access.begun_in_apb_reset or access.apb_reset_met:
            return [self]

        # Follow both outcomes of a write cut by an APB reset, which may or may not reach the core
        access.apb_reset_met = True
        if not access.write or access.applied:
            return [self]
        dropped = self.copy()
        dropped.pending.may_act = False
        return [self, dropped]

    def on_row(self, event):
        (beat,) = event.fields
        model = self.model
        if model.in_reset:
            self.lost_to_reset(event, "row")
            return [self]
        if model.state != OPEN and not self.take_pending(START, event.cycle, "a row beat was taken"):
            raise Mismatch(f"row beat taken in state {STATE_NAMES[model.state]}")
        model.take_beat(beat)
        self.counts["row beats"] += 1
        self.snapshot(event.cycle)
        return [self]

    def on_drain(self, event):
        data, last = event.fields
        model = self.model
        if model.in_reset:
            self.lost_to_reset(event, "drain")
            return [self]
        if model.state == OPEN:
            self.take_pending(CLOSE, event.cycle, "a drain beat was taken")
        if model.state not in (FLUSH, DRAIN):
            raise Mismatch(f"drain beat taken in state {STATE_NAMES[model.state]}")
        expected, expected_last = model.drain_beat()
        if (data, last) != (expected, expected_last):
            raise Mismatch(f"drain beat gave {drain_text(data, last)}, "
                           f"the model {drain_text(expected, expected_last)}")
        empty, capped, _ = drain_flags(data)
        self.counts["drain beats"] += 1
        self.counts["EMPTY beats"] += int(empty)
        self.counts["CAPPED beats"] += int(capped)
        self.snapshot(event.cycle)
        return [self]

    def lost_to_reset(self, event, kind):
        # Allow a transfer only on the edge that first sees the reset
        if event.cycle > self.core_reset_cycle + 1:
            raise Mismatch(f"{kind} beat taken {event.cycle - self.core_reset_cycle} cycles into a core reset")
        self.counts["beats lost to reset"] += 1

    def on_apb_begin(self, event):
        write, address, data = event.fields
        survivors = self.close_cut_access(event.cycle)
        for replay in survivors:
            core_reset_near = replay.model.in_reset or (replay.core_reset_cycle is not None
                                                        and event.cycle - replay.core_reset_cycle <= RESET_REACH)
            replay.pending = Access(event.cycle, write, address, data, core_reset_near, replay.apb_in_reset)
        return survivors

    def on_end(self, event):
        return self.close_cut_access(event.cycle)

    # Close an access that an APB reset cut
    def close_cut_access(self, cycle):
        access = self.pending
        self.pending = None
        if access is None:
            return [self]
        if not (access.apb_reset_met or access.begun_in_apb_reset):
            raise Mismatch(f"the {access.text()} never ended")
        if access.write and access.may_act and access.apb_reset_met and not access.applied:
            return self.settle_cut_write(access, cycle)
        return [self]

    def settle_cut_write(self, access, cycle):
        # Keep this branch only where the write changes something
        if access.core_reset_met:
            return []
        outcomes = self.write_outcomes(access, cycle)
        if False not in outcomes:
            return []
        self.pending = None
        self.apply_write(access, cycle, "a write cut by an APB reset is taken in this branch")
        return [self]

    def write_outcomes(self, access, cycle):
        outcomes = set()
        for states, in_reset, reads in self.window(access.cycle - COUNTER_LAG, cycle):
            for state in states:
                probe = Slice(self.model.banks)
                probe.state = state
                probe.in_reset = in_reset
                if not in_reset:
                    probe.radix = [reads[ADDRESSES.index(address)] for address in (RADIX0, RADIX1, RADIX2)]
                outcomes.add(probe.apb_write(access.address, access.data))
        return outcomes

    def on_apb_end(self, event):
        write, address, data, read_data, error = event.fields
        access = self.pending
        if access is None or (access.write, access.address, access.data) != (write, address, data):
            raise Mismatch("an APB access ended without its setup phase")

        # Refuse an access phase left open across an APB reset
        if not self.apb_in_reset and (access.apb_reset_met or access.begun_in_apb_reset):
            if not error:
                raise Mismatch(f"the {access.text()} was open when apb_rst_n was released, "
                               f"but ended without apb_pslverr")
            self.pending = None
            if access.write and access.may_act and access.apb_reset_met and not access.applied:
                return self.settle_cut_write(access, event.cycle)
            return [self]

        self.pending = None
        if self.model.in_reset:
            access.core_reset_met = True
        if write:
            self.check_write(access, event.cycle, error)
        else:
            self.check_read(access, event.cycle, read_data, error)
        return [self]

    def check_write(self, access, cycle, error):
        self.counts["writes"] += 1
        outcome = "refused" if error else "taken"

        # A core reset refuses the access and clears whatever it did
        if access.core_reset_met:
            if not error and False not in self.write_outcomes(access, cycle):
                raise Mismatch(f"the {access.text()} met a core reset and was taken, "
                               f"but the model refuses it before the reset")
            return

        if access.applied:
            if error:
                raise Mismatch(f"the {access.text()} acted in the core but ended refused")
            return
        outcomes = self.write_outcomes(access, cycle)
        if error not in outcomes:
            raise Mismatch(f"the {access.text()} was {outcome}, the model has it "
                           f"{'refused' if True in outcomes else 'taken'}")
        if not error:
            self.apply_write(access, cycle, f"the {access.text()} was taken")

    def check_read(self, access, cycle, read_data, error):
        address = access.address & 0xFFC
        if access.core_reset_met and error:
            return

        # Take the model's own answer, and every state that the trace cannot tell apart for STATUS
        values = set()
        errors = set()
        for states, in_reset, reads in self.window(access.cycle - COUNTER_LAG, cycle):
            if in_reset:
                continue
            if address not in REGISTER_NAMES:
                value, refused = Slice(self.model.banks).apb_read(address)
                values.add(value)
                errors.add(refused)
            elif address == STATUS:
                values.update(reads[ADDRESSES.index(STATUS)] & ~0x7 | state for state in states)
                errors.add(False)
            else:
                values.add(reads[ADDRESSES.index(address)])
                errors.add(False)
        if not errors:
            raise Mismatch(f"the {access.text()} was answered while the core was in reset")
        if error not in errors:
            raise Mismatch(f"the {access.text()} ended with apb_pslverr {int(error)}, the model has "
                           f"{' or '.join(str(int(value)) for value in sorted(errors))}")
        if read_data not in values:
            allowed = ", ".join(f"{value:#x}" for value in sorted(values)) or "nothing"
            raise Mismatch(f"the {access.text()} gave {read_data:#x} at cycle {cycle}, the model allows {allowed}")
        if address in COUNTERS:
            self.counts["counter reads"] += 1
            if len(values) == 1:
                self.counts["exact counter reads"] += 1
        else:
            self.counts["other reads"] += 1


def replay_trace(path, banks=None):
    """Return (counts, None) on a match, or (counts, text) on the first mismatch."""
    trace_banks, events = read_trace(path)
    if banks is not None and trace_banks != banks:
        raise TraceError(f"line 1: the trace names a design of {trace_banks} banks, not {banks}")
    banks = trace_banks
    replays = [Replay(banks)]
    for event in events:
        survivors = []
        failures = []
        for replay in replays:
            try:
                survivors.extend(replay.handle(event))
            except Mismatch as mismatch:
                failures.append(mismatch)
        if not survivors:
            reason = failures[0] if failures else "no reading of the cut writes fits"
            return replays[0].counts, f"line {event.number}, cycle {event.cycle}: {reason}"
        if len(survivors) > CANDIDATE_LIMIT:
            raise TraceError(f"line {event.number}: more than {CANDIDATE_LIMIT} open outcomes of cut writes")
        replays = survivors

    counts = replays[0].counts
    if counts["drain beats"] == 0 or counts["counter reads"] == 0:
        return counts, "nothing compared: the trace has no drain beat or no counter read"
    return counts, None


def main(argv=None):
    parser = argparse.ArgumentParser(description="Replay bench port traces through the reference model")
    parser.add_argument("traces", nargs="+", help="trace files written with +trace=FILE")
    parser.add_argument("--banks", type=int, choices=sorted(set(HEADERS.values())),
                        help="bank count of the design that every trace must name")
    arguments = parser.parse_args(argv)

    passed = 0
    failed = 0
    for path in arguments.traces:
        try:
            counts, problem = replay_trace(path, arguments.banks)
        except (OSError, TraceError) as error:
            counts, problem = None, str(error)
        if counts:
            print(f"{path}: {counts['row beats']} row beats, {counts['drain beats']} drain beats "
                  f"({counts['EMPTY beats']} EMPTY, {counts['CAPPED beats']} CAPPED), "
                  f"{counts['counter reads']} counter reads ({counts['exact counter reads']} exact), "
                  f"{counts['other reads']} other reads, {counts['writes']} writes, "
                  f"{counts['beats lost to reset']} beats lost to resets")
        if problem:
            print(f"MISMATCH {path}: {problem}")
            failed += 1
        else:
            print(f"MATCH {path}")
            passed += 1
    print(f"replay: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
