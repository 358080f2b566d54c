"""Falakro-AGG trace replay tests"""

import os
import random
import shutil
import sys
import tempfile
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from falakro_model import (
    CLOSE,
    COMMAND,
    DROPPED,
    ERRORS,
    GROUPS_ADDRESS,
    IDLE,
    OPEN,
    RADIX0,
    RADIX1,
    RADIX2,
    REVISION,
    ROWS,
    START,
    STATUS,
    Slice,
    pack_beat,
    pack_row,
)
from replay import HEADER, HEADERS, TraceError, replay_trace

WORK = tempfile.mkdtemp(prefix="falakro_replay_")


class TraceWriter:
    """Writes a trace as the bench would, with the model giving the slice's answers"""

    def __init__(self, banks=8):
        self.lines = [next(header for header, count in HEADERS.items() if count == banks)]
        self.cycle = 0
        self.model = Slice(banks)

    def add(self, text):
        self.lines.append(f"{self.cycle} {text}")

    def power_on(self):
        self.add("core_reset 0")
        self.add("apb_reset 0")
        self.model.assert_reset()
        self.cycle = 15
        self.add("core_reset 1")
        self.model.release_reset()
        self.cycle = 46
        self.add("apb_reset 1")
        self.cycle = 200
        self.model.finish_clear()

    def access(self, write, address, data=0, length=40):
        self.add(f"apb_begin {int(write)} {address:03x} {data:08x}")
        self.cycle += length
        if write:
            error = self.model.apb_write(address, data)
            read_data = 0
        else:
            read_data, error = self.model.apb_read(address)
        self.add(f"apb_end {int(write)} {address:03x} {data:08x} {read_data:08x} {int(error)}")
        self.cycle += 20

    def beat(self, rows):
        self.cycle += 1
        self.model.take_beat(rows)
        self.add(f"row {pack_beat(rows):0162x}")

    def drain(self):
        for data, last in self.model.drain_all():
            self.cycle += 1
            self.add(f"drain {data:024x} {int(last)}")

    def save(self, name, end=True):
        if end:
            self.add("end")
        path = os.path.join(WORK, name)
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")
        return path


def batch_trace(banks=8):
    writer = TraceWriter(banks)
    writer.power_on()
    writer.access(False, STATUS)
    for address, radix in ((RADIX0, 4), (RADIX1, 4), (RADIX2, 4)):
        writer.access(True, address, radix)
    writer.access(True, COMMAND, START)

    rng = random.Random(3)
    for _ in range(40):
        rows = [pack_row(rng.randrange(5), rng.randrange(4), rng.randrange(4), rng.randint(-1000, 1000),
                         rng.random() < 0.9) for _ in range(8)]
        writer.beat(rows)
    writer.cycle += 10
    for address in (ROWS, ERRORS, DROPPED, STATUS):
        writer.access(False, address)
    writer.access(True, COMMAND, CLOSE)
    writer.drain()
    writer.cycle += 10
    for address in (STATUS, ROWS):
        writer.access(False, address)
    return writer


def replayed(path):
    counts, problem = replay_trace(path)
    return problem


def edited(path, name, edit):
    with open(path) as handle:
        lines = handle.read().splitlines()
    lines = edit(lines)
    altered = os.path.join(WORK, name)
    with open(altered, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return altered


def first_index(lines, word):
    return next(index for index, line in enumerate(lines) if f" {word} " in line)


# Whole traces
def test_clean_trace_matches():
    path = batch_trace().save("clean.trace")
    counts, problem = replay_trace(path)
    assert problem is None, problem
    assert counts["row beats"] == 40
    assert counts["drain beats"] == 1024
    assert counts["counter reads"] == 7


def test_altered_sum_is_caught():
    path = batch_trace().save("clean.trace")

    def change_sum(lines):
        index = next(index for index, line in enumerate(lines) if " drain " in line and line.split()[2][7] != "0")
        fields = lines[index].split()
        fields[2] = fields[2][:15] + format(int(fields[2][15], 16) ^ 1, "x") + fields[2][16:]
        lines[index] = " ".join(fields)
        return lines

    problem = replayed(edited(path, "sum.trace", change_sum))
    assert problem and "drain beat gave group" in problem, problem


def test_dropped_row_beat_is_caught():
    path = batch_trace().save("clean.trace")

    def drop_beat(lines):
        del lines[first_index(lines, "row") + 5]
        return lines

    problem = replayed(edited(path, "dropped.trace", drop_beat))
    assert problem and ("read of" in problem or "drain beat" in problem), problem


def test_altered_counter_read_is_caught():
    path = batch_trace().save("clean.trace")

    def change_errors(lines):
        index = next(index for index, line in enumerate(lines) if " apb_end 0 018 " in line)
        fields = lines[index].split()
        fields[5] = f"{int(fields[5], 16) + 1:08x}"
        lines[index] = " ".join(fields)
        return lines

    problem = replayed(edited(path, "errors.trace", change_errors))
    assert problem and "read of ERRORS" in problem, problem


def test_refusal_of_a_taken_write_is_caught():
    path = batch_trace().save("clean.trace")

    def refuse_start(lines):
        index = next(index for index, line in enumerate(lines) if " apb_end 1 000 00000001 " in line)
        lines[index] = lines[index][:-1] + "1"
        return lines

    problem = replayed(edited(path, "start.trace", refuse_start))
    assert problem and "was refused, the model has it taken" in problem, problem


# Drain flags
def flip_drain_bit(lines, bit, choose):
    """Flip one bit of drain_tdata on the first drain beat that choose() accepts."""
    index = next(index for index, line in enumerate(lines) if " drain " in line and choose(int(line.split()[2], 16)))
    fields = lines[index].split()
    fields[2] = f"{int(fields[2], 16) ^ (1 << bit):024x}"
    lines[index] = " ".join(fields)
    return lines


def count_of(data):
    return (data >> 16) & 0xFFFF


def test_altered_drain_flags_are_caught():
    path = batch_trace().save("clean.trace")
    counts, problem = replay_trace(path)
    assert problem is None, problem
    with open(path) as handle:
        zero = sum(1 for line in handle if " drain " in line and count_of(int(line.split()[2], 16)) == 0)
    assert counts["EMPTY beats"] == zero and 0 < zero < 1024, zero
    assert counts["CAPPED beats"] == 0

    cases = {
        "empty_cleared.trace": (10, lambda data: count_of(data) == 0, "EMPTY 0"),
        "empty_set.trace": (10, lambda data: count_of(data) != 0, "EMPTY 1"),
        "capped_set.trace": (11, lambda data: True, "CAPPED 1"),
        "index_bit_10_set.trace": (12, lambda data: data & 0x3FF == 5, "group 1029"),
        "reserved_set.trace": (13, lambda data: count_of(data) != 0, "bits 15:13 0x1"),
        "last_reserved_set.trace": (15, lambda data: data & 0x3FF == 1023, "bits 15:13 0x4"),
    }
    for name, (bit, choose, text) in cases.items():
        problem = replayed(edited(path, name, lambda lines: flip_drain_bit(lines, bit, choose)))
        assert problem and "drain beat gave group" in problem and text in problem, (name, problem)
        print(f"  {name}: {problem[:120]}")


def test_derivative_drain_and_groups():
    path = batch_trace(banks=16).save("derivative.trace")
    counts, problem = replay_trace(path)
    assert problem is None, problem
    assert counts["drain beats"] == 2048
    with open(path) as handle:
        lines = handle.read().splitlines()
    drains = [line for line in lines if " drain " in line]
    assert drains[1024].split()[2].endswith("1400") and drains[-1].split()[2].endswith("17ff"), drains[-1]
    assert drains[-1].endswith(" 1") and not any(line.endswith(" 1") for line in drains[:-1])

    # Index bit 10 left out of bit 12, tlast on group 1,023, and a 1,024-group header
    cases = {
        "index_bit_10_cleared.trace": (lambda lines: flip_drain_bit(lines, 12, lambda data: data & 0x13FF == 0x1000),
                                       "drain beat gave group 0"),
        "tlast_early.trace": (lambda lines: [line[:-1] + "1" if " drain " in line and line.split()[2].endswith("07ff")
                                             else line for line in lines], "tlast 1"),
        "header_1024.trace": (lambda lines: [HEADER] + lines[1:], "drain beat"),
    }
    for name, (edit, text) in cases.items():
        problem = replayed(edited(path, name, edit))
        assert problem and text in problem, (name, problem)
        print(f"  {name}: {problem[:120]}")


def capped_trace():
    """Cap a batch, reset the core in its drain, and drain a batch below the cap."""
    writer = TraceWriter()
    writer.power_on()
    for address, radix in ((RADIX0, 16), (RADIX1, 8), (RADIX2, 8)):
        writer.access(True, address, radix)
    writer.access(True, COMMAND, START)
    rows = [pack_row(row, 3, 5, -7) for row in range(8)]
    for _ in range(8193):
        writer.beat(rows)
    writer.cycle += 10
    for address in (ROWS, DROPPED, STATUS):
        writer.access(False, address)
    writer.access(True, COMMAND, CLOSE)
    writer.drain()
    writer.cycle += 10
    writer.access(False, STATUS)

    writer.access(True, COMMAND, START)
    for _ in range(8193):
        writer.beat(rows)
    writer.access(True, COMMAND, CLOSE)
    writer.model.finish_flush()
    for _ in range(600):
        data, last = writer.model.drain_beat()
        writer.cycle += 1
        writer.add(f"drain {data:024x} {int(last)}")
    writer.add("core_reset 0")
    writer.model.assert_reset()
    writer.cycle += 3
    writer.add("core_reset 1")
    writer.model.release_reset()
    writer.cycle += 200
    writer.model.finish_clear()
    writer.access(False, STATUS)
    for address, radix in ((RADIX0, 10), (RADIX1, 10), (RADIX2, 10)):
        writer.access(True, address, radix)
    writer.access(True, COMMAND, START)
    writer.beat([pack_row(9, 9, 9, 1)] * 8)
    writer.access(True, COMMAND, CLOSE)
    writer.drain()
    writer.access(False, STATUS)
    return writer


def test_capped_drains_and_a_core_reset():
    path = capped_trace().save("capped.trace")
    counts, problem = replay_trace(path)
    assert problem is None, problem
    assert counts["CAPPED beats"] == 1024 + 600
    assert counts["EMPTY beats"] == (1024 - 8) + 600 + 1023

    # Clear CAPPED on a beat of the first capped drain, and set it on the last beat after the reset
    def drain_lines(lines):
        return [index for index, line in enumerate(lines) if " drain " in line]

    def clear_capped_in_first_drain(lines):
        index = drain_lines(lines)[700]
        fields = lines[index].split()
        fields[2] = f"{int(fields[2], 16) & ~(1 << 11):024x}"
        lines[index] = " ".join(fields)
        return lines

    def capped_after_reset(lines):
        index = drain_lines(lines)[-1]
        fields = lines[index].split()
        fields[2] = f"{int(fields[2], 16) | (1 << 11):024x}"
        lines[index] = " ".join(fields)
        return lines

    for name, edit in (("capped_cleared.trace", clear_capped_in_first_drain),
                       ("capped_after_reset.trace", capped_after_reset)):
        problem = replayed(edited(path, name, edit))
        assert problem and "drain beat gave group" in problem and "CAPPED" in problem, (name, problem)
        print(f"  {name}: {problem[:120]}")


# Traces that cannot be judged
def test_broken_traces_fail():
    path = batch_trace().save("clean.trace")
    checks = {
        "unparsed.trace": lambda lines: lines[:30] + ["310 row 12x"] + lines[30:],
        "unknown.trace": lambda lines: lines[:30] + [lines[30].replace(" row ", " row x", 1)[:-1]] + lines[31:],
        "noend.trace": lambda lines: lines[:-1],
        "header.trace": lambda lines: lines[1:],
        "late.trace": lambda lines: lines + ["99999 end"],
    }
    for name, edit in checks.items():
        try:
            replayed(edited(path, name, edit))
        except TraceError as error:
            print(f"  {name}: {error}")
        else:
            raise AssertionError(f"{name} was judged")

    empty = os.path.join(WORK, "empty.trace")
    open(empty, "w").close()
    for missing in (empty, os.path.join(WORK, "absent.trace")):
        try:
            replayed(missing)
        except TraceError as error:
            print(f"  {os.path.basename(missing)}: {error}")
        else:
            raise AssertionError(f"{missing} was judged")


def test_trace_of_the_other_size_fails():
    block = batch_trace().save("block.trace")
    derivative = batch_trace(16).save("derivative.trace")
    assert replay_trace(block, 8)[1] is None
    assert replay_trace(derivative, 16)[1] is None
    for path, banks in ((block, 16), (derivative, 8)):
        try:
            replay_trace(path, banks)
        except TraceError as error:
            print(f"  {os.path.basename(path)} as {banks} banks: {error}")
        else:
            raise AssertionError(f"{path} was judged as {banks} banks")


def test_trace_without_comparisons_fails():
    writer = TraceWriter()
    writer.power_on()
    writer.access(True, RADIX0, 4)
    problem = replayed(writer.save("nothing.trace"))
    assert problem and problem.startswith("nothing compared"), problem


# Resets and the states that the ports do not show
def reset_edge_trace(name, delay):
    writer = batch_trace()
    writer.access(True, COMMAND, START)
    rows = [pack_row(1, 1, 1, 5)] * 8
    writer.beat(rows)
    writer.add("core_reset 0")
    writer.model.assert_reset()
    writer.cycle += delay
    writer.add(f"row {pack_beat(rows):0162x}")
    return writer.save(name)


def test_beat_on_the_reset_edge_is_lost():
    counts, problem = replay_trace(reset_edge_trace("edge.trace", 1))
    assert problem is None, problem
    assert counts["beats lost to reset"] == 1

    problem = replayed(reset_edge_trace("late_beat.trace", 3))
    assert problem and "3 cycles into a core reset" in problem, problem


def test_clear_lasts_at_least_128_cycles():
    writer = TraceWriter()
    writer.power_on()
    writer.cycle = 50
    writer.add("apb_begin 0 004 00000000")
    writer.cycle = 100
    writer.add(f"apb_end 0 004 00000000 {IDLE:08x} 0")
    writer.cycle = 300
    writer.access(False, ROWS)
    writer.access(True, COMMAND, START)
    writer.access(True, COMMAND, CLOSE)
    writer.drain()
    problem = replayed(writer.save("short_clear.trace"))
    assert problem and "read of STATUS" in problem, problem


def test_write_cut_by_an_apb_reset_is_followed_both_ways():
    for radix in (1, 7):
        writer = TraceWriter()
        writer.power_on()
        writer.add("apb_begin 1 008 00000007")
        writer.cycle += 10
        writer.add("apb_reset 0")
        writer.cycle += 30
        writer.add("apb_reset 1")
        writer.cycle += 30
        writer.model.radix[0] = radix
        writer.access(False, RADIX0)
        writer.access(True, COMMAND, START)
        writer.access(False, STATUS)
        writer.access(True, COMMAND, CLOSE)
        writer.drain()
        problem = replayed(writer.save(f"cut_{radix}.trace"))
        assert problem is None, (radix, problem)

    writer.lines = [line.replace("apb_end 0 008 00000000 00000007", "apb_end 0 008 00000000 00000005")
                    for line in writer.lines]
    problem = replayed(writer.save("cut_wrong.trace", end=False))
    assert problem and "read of RADIX0" in problem, problem


def test_counter_read_while_rows_flow_takes_any_recent_value():
    writer = TraceWriter()
    writer.power_on()
    writer.access(True, COMMAND, START)
    rows = [pack_row(0, 0, 0, 1)] * 8
    writer.add("apb_begin 0 014 00000000")
    for _ in range(30):
        writer.beat(rows)
    writer.add(f"apb_end 0 014 00000000 {8 * 12:08x} 0")
    writer.cycle += 20
    writer.access(False, ROWS)
    writer.access(True, COMMAND, CLOSE)
    assert writer.model.state != OPEN
    writer.drain()
    problem = replayed(writer.save("flowing.trace"))
    assert problem is None, problem

    writer.lines = [line.replace(f"apb_end 0 014 00000000 {8 * 12:08x}", f"apb_end 0 014 00000000 {8 * 12 + 3:08x}")
                    for line in writer.lines]
    problem = replayed(writer.save("flowing_wrong.trace", end=False))
    assert problem and "read of ROWS" in problem, problem


def revision_trace():
    writer = TraceWriter()
    writer.power_on()
    writer.cycle = 20
    writer.access(False, REVISION)
    writer.access(True, REVISION, 0x0204)
    writer.access(False, GROUPS_ADDRESS)
    writer.access(True, GROUPS_ADDRESS, 2048)
    writer.cycle = 200
    for address, radix in ((RADIX0, 4), (RADIX1, 4), (RADIX2, 4)):
        writer.access(True, address, radix)
    writer.access(False, REVISION)
    writer.access(True, COMMAND, START)
    writer.beat([pack_row(1, 2, 3, 9)] * 8)
    writer.access(True, REVISION, 1)
    writer.access(False, REVISION)
    for address in (ROWS, STATUS):
        writer.access(False, address)
    writer.access(True, COMMAND, CLOSE)
    writer.drain()
    writer.access(True, REVISION, 2)
    writer.access(False, REVISION)
    writer.access(False, STATUS)
    return writer


def test_revision_reads_and_refused_writes():
    path = revision_trace().save("revision.trace")
    counts, problem = replay_trace(path)
    assert problem is None, problem
    assert counts["other reads"] >= 4

    def change_revision(lines):
        return [line.replace("apb_end 0 024 00000000 00000205", "apb_end 0 024 00000000 00000200") for line in lines]

    problem = replayed(edited(path, "revision_value.trace", change_revision))
    assert problem and "read of REVISION" in problem, problem

    def change_groups(lines):
        return [line.replace("apb_end 0 028 00000000 00000400", "apb_end 0 028 00000000 00000800") for line in lines]

    problem = replayed(edited(path, "groups_value.trace", change_groups))
    assert problem and "read of GROUPS" in problem, problem

    def take_groups_write(lines):
        return [line.replace("apb_end 1 028 00000800 00000000 1", "apb_end 1 028 00000800 00000000 0")
                for line in lines]

    problem = replayed(edited(path, "groups_write.trace", take_groups_write))
    assert problem and "write of GROUPS" in problem and "was taken" in problem, problem

    def take_write(lines):
        return [line.replace("apb_end 1 024 00000001 00000000 1", "apb_end 1 024 00000001 00000000 0")
                for line in lines]

    problem = replayed(edited(path, "revision_write.trace", take_write))
    assert problem and "write of REVISION" in problem and "was taken" in problem, problem


# A read right behind a radix write, with a one-cycle core reset while it waits
def pulse_trace(name, read_data, error):
    writer = TraceWriter()
    writer.power_on()
    writer.access(True, RADIX0, 9)
    writer.cycle -= 19
    writer.add("apb_begin 0 008 00000000")
    writer.cycle += 5
    writer.add("core_reset 0")
    writer.cycle += 1
    writer.add("core_reset 1")
    writer.model.assert_reset()
    writer.model.release_reset()
    writer.cycle += 30
    writer.add(f"apb_end 0 008 00000000 {read_data:08x} {int(error)}")
    writer.cycle += 200
    writer.model.finish_clear()
    writer.access(False, RADIX0)
    writer.access(True, COMMAND, START)
    writer.access(False, ROWS)
    writer.access(True, COMMAND, CLOSE)
    writer.drain()
    return writer.save(name)


def test_read_across_a_core_reset_pulse():
    for name, read_data, error in (("pulse_served.trace", 1, False), ("pulse_refused.trace", 0, True)):
        problem = replayed(pulse_trace(name, read_data, error))
        assert problem is None, (name, problem)

    problem = replayed(pulse_trace("pulse_wrong.trace", 5, False))
    assert problem and "read of RADIX0" in problem, problem


def late_refusal_trace(name, gap):
    writer = TraceWriter()
    writer.power_on()
    writer.access(True, RADIX0, 9)
    writer.add("core_reset 0")
    writer.cycle += 1
    writer.add("core_reset 1")
    writer.model.assert_reset()
    writer.model.release_reset()
    writer.cycle += gap - 1
    writer.add("apb_begin 0 008 00000000")
    writer.cycle += 30
    writer.add("apb_end 0 008 00000000 00000000 1")
    writer.cycle += 200
    writer.model.finish_clear()
    writer.access(False, RADIX0)
    writer.access(True, COMMAND, START)
    writer.access(False, ROWS)
    writer.access(True, COMMAND, CLOSE)
    writer.drain()
    return writer.save(name)


def test_refusal_set_up_after_a_core_reset_pulse():
    problem = replayed(late_refusal_trace("refused_near.trace", 21))
    assert problem is None, problem

    problem = replayed(late_refusal_trace("refused_far.trace", 60))
    assert problem and "read of RADIX0" in problem, problem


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
    shutil.rmtree(WORK)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
