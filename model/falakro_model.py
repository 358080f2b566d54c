#!/usr/bin/env python3
"""Falakro-AGG reference model"""

import argparse
import sys

# Bank counts of the two designs: falakro_agg has 8 and falakro_agg_2k 16
BANKS = 8
SIZES = (8, 16)
ENTRIES = 128
GROUPS = ENTRIES * BANKS
BEAT_ROWS = 8
ROW_BITS = 81
ROW_CAP = 65535
CLEAR_CYCLES = 128

SUM_BITS = 48
COUNT_BITS = 16
MEASURE_BITS = 32

# Drain beat flags and index bit 10
EMPTY_BIT = 10
CAPPED_BIT = 11
INDEX_HIGH_BIT = 12

# Register addresses
COMMAND = 0x000
STATUS = 0x004
RADIX0 = 0x008
RADIX1 = 0x00C
RADIX2 = 0x010
ROWS = 0x014
ERRORS = 0x018
DROPPED = 0x01C
REVISION = 0x024
GROUPS_ADDRESS = 0x028

# Release 2.0, major number in bits 15:8 and minor in bits 7:0
REVISION_VALUE = 0x0205

START = 1
CLOSE = 2

# Batch states, as read in STATUS.STATE
CLEAR = 0
IDLE = 1
OPEN = 2
FLUSH = 3
DRAIN = 4

STATE_NAMES = {CLEAR: "CLEAR", IDLE: "IDLE", OPEN: "OPEN", FLUSH: "FLUSH", DRAIN: "DRAIN"}

# Row outcomes
UNSELECTED = "unselected"
CAPPED = "capped"
ERROR = "error"
UPDATE = "update"


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_row(c0, c1, c2, measure, select=1):
    word = to_unsigned(c0, 16)
    word |= to_unsigned(c1, 16) << 16
    word |= to_unsigned(c2, 16) << 32
    word |= to_unsigned(measure, MEASURE_BITS) << 48
    word |= (select & 1) << 80
    return word


def unpack_row(word):
    c0 = word & 0xFFFF
    c1 = (word >> 16) & 0xFFFF
    c2 = (word >> 32) & 0xFFFF
    measure = to_signed(word >> 48, MEASURE_BITS)
    select = (word >> 80) & 1
    return c0, c1, c2, measure, select


def pack_beat(rows):
    if len(rows) != BEAT_ROWS:
        raise ValueError(f"a beat has {BEAT_ROWS} rows, got {len(rows)}")
    data = 0
    for r, row in enumerate(rows):
        data |= to_unsigned(row, ROW_BITS) << (ROW_BITS * r)
    return data


def unpack_beat(data):
    mask = (1 << ROW_BITS) - 1
    return [(data >> (ROW_BITS * r)) & mask for r in range(BEAT_ROWS)]


def groups_of(banks):
    if banks not in SIZES:
        raise ValueError(f"a slice has 8 or 16 banks, not {banks}")
    return ENTRIES * banks


def index_bits(banks):
    return (groups_of(banks) - 1).bit_length()


def pack_drain(index, count, total, capped=False):
    count = to_unsigned(count, COUNT_BITS)
    data = index & 0x3FF
    data |= int(count == 0) << EMPTY_BIT
    data |= int(bool(capped)) << CAPPED_BIT
    data |= ((index >> 10) & 1) << INDEX_HIGH_BIT
    data |= count << 16
    data |= to_unsigned(to_signed(total, SUM_BITS), 64) << 32
    return data


def unpack_drain(data):
    index = (data & 0x3FF) | ((data >> INDEX_HIGH_BIT) & 1) << 10
    count = (data >> 16) & 0xFFFF
    total = to_signed(data >> 32, 64)
    return index, count, total


def drain_flags(data):
    """Return EMPTY, CAPPED and bits 15:13 of a drain beat."""
    empty = bool((data >> EMPTY_BIT) & 1)
    capped = bool((data >> CAPPED_BIT) & 1)
    return empty, capped, (data >> 13) & 0x7


def group_index(codes, radixes):
    c0, c1, c2 = codes
    r0, r1, _ = radixes
    return c0 + r0 * (c1 + r1 * c2)


def group_index_expanded(codes, radixes, banks=BANKS):
    # Form only the low index bits of each term, as the index unit does
    mask = groups_of(banks) - 1
    c0, c1, c2 = codes
    r0, r1, _ = radixes
    r01 = r0 * r1
    product1 = (r0 * c1) & mask
    product2 = (r01 * c2) & mask
    return (c0 + product1 + product2) & mask


def in_range(codes, radixes):
    return all(code < radix for code, radix in zip(codes, radixes))


def bank_of(group, banks=BANKS):
    return group % banks


def entry_of(group, banks=BANKS):
    return group // banks


class Slice:
    """Transaction-level model of the slice's ports and registers"""

    def __init__(self, banks=BANKS):
        self.banks = banks
        self.groups = groups_of(banks)
        self.reset()

    # Core reset
    def reset(self):
        self.in_reset = False
        self.state = CLEAR
        self.radix = [1, 1, 1]
        self.batch_radix = (1, 1, 1)
        self.rows = 0
        self.errors = 0
        self.dropped = 0
        self.capped = False
        self.sums = [0] * self.groups
        self.counts = [0] * self.groups
        self.drain_index = 0

    def assert_reset(self):
        self.reset()
        self.in_reset = True

    def release_reset(self):
        self.in_reset = False

    def finish_clear(self):
        if self.state != CLEAR:
            raise RuntimeError("the SRAM clear runs only after a core reset")
        self.state = IDLE

    @property
    def row_ready_allowed(self):
        return self.state == OPEN and not self.in_reset

    # Registers
    def status_word(self):
        return self.state | (int(self.capped) << 8)

    def apb_read(self, address):
        """Return (read data, slave error). Read data is None where it is not defined."""
        if self.in_reset:
            return None, True
        address &= 0xFFC
        values = {
            COMMAND: 0,
            STATUS: self.status_word(),
            RADIX0: self.radix[0],
            RADIX1: self.radix[1],
            RADIX2: self.radix[2],
            ROWS: self.rows,
            ERRORS: self.errors,
            DROPPED: self.dropped,
            REVISION: REVISION_VALUE,
            GROUPS_ADDRESS: self.groups,
        }
        if address not in values:
            return 0, True
        return values[address], False

    def apb_write(self, address, data):
        """Return True when the write is refused with apb_pslverr."""
        if self.in_reset:
            return True
        address &= 0xFFC
        data &= 0xFFFFFFFF

        if address in (RADIX0, RADIX1, RADIX2):
            if self.state != IDLE or not 1 <= data <= self.groups:
                return True
            self.radix[(address - RADIX0) // 4] = data
            return False

        if address == COMMAND:
            if data == START:
                return not self._start()
            if data == CLOSE:
                return not self._close()
            return True

        return True

    def _start(self):
        r0, r1, r2 = self.radix
        if self.state != IDLE or r0 * r1 * r2 > self.groups:
            return False
        self.batch_radix = (r0, r1, r2)
        self.rows = 0
        self.errors = 0
        self.dropped = 0
        self.capped = False
        self.state = OPEN
        return True

    def _close(self):
        if self.state != OPEN:
            return False
        self.state = FLUSH
        return True

    # Row stream
    def classify(self, row):
        """Decide one row's outcome in row order and update the counters.

        Returns (outcome, group, measure), with group None unless the row
        updates a group.
        """
        c0, c1, c2, measure, select = unpack_row(row)
        if not select:
            return UNSELECTED, None, measure

        if self.rows == ROW_CAP:
            self.dropped = min(self.dropped + 1, ROW_CAP)
            self.capped = True
            return CAPPED, None, measure

        self.rows += 1
        codes = (c0, c1, c2)
        if not in_range(codes, self.batch_radix):
            self.errors += 1
            return ERROR, None, measure
        return UPDATE, group_index(codes, self.batch_radix), measure

    def take_beat(self, beat):
        """Take one beat (a 648-bit integer or a list of eight rows)."""
        if not self.row_ready_allowed:
            raise RuntimeError(f"no beat is taken in state {STATE_NAMES[self.state]}")
        rows = unpack_beat(beat) if isinstance(beat, int) else list(beat)
        if len(rows) != BEAT_ROWS:
            raise ValueError(f"a beat has {BEAT_ROWS} rows, got {len(rows)}")

        outcomes = []
        for row in rows:
            outcome, group, measure = self.classify(row)
            if outcome == UPDATE:
                self.sums[group] = to_signed(self.sums[group] + measure, SUM_BITS)
                self.counts[group] = to_unsigned(self.counts[group] + 1, COUNT_BITS)
            outcomes.append((outcome, group, measure))
        return outcomes

    # Flush and drain
    def finish_flush(self):
        if self.state != FLUSH:
            raise RuntimeError("the flush follows CLOSE")
        self.state = DRAIN
        self.drain_index = 0

    def drain_beat(self):
        """Hand off the next drain beat and return (tdata, tlast)."""
        if self.state == FLUSH:
            self.finish_flush()
        if self.state != DRAIN:
            raise RuntimeError(f"no drain in state {STATE_NAMES[self.state]}")

        index = self.drain_index
        data = pack_drain(index, self.counts[index], self.sums[index], self.capped)
        last = index == self.groups - 1
        self.sums[index] = 0
        self.counts[index] = 0
        self.drain_index += 1
        if last:
            self.state = IDLE
        return data, last

    def drain_all(self):
        beats = []
        while True:
            data, last = self.drain_beat()
            beats.append((data, last))
            if last:
                return beats


# Command line
def print_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("-" * width for width in widths)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for line in lines:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)))


def run_throughput(arguments):
    import cycle_model

    cases = cycle_model.cases_for(arguments.lanes, arguments.banks)
    cycle_model.run_cases(cases, arguments.cycles, arguments.seed)
    return 0


def run_check(arguments):
    import cycle_model

    return cycle_model.check(arguments.cycles, arguments.seed, arguments.banks)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Falakro-AGG reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    throughput = commands.add_parser("throughput", help="measure rows per lane per cycle")
    throughput.add_argument("--lanes", type=int, default=8, choices=(6, 7, 8))
    throughput.add_argument("--banks", type=int, default=BANKS, choices=SIZES)
    throughput.add_argument("--cycles", type=int, default=100000)
    throughput.add_argument("--seed", type=int, default=1)
    throughput.set_defaults(handler=run_throughput)

    check = commands.add_parser("check", help="compare the row_ready and row-to-lane choices")
    check.add_argument("--banks", type=int, default=BANKS, choices=SIZES)
    check.add_argument("--cycles", type=int, default=100000)
    check.add_argument("--seed", type=int, default=1)
    check.set_defaults(handler=run_check)

    arguments = parser.parse_args(argv)
    return arguments.handler(arguments)


if __name__ == "__main__":
    sys.exit(main())
