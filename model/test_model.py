"""Falakro-AGG reference model tests"""

import collections
import itertools
import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cycle_model
from falakro_model import (
    CLEAR,
    CLOSE,
    COMMAND,
    COUNT_BITS,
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
    REVISION_VALUE,
    ROWS,
    START,
    STATUS,
    UPDATE,
    SIZES,
    Slice,
    bank_of,
    drain_flags,
    group_index,
    group_index_expanded,
    groups_of,
    pack_beat,
    pack_drain,
    pack_row,
    unpack_drain,
    unpack_row,
)


# Bank count of the design under test, set by main() for each size in turn
banks = 8


def groups():
    return groups_of(banks)


def idle_slice():
    model = Slice(banks)
    model.finish_clear()
    return model


def open_batch(radixes):
    model = idle_slice()
    for address, radix in zip((RADIX0, RADIX1, RADIX2), radixes):
        assert not model.apb_write(address, radix)
    assert not model.apb_write(COMMAND, START)
    return model


def read(model, address):
    data, error = model.apb_read(address)
    assert not error, f"read of {address:#05x} refused"
    return data


def drained_groups(model):
    assert not model.apb_write(COMMAND, CLOSE)
    model.finish_flush()
    return {index: (count, total) for index, count, total in (unpack_drain(data) for data, _ in model.drain_all())}


# Group index
def test_group_index_examples():
    assert group_index((3, 7, 2), (10, 20, 5)) == 473
    assert group_index_expanded((3, 7, 2), (10, 20, 5)) == 473
    assert group_index((6, 8, 15), (7, 9, 16)) == 1007
    assert group_index_expanded((6, 8, 15), (7, 9, 16)) == 1007
    assert group_index((1023, 0, 0), (1024, 1, 1)) == 1023
    assert group_index((0, 0, 1023), (1, 1, 1024)) == 1023
    assert group_index_expanded((0, 0, 1023), (1, 1, 1024)) == 1023
    assert group_index((0, 31, 0), (1, 32, 32)) == 31
    assert group_index_expanded((0, 31, 31), (1, 32, 32)) == 1023
    assert group_index((2047, 0, 0), (2048, 1, 1)) == 2047
    assert group_index_expanded((0, 0, 2047), (1, 1, 2048), banks=16) == 2047
    assert group_index_expanded((15, 7, 15), (16, 8, 16), banks=16) == 2047
    assert group_index_expanded((0, 0, 8), (16, 8, 16), banks=16) == 1024
    assert bank_of(2047, 16) == 15 and bank_of(1024, 16) == 0 and bank_of(1023, 8) == 7


def test_expanded_index_matches_every_valid_row():
    exhaustive = [(7, 9, 16), (1024, 1, 1), (1, 1024, 1), (1, 1, 1024), (32, 32, 1), (3, 5, 68), (4, 16, 16)]
    if banks == 16:
        exhaustive += [(2048, 1, 1), (1, 2048, 1), (1, 1, 2048), (64, 32, 1), (3, 5, 136), (16, 8, 16)]
    for radixes in exhaustive:
        product = radixes[0] * radixes[1] * radixes[2]
        seen = set()
        for codes in itertools.product(*(range(radix) for radix in radixes)):
            nested = group_index(codes, radixes)
            assert nested == group_index_expanded(codes, radixes, banks), (codes, radixes)
            assert nested < product
            seen.add(nested)
        assert len(seen) == product, radixes
        print(f"  radixes {radixes}: {product} codes agree")

    rng = random.Random(7)
    checked = 0
    while checked < 20000:
        first = rng.randint(1, groups())
        second = rng.randint(1, groups() // first)
        third = rng.randint(1, groups() // (first * second))
        radixes = tuple(rng.sample([first, second, third], 3))
        codes = tuple(rng.randrange(radix) for radix in radixes)
        assert group_index(codes, radixes) == group_index_expanded(codes, radixes, banks), (codes, radixes)
        checked += 1


# Packing
def test_row_and_drain_packing():
    row = pack_row(0x1234, 0x5678, 0x9ABC, -1, 1)
    assert row == 0x1_FFFF_FFFF_9ABC_5678_1234
    assert unpack_row(row) == (0x1234, 0x5678, 0x9ABC, -1, 1)
    assert pack_beat([0, row, 0, 0, 0, 0, 0, 0]) == row << 81
    assert pack_beat([0] * 7 + [1 << 80]) == 1 << 647

    assert pack_drain(5, 2, -3) == 0xFFFF_FFFF_FFFF_FFFD_0002_0005
    assert pack_drain(1023, 0, 0) == 0x7FF
    assert unpack_drain(0xFFFF_FFFF_FFFF_FFFD_0002_0005) == (5, 2, -3)

    # EMPTY in bit 10 and CAPPED in bit 11, with the fields left as they were
    assert pack_drain(1023, 0, 0, capped=True) == 0xFFF
    assert pack_drain(7, 1, 0, capped=True) == 0x0001_0807
    assert pack_drain(300, 0x8000, -1, capped=False) == 0xFFFF_FFFF_FFFF_FFFF_8000_012C
    assert unpack_drain(0xFFF) == (1023, 0, 0)
    assert drain_flags(0xFFF) == (True, True, 0)
    assert drain_flags(0x0001_0807) == (False, True, 0)
    assert drain_flags(0x8000_012C) == (False, False, 0)

    # Index bit 10 in bit 12, and bits 15:13 zero
    assert pack_drain(1024, 1, 5) == 0x5_0001_1000
    assert pack_drain(2047, 0, 0) == 0x17FF
    assert pack_drain(2047, 0, 0, capped=True) == 0x1FFF
    assert unpack_drain(0x17FF) == (2047, 0, 0)
    assert unpack_drain(0x5_0001_1000) == (1024, 1, 5)
    assert drain_flags(0x1FFF) == (True, True, 0)
    assert drain_flags(0xF000) == (False, False, 0x7)
    assert drain_flags(0x2000) == (False, False, 0x1)


# Register access and refusals
def test_reset_values_and_clear():
    model = Slice(banks)
    assert read(model, STATUS) == CLEAR
    assert [read(model, address) for address in (RADIX0, RADIX1, RADIX2)] == [1, 1, 1]
    assert [read(model, address) for address in (ROWS, ERRORS, DROPPED, COMMAND)] == [0, 0, 0, 0]
    assert read(model, GROUPS_ADDRESS) == groups()
    assert model.apb_write(RADIX0, 16)
    assert model.apb_write(COMMAND, START)
    model.finish_clear()
    assert read(model, STATUS) == IDLE


def test_refusals_in_each_state():
    model = idle_slice()
    assert model.apb_write(RADIX0, 0)
    assert model.apb_write(RADIX1, groups() + 1)
    assert model.apb_write(RADIX2, 0x10005)
    assert model.apb_write(RADIX2, 0x2000 | 5)
    assert read(model, RADIX2) == 1
    assert model.apb_write(RADIX0, 2049)
    assert model.apb_write(RADIX0, 0x1000)
    assert (model.apb_write(RADIX0, 2048), model.apb_write(RADIX0, 1025)) == ((False, False) if banks == 16
                                                                            else (True, True))
    assert read(model, RADIX0) == (1025 if banks == 16 else 1)
    assert not model.apb_write(RADIX0, groups())
    assert read(model, RADIX0) == groups()
    assert not model.apb_write(RADIX0, 1)
    assert model.apb_write(COMMAND, CLOSE)
    assert model.apb_write(COMMAND, 3)
    assert model.apb_write(COMMAND, 0)
    assert model.apb_write(STATUS, 1)
    assert model.apb_write(ROWS, 0)
    assert model.apb_write(ERRORS, 0)
    assert model.apb_write(DROPPED, 0)
    assert model.apb_read(0x020) == (0, True)
    assert model.apb_write(0x020, 1)
    assert model.apb_read(0xFFC) == (0, True)
    assert model.apb_write(GROUPS_ADDRESS, groups())
    assert model.apb_write(GROUPS_ADDRESS, 1)

    # Ignore address bits 1:0
    assert not model.apb_write(0x00B, 5)
    assert read(model, RADIX0) == 5
    assert read(model, 0x009) == 5

    # Refuse a product just above the group count (1,025 or 2,050) and change nothing
    largest = groups() // 25
    assert not model.apb_write(RADIX0, 5)
    assert not model.apb_write(RADIX1, 5)
    assert not model.apb_write(RADIX2, largest + 1)
    assert model.apb_write(COMMAND, START)
    assert read(model, STATUS) == IDLE
    assert not model.apb_write(RADIX2, largest)
    assert not model.apb_write(COMMAND, START)
    assert read(model, STATUS) == OPEN
    assert model.batch_radix == (5, 5, largest)

    # Open batch
    assert model.apb_write(RADIX0, 2)
    assert model.apb_write(COMMAND, START)
    assert read(model, RADIX0) == 5

    # Flush and drain
    assert not model.apb_write(COMMAND, CLOSE)
    assert read(model, STATUS) == FLUSH
    for address, data in ((COMMAND, CLOSE), (COMMAND, START), (RADIX0, 2)):
        assert model.apb_write(address, data)
    model.finish_flush()
    assert read(model, STATUS) == DRAIN
    model.drain_beat()
    for address, data in ((COMMAND, CLOSE), (COMMAND, START), (RADIX0, 2)):
        assert model.apb_write(address, data)
    while model.drain_beat()[1] is False:
        pass
    assert read(model, STATUS) == IDLE
    assert not model.apb_write(RADIX0, 2)
    assert not model.apb_write(COMMAND, START)


def register_values(model):
    return [model.apb_read(address) for address in (COMMAND, STATUS, RADIX0, RADIX1, RADIX2, ROWS, ERRORS, DROPPED,
                                                     REVISION, GROUPS_ADDRESS)]


def check_revision(model, label):
    assert read(model, REVISION) == 0x0205, label
    assert read(model, REVISION | 0x3) == 0x0205, label
    assert read(model, GROUPS_ADDRESS) == groups(), label
    assert read(model, GROUPS_ADDRESS | 0x2) == groups(), label
    before = register_values(model)
    for data in (0, 1, 2, 0x0103, 0x0104, 0x0200, 0x0205, 0xFFFFFFFF):
        assert model.apb_write(REVISION, data), f"{label}: REVISION write of {data:#x} taken"
    for data in (0, 1, 2, 1024, 2048, 0xFFFFFFFF):
        assert model.apb_write(GROUPS_ADDRESS, data), f"{label}: GROUPS write of {data:#x} taken"
        assert model.apb_write(GROUPS_ADDRESS | 0x1, data), f"{label}: GROUPS write of {data:#x} at 0x029 taken"
    assert register_values(model) == before, label
    assert read(model, REVISION) == 0x0205, label
    assert read(model, GROUPS_ADDRESS) == groups(), label
    print(f"  {label}: REVISION reads 0x0205 and GROUPS {groups()}, writes refused")


def test_revision_and_groups_in_every_state():
    assert REVISION_VALUE == 0x0205
    model = Slice(banks)
    check_revision(model, "CLEAR")
    model.finish_clear()
    check_revision(model, "IDLE")
    assert not model.apb_write(RADIX0, 4)
    assert not model.apb_write(COMMAND, START)
    model.take_beat([pack_row(3, 0, 0, 11)] * 8)
    check_revision(model, "OPEN")
    assert not model.apb_write(COMMAND, CLOSE)
    check_revision(model, "FLUSH")
    model.finish_flush()
    model.drain_beat()
    check_revision(model, "DRAIN")
    drained = {unpack_drain(data)[0]: data for data, _ in model.drain_all()}
    assert drained[3] == pack_drain(3, 8, 88)
    check_revision(model, "IDLE after the drain")

    # The other neighbours of REVISION stay unmapped
    for address in (0x020, 0x02C, 0x800, 0xFFC):
        assert model.apb_read(address) == (0, True)
        assert model.apb_write(address, 0x0200)

    # No access is taken in reset
    model.assert_reset()
    assert model.apb_read(REVISION) == (None, True)
    assert model.apb_read(GROUPS_ADDRESS) == (None, True)
    assert model.apb_write(REVISION, 0)
    model.release_reset()
    assert read(model, REVISION) == 0x0205
    assert read(model, GROUPS_ADDRESS) == groups()


def test_core_reset_mid_batch():
    model = open_batch((4, 4, 4))
    model.take_beat([pack_row(1, 1, 1, 10)] * 8)
    model.assert_reset()
    assert model.apb_read(ROWS) == (None, True)
    assert model.apb_write(RADIX0, 2)
    assert not model.row_ready_allowed
    model.release_reset()
    assert read(model, STATUS) == CLEAR
    assert read(model, ROWS) == 0
    assert read(model, RADIX0) == 1
    model.finish_clear()
    assert all(count == 0 for count in model.counts)


# Row outcomes
def test_row_outcomes_and_errors():
    model = open_batch((4, 4, 4))
    beat = [
        pack_row(1, 2, 3, 100),
        pack_row(1, 2, 3, 100, select=0),
        pack_row(4, 0, 0, 7),
        pack_row(3, 3, 3, -5),
        pack_row(0, 0, 4, 7),
        pack_row(0, 0xFFFF, 0, 7),
        pack_row(1, 2, 3, -1),
        pack_row(0, 0, 0, 9, select=0),
    ]
    outcomes = model.take_beat(pack_beat(beat))
    assert [outcome for outcome, _, _ in outcomes] == [UPDATE, "unselected", "error", UPDATE, "error", "error", UPDATE, "unselected"]
    assert read(model, ROWS) == 6
    assert read(model, ERRORS) == 3
    assert read(model, DROPPED) == 0

    groups = drained_groups(model)
    assert groups[57] == (2, 99)
    assert groups[63] == (1, -5)
    assert sum(count for count, _ in groups.values()) == 3


def test_cap_at_exactly_65535_rows():
    model = open_batch((4, 4, 4))
    full = [pack_row(1, 2, 3, -3)] * 8
    for _ in range(8191):
        model.take_beat(full)
    assert read(model, ROWS) == 65528

    # Fill to the cap with a partly unselected beat
    last = list(full)
    last[3] = pack_row(1, 2, 3, -3, select=0)
    model.take_beat(last)
    assert read(model, ROWS) == 65535
    assert read(model, DROPPED) == 0
    assert read(model, STATUS) == OPEN

    # Drop every selected row past the cap, out-of-range ones included
    beyond = [pack_row(1, 2, 3, 1000)] * 6 + [pack_row(9, 9, 9, 1), pack_row(1, 2, 3, 1, select=0)]
    model.take_beat(beyond)
    assert read(model, ROWS) == 65535
    assert read(model, ERRORS) == 0
    assert read(model, DROPPED) == 7
    assert read(model, STATUS) == OPEN | 0x100

    groups = drained_groups(model)
    assert groups[57] == (65535, -196605)
    assert read(model, STATUS) == IDLE | 0x100
    assert read(model, ROWS) == 65535

    # START clears the counters and CAPPED
    assert not model.apb_write(COMMAND, START)
    assert [read(model, address) for address in (STATUS, ROWS, ERRORS, DROPPED)] == [OPEN, 0, 0, 0]


def test_cap_drain_beat_and_dropped_saturation():
    model = open_batch((4, 4, 4))
    full = [pack_row(1, 2, 3, -3)] * 8
    for _ in range(8192):
        model.take_beat(full)
    assert read(model, ROWS) == 65535
    assert read(model, DROPPED) == 1
    for _ in range(8192):
        model.take_beat(full)
    assert read(model, DROPPED) == 65535

    assert not model.apb_write(COMMAND, CLOSE)
    beats = model.drain_all()
    assert beats[57] == (0xFFFF_FFFF_FFFD_0003_FFFF_0839, False)


def test_sign_extension_of_negative_sums():
    model = open_batch((8, 1, 1))
    model.take_beat([pack_row(5, 0, 0, -1), pack_row(5, 0, 0, -2)] + [pack_row(6, 0, 0, -(1 << 31))] * 2 + [pack_row(7, 0, 0, (1 << 31) - 1)] * 4)
    assert not model.apb_write(COMMAND, CLOSE)
    beats = model.drain_all()
    assert beats[5][0] == 0xFFFF_FFFF_FFFF_FFFD_0002_0005
    assert beats[6][0] == 0xFFFF_FFFF_0000_0000_0002_0006
    assert beats[7][0] == 0x0000_0001_FFFF_FFFC_0004_0007


def test_drain_order_tlast_and_clear():
    model = open_batch((32, 32, 1))
    model.take_beat([pack_row(31, 31, 0, 4)] * 8)
    assert not model.apb_write(COMMAND, CLOSE)
    beats = model.drain_all()
    assert len(beats) == groups()
    assert [unpack_drain(data)[0] for data, _ in beats] == list(range(groups()))
    assert [last for _, last in beats] == [False] * (groups() - 1) + [True]
    assert beats[1023][0] == 0x20_0008_03FF
    assert all(data == pack_drain(index, 0, 0) for index, (data, _) in enumerate(beats) if index != 1023)

    # The next batch starts from zero
    assert not model.apb_write(COMMAND, START)
    assert not model.apb_write(COMMAND, CLOSE)
    assert all(data == pack_drain(index, 0, 0) for index, (data, _) in enumerate(model.drain_all()))


# Drain flags
def doubling_batch(extra_selected):
    """Give group k exactly 2**k rows for k from 0 to 15, 65,535 rows, and one more row if asked."""
    model = open_batch((4, 4, 64))
    rng = random.Random(11)
    rows = []
    for group in range(16):
        rows += [pack_row(group % 4, (group // 4) % 4, group // 16, to_measure(rng))] * (1 << group)
    rows.append(pack_row(0, 2, 62, 5, select=int(extra_selected)))
    assert len(rows) == 65536
    for first in range(0, len(rows), 8):
        model.take_beat(rows[first:first + 8])
    return model


def check_flags(beats, capped):
    assert len(beats) == groups()
    for index, (data, last) in enumerate(beats):
        empty, capped_flag, reserved = drain_flags(data)
        drained_index, count, _ = unpack_drain(data)
        assert drained_index == index, (index, drained_index)
        assert empty == (count == 0), (index, count)
        assert capped_flag == capped, index
        assert reserved == 0, index
        assert (data >> 12) & 1 == index >> 10, index
        assert last == (index == groups() - 1), index


def test_empty_on_every_count_bit():
    model = doubling_batch(extra_selected=False)
    assert read(model, ROWS) == 65535
    assert read(model, DROPPED) == 0
    assert read(model, STATUS) == OPEN
    assert not model.apb_write(COMMAND, CLOSE)
    beats = model.drain_all()
    check_flags(beats, capped=False)

    counts = [unpack_drain(data)[1] for data, _ in beats]
    assert counts[:16] == [1 << group for group in range(16)]
    assert not any(counts[16:])
    assert [drain_flags(data)[0] for data, _ in beats] == [False] * 16 + [True] * (groups() - 16)

    # A zero test that leaves out any one count bit misses on exactly one of these beats
    for bit in range(COUNT_BITS):
        missed = [index for index, count in enumerate(counts) if count and not count & ~(1 << bit) & 0xFFFF]
        assert missed == [bit], (bit, missed)
    print("  every count bit from 0 to 15 is the only bit set on one non-empty beat")


def test_capped_on_every_beat_one_row_past_the_cap():
    model = doubling_batch(extra_selected=True)
    assert read(model, ROWS) == 65535
    assert read(model, DROPPED) == 1
    assert read(model, STATUS) == OPEN | 0x100
    assert not model.apb_write(COMMAND, CLOSE)
    beats = model.drain_all()
    check_flags(beats, capped=True)
    counts = [unpack_drain(data)[1] for data, _ in beats]
    assert counts[:16] == [1 << group for group in range(16)]
    assert not any(counts[16:])
    assert beats[-1] == (pack_drain(groups() - 1, 0, 0, capped=True), True)
    assert read(model, STATUS) == IDLE | 0x100

    # START clears CAPPED, so the next drain shows it on no beat
    assert not model.apb_write(COMMAND, START)
    assert not model.apb_write(COMMAND, CLOSE)
    beats = model.drain_all()
    check_flags(beats, capped=False)
    assert all(data == pack_drain(index, 0, 0) for index, (data, _) in enumerate(beats))


def test_all_groups_empty():
    model = open_batch((16, 8, 8))
    model.take_beat([pack_row(1, 1, 1, 9, select=0)] * 8)
    assert not model.apb_write(COMMAND, CLOSE)
    beats = model.drain_all()
    check_flags(beats, capped=False)
    assert all(drain_flags(data)[0] for data, _ in beats)
    assert beats[-1] == (0x7FF if banks == 8 else 0x17FF, True)


def test_last_beat_empty_below_the_group_count():
    model = open_batch((10, 10, 10))
    rows = [pack_row(group % 10, (group // 10) % 10, group // 100, group - 500) for group in range(1000)]
    for first in range(0, 1000, 8):
        model.take_beat(rows[first:first + 8])
    assert not model.apb_write(COMMAND, CLOSE)
    beats = model.drain_all()
    check_flags(beats, capped=False)
    empty = [index for index, (data, _) in enumerate(beats) if drain_flags(data)[0]]
    assert empty == list(range(1000, groups()))
    assert beats[-1] == (pack_drain(groups() - 1, 0, 0), True)
    assert beats[999][0] == pack_drain(999, 1, 499)


def test_capped_clears_at_a_core_reset():
    model = open_batch((4, 4, 4))
    full = [pack_row(1, 2, 3, -3)] * 8
    for _ in range(8193):
        model.take_beat(full)
    assert read(model, STATUS) == OPEN | 0x100
    assert not model.apb_write(COMMAND, CLOSE)
    model.finish_flush()
    first = [model.drain_beat() for _ in range(500)]
    assert all(drain_flags(data)[1] for data, _ in first)

    # Reset in mid-drain, then a batch that stays below the cap
    model.assert_reset()
    assert not model.capped
    model.release_reset()
    assert read(model, STATUS) == CLEAR
    model.finish_clear()
    assert read(model, STATUS) == IDLE
    for address, radix in zip((RADIX0, RADIX1, RADIX2), (10, 10, 10)):
        assert not model.apb_write(address, radix)
    assert not model.apb_write(COMMAND, START)
    model.take_beat([pack_row(9, 9, 9, 1)] * 8)
    assert not model.apb_write(COMMAND, CLOSE)
    beats = model.drain_all()
    check_flags(beats, capped=False)
    assert beats[999][0] == pack_drain(999, 8, 8)
    assert beats[-1] == (pack_drain(groups() - 1, 0, 0), True)


# Groups above 1,023
def test_upper_groups_and_index_bit_10():
    if banks == 8:
        # Codes that would reach group 1,024 or above are out of range on the 1,024-group block
        model = open_batch((1024, 1, 1))
        outcomes = model.take_beat([pack_row(1024, 0, 0, 1), pack_row(1023, 0, 0, 2)] + [pack_row(0, 0, 0, 0, 0)] * 6)
        assert [outcome for outcome, _, _ in outcomes[:2]] == ["error", UPDATE]
        print("  1,024 groups: code 1,024 of a radix of 1,024 is out of range")
        return

    model = open_batch((16, 8, 16))
    rows = [pack_row(0, 0, 8, 3), pack_row(15, 7, 15, -4), pack_row(15, 7, 7, 5), pack_row(5, 3, 12, 6),
            pack_row(15, 7, 16, 9), pack_row(16, 0, 8, 9), pack_row(0, 8, 8, 9), pack_row(1, 1, 8, 7, select=0)]
    outcomes = model.take_beat(rows)
    assert [group for _, group, _ in outcomes] == [1024, 2047, 1023, 1589, None, None, None, None]
    assert read(model, ERRORS) == 3
    assert not model.apb_write(COMMAND, CLOSE)
    beats = model.drain_all()
    check_flags(beats, capped=False)
    assert beats[1023] == (pack_drain(1023, 1, 5), False)
    assert beats[1024] == (0x3_0001_1000, False)
    assert beats[1589] == (pack_drain(1589, 1, 6), False)
    assert beats[2047] == (0xFFFF_FFFF_FFFF_FFFC_0001_13FF, True)
    assert [bank_of(group, 16) for group in (1024, 1589, 2047)] == [0, 5, 15]
    print("  groups 1,024, 1,589 and 2,047 drain with index bit 10 in bit 12")


def test_radixes_and_products_up_to_the_group_count():
    model = idle_slice()
    largest = groups()
    for radixes in ((largest, 1, 1), (1, largest, 1), (1, 1, largest), (2, largest // 2, 1), (8, 16, largest // 128)):
        for address, radix in zip((RADIX0, RADIX1, RADIX2), radixes):
            assert not model.apb_write(address, radix), radixes
        assert not model.apb_write(COMMAND, START), radixes
        assert not model.apb_write(COMMAND, CLOSE)
        model.drain_all()

    # Products just above the group count
    above = ((largest + 1, 1, 1), (1, 1, largest + 1))
    for radixes in above:
        assert any(model.apb_write(address, radix) for address, radix in zip((RADIX0, RADIX1, RADIX2), radixes))
    for radixes in ((5, 5, largest // 25 + 1), (largest // 2 + 1, 2, 1), (3, 3, largest // 9 + 1), (45, 46, 1)):
        product = radixes[0] * radixes[1] * radixes[2]
        for address, radix in zip((RADIX0, RADIX1, RADIX2), radixes):
            assert not model.apb_write(address, radix), radixes
        assert (product > largest) == model.apb_write(COMMAND, START), (radixes, product)
        if product <= largest:
            assert not model.apb_write(COMMAND, CLOSE)
            model.drain_all()
        print(f"  radixes {radixes}: product {product}, START {'refused' if product > largest else 'taken'}")


# Cycle model
def mixed_source(model, rng, crowded):
    """Classify random rows in the functional model and pass on their outcomes."""

    def source(beat):
        rows = []
        for _ in range(8):
            roll = rng.random()
            codes = tuple(rng.randrange(radix) for radix in model.batch_radix)
            if roll < 0.05:
                codes = (model.batch_radix[0], 0, 0)
            elif roll < 0.6:
                group = rng.choice(crowded)
                codes = (group % 16, (group // 16) % 8, group // 128)
            rows.append(pack_row(*codes, to_measure(rng), select=int(rng.random() > 0.05)))
        updates = []
        for outcome, group, measure in model.take_beat(rows):
            updates.append((group, measure) if outcome == UPDATE else None)
        return updates

    return source


def to_measure(rng):
    return rng.randrange(-(1 << 31), 1 << 31)


def test_bank_pipeline_matches_the_functional_model():
    for lanes in (8, 7, 6):
        rng = random.Random(lanes)
        model = open_batch((16, 8, groups() // 128))
        # Crowd a few entries of bank 3 so that both forwarding paths are used
        crowded = [3, 3 + banks, 3 + 2 * banks, groups() - banks + 3]
        source = mixed_source(model, rng, crowded)
        cycles = cycle_model.CycleModel(lanes, "rotating", "next", source, banks)
        for _ in range(6000):
            cycles.step()
        cycles.flush()
        sums, counts = cycles.group_results()
        assert sums == model.sums
        assert counts == model.counts
        cycles.check_results()
        print(f"  {lanes} lanes: {model.rows} rows, {model.errors} errors, banks match")


def test_grant_to_write_back_is_four_cycles():
    offered = [True]
    updates = []

    def source(beat):
        offered[0] = False
        return [(row, 1) for row in range(8)]

    model = cycle_model.CycleModel(8, "rotating", "next", source, banks)
    grants = []
    for _ in range(8):
        model.step(row_valid=offered[0])
        grants.append(sum(lane.bus is not None for lane in model.lanes))
        updates.append(sum(bank.updates for bank in model.banks))
    assert grants == [0, 0, 8, 0, 0, 0, 0, 0]
    assert updates == [0, 0, 0, 0, 0, 0, 8, 8]


def test_one_credit_overflows_a_lane_taking_two_rows():
    rng = random.Random(3)
    model = cycle_model.CycleModel(6, "fixed", "next", cycle_model.hot_source(rng, groups()), banks)
    model.need = [1] * 6
    try:
        for _ in range(20):
            model.step()
    except AssertionError as error:
        assert "credits" in str(error)
        print(f"  caught: {error}")
        return
    raise AssertionError("a lane took two rows with one credit and nothing failed")


# Throughput
CYCLES = 30000


def test_uniform_throughput_at_eight_lanes():
    best = cycle_model.measure(8, "uniform", "rotating", "next", CYCLES, 1, banks)
    register = cycle_model.measure(8, "uniform", "rotating", "register", CYCLES, 1, banks)
    print(f"  next credits {best.rows_per_lane_cycle:.3f}, credit register {register.rows_per_lane_cycle:.3f}")
    assert best.rows_per_lane_cycle >= 0.5
    assert register.rows_per_lane_cycle < best.rows_per_lane_cycle

    # Sixteen banks spread the same rows thinner than eight
    if banks == 16:
        block = cycle_model.measure(8, "uniform", "rotating", "next", CYCLES, 1, 8)
        print(f"  8 banks {block.rows_per_lane_cycle:.3f}, 16 banks {best.rows_per_lane_cycle:.3f}")
        assert best.rows_per_lane_cycle > block.rows_per_lane_cycle


def test_hot_throughput():
    for lanes in (8, 7, 6):
        hot = cycle_model.measure(lanes, "hot", "rotating", "next", CYCLES, 1, banks)
        print(f"  {lanes} lanes: {hot.rows_per_cycle:.3f} rows/cycle")
        assert abs(hot.rows_per_cycle - 1.0) <= 0.005


def test_rotating_map_beats_fixed_map():
    for lanes in (7, 6):
        rotating = cycle_model.measure(lanes, "uniform", "rotating", "next", CYCLES, 1, banks)
        fixed = cycle_model.measure(lanes, "uniform", "fixed", "next", CYCLES, 1, banks)
        print(f"  {lanes} lanes: rotating {rotating.rows_per_lane_cycle:.3f}, fixed {fixed.rows_per_lane_cycle:.3f}")
        assert rotating.rows_per_lane_cycle > fixed.rows_per_lane_cycle


# Throughput over few configured groups
FEW_GROUP_CYCLES = 20000

# Radixes for 1 to 17 and a few larger products, split over the three codes
FEW_GROUP_RADIXES = [
    (1, 1, 1), (1, 1, 3), (2, 2, 1), (5, 1, 1), (3, 2, 1), (1, 7, 1), (2, 2, 2), (3, 3, 1),
    (5, 1, 2), (11, 1, 1), (2, 3, 2), (1, 13, 1), (7, 2, 1), (5, 3, 1), (4, 2, 2), (17, 1, 1),
    (5, 5, 1), (11, 3, 1), (16, 8, 8),
]

# The derivative adds products that reach 9 to 16 banks, and all 2,048 groups
FEW_GROUP_RADIXES_16 = [(3, 3, 1), (13, 1, 1), (4, 2, 2), (17, 1, 1), (5, 5, 1), (11, 3, 1), (16, 8, 16)]


def configured_source(radixes, rng):
    """Draw each code uniformly below its radix, with every row selected."""

    def source(beat):
        rows = []
        for _ in range(8):
            codes = tuple(rng.randrange(radix) for radix in radixes)
            rows.append((group_index(codes, radixes), to_measure(rng)))
        return rows

    return source


def bank_bound(radixes):
    """Rows a cycle that the banks can take, one update a bank a cycle."""
    product = radixes[0] * radixes[1] * radixes[2]
    per_bank = collections.Counter(bank_of(group, banks) for group in range(product))
    return min(8, product / max(per_bank.values())), len(per_bank)


def promised(radixes):
    product = radixes[0] * radixes[1] * radixes[2]
    return product in (7, 8) or product >= 12


def configured_rate(radixes, cycles=FEW_GROUP_CYCLES, seed=1):
    source = configured_source(radixes, random.Random(seed))
    model = cycle_model.CycleModel(8, "rotating", "next", source, banks)
    for _ in range(1000):
        model.step()
    rows = 0
    for _ in range(cycles):
        rows += model.step()
    model.flush()
    model.check_results()
    return rows / cycles


def test_two_groups_take_two_banks():
    radixes = (2, 1, 1)
    bound, reached = bank_bound(radixes)
    rate = configured_rate(radixes)
    print(f"  radixes {radixes}: {reached} banks, bound {bound:.2f}, {rate:.3f} rows/cycle")
    assert reached == 2 and bound == 2
    assert rate <= bound
    assert abs(rate - 1.82) <= 0.03
    assert not promised(radixes)


# The interface document promises half a row a lane a cycle by product for the 1,024-group block only, so the
# derivative's few-group rates are held to the bank bound and printed
def test_few_groups_against_the_bank_bound():
    misses = []
    for radixes in FEW_GROUP_RADIXES if banks == 8 else FEW_GROUP_RADIXES_16:
        bound, reached = bank_bound(radixes)
        rate = configured_rate(radixes)
        product = radixes[0] * radixes[1] * radixes[2]
        verdict = "promised" if promised(radixes) else "not promised"
        print(f"  radixes {radixes}: {product} groups over {reached} banks, bound {bound:.2f}, {rate:.3f} rows/cycle, "
              f"{verdict if banks == 8 else 'not judged'}")
        if rate > bound:
            misses.append(f"{radixes} above its bound")
        if banks == 8 and promised(radixes) != (rate >= 4.0):
            misses.append(f"{radixes} at {rate:.3f} rows/cycle but {verdict}")
        if product == groups() and rate < 4.0:
            misses.append(f"all {product} groups at {rate:.3f} rows/cycle, below 4")
    assert not misses, ", ".join(misses)


def main():
    global banks
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0

    # Run every test on each design, falakro_agg (8 banks) and falakro_agg_2k (16 banks)
    for size in SIZES:
        banks = size
        print(f"{banks} banks, {groups()} groups")
        for name, function in tests:
            print(f"{name} [{banks} banks] ...", flush=True)
            try:
                function()
            except Exception:
                traceback.print_exc()
                print(f"FAIL {name} [{banks} banks]")
                failed += 1
            else:
                print(f"PASS {name} [{banks} banks]")
                passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
