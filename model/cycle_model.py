"""Falakro-AGG lane and bank cycle model"""

import random
import sys
import time
from collections import deque

from falakro_model import (
    BANKS,
    BEAT_ROWS,
    COUNT_BITS,
    SUM_BITS,
    bank_of,
    entry_of,
    groups_of,
    print_table,
    to_signed,
)

ENTRIES = 128
QUEUE_DEPTH = 4
CREDITS = 4

SUM_MASK = (1 << SUM_BITS) - 1
COUNT_MASK = (1 << COUNT_BITS) - 1


def lane_of_row(row, beat, lanes, mapping):
    if mapping == "fixed":
        return row % lanes
    return (row + BEAT_ROWS * beat) % lanes


def rows_per_beat(lane, lanes, mapping):
    """Largest number of rows that the lane can take from one beat."""
    if mapping == "fixed":
        return sum(1 for row in range(BEAT_ROWS) if row % lanes == lane)
    return -(-BEAT_ROWS // lanes)


class Lane:
    def __init__(self):
        self.pending = deque()
        self.queue = deque()
        self.credits = CREDITS
        self.bus = None


class Bank:
    def __init__(self):
        self.sums = [0] * ENTRIES
        self.counts = [0] * ENTRIES
        self.b = None
        self.a = None
        self.read_data = (0, 0)
        self.w = None
        self.w2 = None
        self.updates = 0

    def busy(self):
        return any(stage is not None for stage in (self.b, self.a, self.w, self.w2))

    def clock(self, incoming):
        """Advance the bank pipeline by one core_clk edge."""

        # Accumulate from the read data or a forwarded sum
        new_w = None
        if self.a is not None:
            entry, measure, select_w, select_w2 = self.a
            if select_w:
                operand_sum, operand_count = self.w[1], self.w[2]
            elif select_w2:
                operand_sum, operand_count = self.w2[1], self.w2[2]
            else:
                operand_sum, operand_count = self.read_data
            new_w = (entry, (operand_sum + measure) & SUM_MASK, (operand_count + 1) & COUNT_MASK)

        # Read before the write, so a read of the entry written on this edge returns the old data
        if self.b is not None:
            entry = self.b[0]
            self.read_data = (self.sums[entry], self.counts[entry])
        if self.w is not None:
            entry, total, count = self.w
            self.sums[entry] = total
            self.counts[entry] = count
            self.updates += 1

        # Compare the forward selects while the update moves from B to A
        new_a = None
        if self.b is not None:
            entry, measure = self.b
            select_w = self.a is not None and self.a[0] == entry
            select_w2 = self.w is not None and self.w[0] == entry
            new_a = (entry, measure, select_w, select_w2)

        self.w2 = self.w
        self.w = new_w
        self.a = new_a
        self.b = incoming


class CycleModel:
    """Lanes, credits, crossbar arbiters and bank pipelines, one core_clk cycle a step.

    The source returns the eight rows of each taken beat, each row either
    None (no group update, dropped at the index stage) or (group, measure).
    The ready rule loads row_ready from the next credit values ("next"),
    from the credit register less this cycle's accepts ("register"), or from
    the credit register with one credit spare for the beat that may be taken
    ("spare"). Only "next" sees the credits returned in the same cycle.
    """

    def __init__(self, lanes, mapping, ready_rule, source, banks=BANKS):
        if ready_rule not in ("next", "register", "spare"):
            raise ValueError(f"unknown ready rule {ready_rule}")
        if mapping not in ("rotating", "fixed"):
            raise ValueError(f"unknown row-to-lane map {mapping}")
        self.lane_count = lanes
        self.bank_count = banks
        self.groups = groups_of(banks)
        self.mapping = mapping
        self.ready_rule = ready_rule
        self.source = source
        self.lanes = [Lane() for _ in range(lanes)]
        self.banks = [Bank() for _ in range(banks)]
        self.pointer = [0] * banks
        self.need = [rows_per_beat(lane, lanes, mapping) for lane in range(lanes)]
        self.open = True
        self.row_ready = True
        self.beats = 0
        self.cycle = 0
        self.expected_sums = [0] * self.groups
        self.expected_counts = [0] * self.groups

    def step(self, row_valid=True):
        """Run one cycle and its closing edge. Returns the number of rows taken."""
        lanes = self.lanes
        lane_count = self.lane_count
        accept = row_valid and self.row_ready and self.open

        # Arbitrate each bank among the lane heads, round robin
        requests = [[] for _ in range(self.bank_count)]
        for number, lane in enumerate(lanes):
            if lane.queue:
                requests[lane.queue[0][0]].append(number)
        winners = []
        for bank, requesters in enumerate(requests):
            if requesters:
                pointer = self.pointer[bank]
                winner = min(requesters, key=lambda number: (number - pointer) % lane_count)
                self.pointer[bank] = (winner + 1) % lane_count
                winners.append(winner)

        # Move the lane buses into the banks' B registers
        incoming = [None] * self.bank_count
        for lane in lanes:
            if lane.bus is not None:
                bank, entry, measure = lane.bus
                if incoming[bank] is not None:
                    raise AssertionError(f"cycle {self.cycle}: two lane buses carry bank {bank}")
                incoming[bank] = (entry, measure)
        for bank, update in zip(self.banks, incoming):
            bank.clock(update)

        # Pop the granted heads onto the lane buses
        returned = [0] * lane_count
        for lane in lanes:
            lane.bus = None
        for number in winners:
            lane = lanes[number]
            lane.bus = lane.queue.popleft()
            returned[number] += 1

        # Form the index of each lane's oldest row, or drop it
        for number, lane in enumerate(lanes):
            if lane.pending:
                _, update = lane.pending.popleft()
                if update is None:
                    returned[number] += 1
                else:
                    group, measure = update
                    banks = self.bank_count
                    lane.queue.append((bank_of(group, banks), entry_of(group, banks), measure))

        # Take the beat into the row buffer
        taken = [0] * lane_count
        if accept:
            rows = self.source(self.beats)
            for row, update in enumerate(rows):
                number = lane_of_row(row, self.beats, lane_count, self.mapping)
                lanes[number].pending.append((self.beats, update))
                taken[number] += 1
                if update is not None:
                    group, measure = update
                    self.expected_sums[group] = (self.expected_sums[group] + measure) & SUM_MASK
                    self.expected_counts[group] = (self.expected_counts[group] + 1) & COUNT_MASK
            self.beats += 1

        # Update the credits and load row_ready
        ready = self.open
        for number, lane in enumerate(lanes):
            if self.ready_rule == "register":
                ready = ready and lane.credits - taken[number] >= self.need[number]
            elif self.ready_rule == "spare":
                ready = ready and lane.credits >= 2 * self.need[number]
            lane.credits += returned[number] - taken[number]
            if self.ready_rule == "next":
                ready = ready and lane.credits >= self.need[number]
        self.row_ready = ready

        self.check_lanes()
        self.cycle += 1
        return BEAT_ROWS if accept else 0

    def check_lanes(self):
        oldest = self.beats
        for number, lane in enumerate(self.lanes):
            if len(lane.queue) > QUEUE_DEPTH:
                raise AssertionError(f"cycle {self.cycle}: lane {number} queue overflows")
            if lane.credits < 0 or CREDITS - lane.credits != len(lane.pending) + len(lane.queue):
                raise AssertionError(f"cycle {self.cycle}: lane {number} credits do not match its rows")
            if lane.pending:
                oldest = min(oldest, lane.pending[0][0])
        if self.beats - oldest > 2:
            raise AssertionError(f"cycle {self.cycle}: the row buffer holds more than two beats")

    def busy(self):
        lanes_busy = any(lane.pending or lane.queue or lane.bus is not None for lane in self.lanes)
        return lanes_busy or any(bank.busy() for bank in self.banks)

    def flush(self, limit=100000):
        """Stop taking beats and run until the lanes and banks are empty."""
        self.open = False
        self.row_ready = False
        cycles = 0
        while self.busy():
            self.step(row_valid=False)
            cycles += 1
            if cycles > limit:
                raise AssertionError("the flush does not finish")
        return cycles

    def group_results(self):
        sums = []
        counts = []
        banks = self.bank_count
        for group in range(self.groups):
            bank = self.banks[bank_of(group, banks)]
            sums.append(to_signed(bank.sums[entry_of(group, banks)], SUM_BITS))
            counts.append(bank.counts[entry_of(group, banks)])
        return sums, counts

    def check_results(self):
        """Compare every group in the banks with the sums formed at the row port."""
        sums, counts = self.group_results()
        for group in range(self.groups):
            expected_sum = to_signed(self.expected_sums[group], SUM_BITS)
            if sums[group] != expected_sum or counts[group] != self.expected_counts[group]:
                raise AssertionError(
                    f"group {group}: bank holds sum {sums[group]} count {counts[group]}, "
                    f"expected {expected_sum} count {self.expected_counts[group]}"
                )


def uniform_source(rng, groups):
    def source(beat):
        return [(rng.randrange(groups), to_signed(rng.getrandbits(32), 32)) for _ in range(BEAT_ROWS)]

    return source


def hot_source(rng, groups):
    group = rng.randrange(groups)

    def source(beat):
        return [(group, to_signed(rng.getrandbits(32), 32)) for _ in range(BEAT_ROWS)]

    return source


class Result:
    def __init__(self, lanes, banks, traffic, mapping, ready_rule, cycles, seed, batch_rates, seconds):
        self.lanes = lanes
        self.banks = banks
        self.traffic = traffic
        self.mapping = mapping
        self.ready_rule = ready_rule
        self.cycles = cycles
        self.seed = seed
        self.seconds = seconds
        count = len(batch_rates)
        self.rows_per_cycle = sum(batch_rates) / count
        variance = sum((rate - self.rows_per_cycle) ** 2 for rate in batch_rates) / (count - 1)
        self.error = (variance / count) ** 0.5

    @property
    def rows_per_lane_cycle(self):
        return self.rows_per_cycle / self.lanes

    def table_line(self):
        return [
            self.lanes,
            self.banks,
            self.traffic,
            self.mapping,
            self.ready_rule,
            f"{self.rows_per_lane_cycle:.3f}",
            f"{self.rows_per_cycle:.3f}",
            f"{self.error / self.lanes:.4f}",
            f"{self.seconds:.1f}",
        ]


TABLE_HEADER = ["lanes", "banks", "groups", "row map", "row_ready", "rows/lane/cycle", "rows/cycle", "std error/lane", "seconds"]

BATCHES = 20


def measure(lanes, traffic, mapping, ready_rule, cycles, seed, banks=BANKS):
    """Measure the steady-state rate with row_valid held high and the drain idle."""
    rng = random.Random(seed)
    groups = groups_of(banks)
    source = uniform_source(rng, groups) if traffic == "uniform" else hot_source(rng, groups)
    model = CycleModel(lanes, mapping, ready_rule, source, banks)
    started = time.monotonic()

    # Skip the fill, then take batch means for the error estimate
    warmup = max(1000, cycles // 50)
    for _ in range(warmup):
        model.step()
    batch_length = cycles // BATCHES
    batch_rates = []
    for _ in range(BATCHES):
        rows = 0
        for _ in range(batch_length):
            rows += model.step()
        batch_rates.append(rows / batch_length)

    model.flush()
    model.check_results()
    seconds = time.monotonic() - started
    return Result(lanes, banks, traffic, mapping, ready_rule, batch_length * BATCHES, seed, batch_rates, seconds)


def cases_for(lanes, banks=BANKS):
    cases = [(lanes, "uniform", "rotating", rule, banks) for rule in ("next", "register", "spare")]
    if lanes < BEAT_ROWS:
        cases += [(lanes, "uniform", "fixed", rule, banks) for rule in ("next", "register")]
    cases.append((lanes, "hot", "rotating", "next", banks))
    return cases


def run_cases(cases, cycles, seed):
    results = {}
    for case in cases:
        lanes, traffic, mapping, rule, banks = case
        print(f"running {lanes} lanes, {banks} banks, {traffic} groups, {mapping} map, row_ready from {rule}",
              flush=True)
        results[case] = measure(lanes, traffic, mapping, rule, cycles, seed, banks)
    print()
    print_table(TABLE_HEADER, [result.table_line() for result in results.values()])
    print()
    return results


def check(cycles, seed, banks=BANKS):
    """Run the row_ready and row-to-lane comparisons and judge them."""
    cases = cases_for(8, banks) + cases_for(7, banks) + cases_for(6, banks)
    results = run_cases(cases, cycles, seed)
    failures = 0

    def judge(passed, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        failures += not passed

    def rate(lanes, traffic, mapping, rule):
        return results[(lanes, traffic, mapping, rule, banks)].rows_per_lane_cycle

    uniform8 = rate(8, "uniform", "rotating", "next")
    print(f"{banks} banks, {groups_of(banks)} groups")
    judge(uniform8 >= 0.5, f"8 lanes, uniform groups: {uniform8:.3f} rows/lane/cycle, at least 0.5")
    for rule in ("register", "spare"):
        slower = rate(8, "uniform", "rotating", rule)
        judge(slower < uniform8, f"8 lanes, row_ready from the credit register ({rule}): {slower:.3f}, below {uniform8:.3f}")
    for lanes in (8, 7, 6):
        hot = results[(lanes, "hot", "rotating", "next", banks)].rows_per_cycle
        judge(hot >= 0.995, f"{lanes} lanes, one group: {hot:.3f} rows/cycle, 1.0 expected")
    for lanes in (7, 6):
        rotating = rate(lanes, "uniform", "rotating", "next")
        fixed = rate(lanes, "uniform", "fixed", "next")
        judge(rotating > fixed, f"{lanes} lanes: rotating map {rotating:.3f} above fixed map {fixed:.3f}")
    for lanes in (7, 6):
        rotating = rate(lanes, "uniform", "rotating", "next")
        verdict = "meets" if rotating >= 0.5 else "misses"
        print(f"NOTE  {lanes} lanes, rotating map: {rotating:.3f} rows/lane/cycle {verdict} 0.5")

    print(f"{len(cases)} runs, {failures} comparison{'s' if failures != 1 else ''} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(check(100000, 1))
