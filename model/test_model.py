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
    DRAIN,
    DROPPED,
    ERRORS,
    FLUSH,
    GROUPS,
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
    Slice,
    bank_of,
    group_index,
    group_index_expanded,
    pack_beat,
    pack_drain,
    pack_row,
    unpack_drain,
    unpack_row,
)


def idle_slice():
    model = Slice()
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


def test_expanded_index_matches_every_valid_row():
    exhaustive = [(7, 9, 16), (1024, 1, 1), (1, 1024, 1), (1, 1, 1024), (32, 32, 1), (3, 5, 68), (4, 16, 16)]
    for radixes in exhaustive:
        product = radixes[0] * radixes[1] * radixes[2]
        seen = set()
        for codes in itertools.product(*(range(radix) for radix in radixes)):
            nested = group_index(codes, radixes)
            assert nested == group_index_expanded(codes, radixes), (codes, radixes)
            assert nested < product
            seen.add(nested)
        assert len(seen) == product, radixes
        print(f"  radixes {radixes}: {product} codes agree")

    rng = random.Random(7)
    checked = 0
    while checked < 20000:
        first = rng.randint(1, GROUPS)
        second = rng.randint(1, GROUPS // first)
        third = rng.randint(1, GROUPS // (first * second))
        radixes = tuple(rng.sample([first, second, third], 3))
        codes = tuple(rng.randrange(radix) for radix in radixes)
        assert group_index(codes, radixes) == group_index_expanded(codes, radixes), (codes, radixes)
        checked += 1


# Packing
def test_row_and_drain_packing():
    row = pack_row(0x1234, 0x5678, 0x9ABC, -1, 1)
    assert row == 0x1_FFFF_FFFF_9ABC_5678_1234
    assert unpack_row(row) == (0x1234, 0x5678, 0x9ABC, -1, 1)
    assert pack_beat([0, row, 0, 0, 0, 0, 0, 0]) == row << 81
    assert pack_beat([0] * 7 + [1 << 80]) == 1 << 647

    assert pack_drain(5, 2, -3) == 0xFFFF_FFFF_FFFF_FFFD_0002_0005
    assert pack_drain(1023, 0, 0) == 0x3FF
    assert unpack_drain(0xFFFF_FFFF_FFFF_FFFD_0002_0005) == (5, 2, -3)


# Register access and refusals
def test_reset_values_and_clear():
    model = Slice()
    assert read(model, STATUS) == CLEAR
    assert [read(model, address) for address in (RADIX0, RADIX1, RADIX2)] == [1, 1, 1]
    assert [read(model, address) for address in (ROWS, ERRORS, DROPPED, COMMAND)] == [0, 0, 0, 0]
    assert model.apb_write(RADIX0, 16)
    assert model.apb_write(COMMAND, START)
    model.finish_clear()
    assert read(model, STATUS) == IDLE


def test_refusals_in_each_state():
    model = idle_slice()
    assert model.apb_write(RADIX0, 0)
    assert model.apb_write(RADIX1, 1025)
    assert model.apb_write(RADIX2, 0x10005)
    assert read(model, RADIX2) == 1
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

    # Ignore address bits 1:0
    assert not model.apb_write(0x00B, 5)
    assert read(model, RADIX0) == 5
    assert read(model, 0x009) == 5

    # Refuse a product above 1,024 and change nothing
    assert not model.apb_write(RADIX0, 5)
    assert not model.apb_write(RADIX1, 5)
    assert not model.apb_write(RADIX2, 41)
    assert model.apb_write(COMMAND, START)
    assert read(model, STATUS) == IDLE
    assert not model.apb_write(RADIX2, 40)
    assert not model.apb_write(COMMAND, START)
    assert read(model, STATUS) == OPEN
    assert model.batch_radix == (5, 5, 40)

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
                                                     REVISION)]


def check_revision(model, label):
    assert read(model, REVISION) == 0x0103, label
    assert read(model, REVISION | 0x3) == 0x0103, label
    before = register_values(model)
    for data in (0, 1, 2, 0x0104, 0xFFFFFFFF):
        assert model.apb_write(REVISION, data), f"{label}: REVISION write of {data:#x} taken"
    assert register_values(model) == before, label
    assert read(model, REVISION) == 0x0103, label
    print(f"  {label}: REVISION reads 0x0103, writes refused")


def test_revision_in_every_state():
    assert REVISION_VALUE == 0x0103
    model = Slice()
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

    # The neighbours of REVISION stay unmapped
    for address in (0x020, 0x028, 0x800, 0xFFC):
        assert model.apb_read(address) == (0, True)
        assert model.apb_write(address, 0x0103)

    # No access is taken in reset
    model.assert_reset()
    assert model.apb_read(REVISION) == (None, True)
    assert model.apb_write(REVISION, 0)
    model.release_reset()
    assert read(model, REVISION) == 0x0103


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
    assert beats[57] == (0xFFFF_FFFF_FFFD_0003_FFFF_0039, False)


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
    assert len(beats) == 1024
    assert [unpack_drain(data)[0] for data, _ in beats] == list(range(1024))
    assert [last for _, last in beats] == [False] * 1023 + [True]
    assert beats[1023][0] == 0x20_0008_03FF
    assert all(data == index for index, (data, _) in enumerate(beats[:1023]))

    # The next batch starts from zero
    assert not model.apb_write(COMMAND, START)
    assert not model.apb_write(COMMAND, CLOSE)
    assert all(data == index for index, (data, _) in enumerate(model.drain_all()))


# Cycle model
def mixed_source(model, rng, groups):
    """Classify random rows in the functional model and pass on their outcomes."""

    def source(beat):
        rows = []
        for _ in range(8):
            roll = rng.random()
            codes = tuple(rng.randrange(radix) for radix in model.batch_radix)
            if roll < 0.05:
                codes = (model.batch_radix[0], 0, 0)
            elif roll < 0.6:
                group = rng.choice(groups)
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
        model = open_batch((16, 8, 8))
        # Crowd a few entries of bank 3 so that both forwarding paths are used
        cycles = cycle_model.CycleModel(lanes, "rotating", "next", mixed_source(model, rng, [3, 11, 19, 1019]))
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

    model = cycle_model.CycleModel(8, "rotating", "next", source)
    grants = []
    for _ in range(8):
        model.step(row_valid=offered[0])
        grants.append(sum(lane.bus is not None for lane in model.lanes))
        updates.append(sum(bank.updates for bank in model.banks))
    assert grants == [0, 0, 8, 0, 0, 0, 0, 0]
    assert updates == [0, 0, 0, 0, 0, 0, 8, 8]


def test_one_credit_overflows_a_lane_taking_two_rows():
    rng = random.Random(3)
    model = cycle_model.CycleModel(6, "fixed", "next", cycle_model.hot_source(rng))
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
    best = cycle_model.measure(8, "uniform", "rotating", "next", CYCLES, 1)
    register = cycle_model.measure(8, "uniform", "rotating", "register", CYCLES, 1)
    print(f"  next credits {best.rows_per_lane_cycle:.3f}, credit register {register.rows_per_lane_cycle:.3f}")
    assert best.rows_per_lane_cycle >= 0.5
    assert register.rows_per_lane_cycle < best.rows_per_lane_cycle


def test_hot_throughput():
    for lanes in (8, 7, 6):
        hot = cycle_model.measure(lanes, "hot", "rotating", "next", CYCLES, 1)
        print(f"  {lanes} lanes: {hot.rows_per_cycle:.3f} rows/cycle")
        assert abs(hot.rows_per_cycle - 1.0) <= 0.005


def test_rotating_map_beats_fixed_map():
    for lanes in (7, 6):
        rotating = cycle_model.measure(lanes, "uniform", "rotating", "next", CYCLES, 1)
        fixed = cycle_model.measure(lanes, "uniform", "fixed", "next", CYCLES, 1)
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
    groups = radixes[0] * radixes[1] * radixes[2]
    per_bank = collections.Counter(bank_of(group) for group in range(groups))
    return min(8, groups / max(per_bank.values())), len(per_bank)


def promised(radixes):
    groups = radixes[0] * radixes[1] * radixes[2]
    return groups in (7, 8) or groups >= 12


def configured_rate(radixes, cycles=FEW_GROUP_CYCLES, seed=1):
    model = cycle_model.CycleModel(8, "rotating", "next", configured_source(radixes, random.Random(seed)))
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
    bound, banks = bank_bound(radixes)
    rate = configured_rate(radixes)
    print(f"  radixes {radixes}: {banks} banks, bound {bound:.2f}, {rate:.3f} rows/cycle")
    assert banks == 2 and bound == 2
    assert rate <= bound
    assert abs(rate - 1.82) <= 0.03
    assert not promised(radixes)


def test_few_groups_against_the_bank_bound():
    misses = []
    for radixes in FEW_GROUP_RADIXES:
        bound, banks = bank_bound(radixes)
        rate = configured_rate(radixes)
        groups = radixes[0] * radixes[1] * radixes[2]
        verdict = "promised" if promised(radixes) else "not promised"
        print(f"  radixes {radixes}: {groups} groups over {banks} banks, bound {bound:.2f}, {rate:.3f} rows/cycle, {verdict}")
        if rate > bound:
            misses.append(f"{radixes} above its bound")
        if promised(radixes) != (rate >= 4.0):
            misses.append(f"{radixes} at {rate:.3f} rows/cycle but {verdict}")
    assert not misses, ", ".join(misses)


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        print(f"{name} ...", flush=True)
        try:
            function()
        except Exception:
            traceback.print_exc()
            print(f"FAIL {name}")
            failed += 1
        else:
            print(f"PASS {name}")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
