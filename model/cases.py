#!/usr/bin/env python3
"""Bench cases of Carnallite-DMM, written to tests/cases from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from dmm_model import BANKS, DATA_MASK, ENTRIES, LATENCY, OUTPUTS, Inputs, drain_rule, run  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
MAX_CYCLES = 8192

STIM_COLUMNS = ("rst_n", "rst_phase", "scan_en", "scan_in",
                "rd0_valid", "rd0_mem", "rd0_offset", "rd1_valid", "rd1_mem", "rd1_offset",
                "wr_valid", "wr_config", "wr_mem", "wr_offset", "wr_data", "boundary")


def data_word(rng):
    return rng.getrandbits(64)


class Case:
    """One bench run: the inputs of every clock, built scenario by scenario."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.inputs = []
        self.phase = []
        self.scan = []
        self.rst_plan = {}
        self.rst_level = 0
        self.base = [0] * 16
        self.size = [0] * 16
        self.checks = []
        self.power_up()

    @property
    def now(self):
        return len(self.inputs)

    # One clock of the step bus
    def clock(self, rd0=None, rd1=None, wr=None, boundary=False):
        rng = self.rng
        x = Inputs()
        phase = 0
        if self.now in self.rst_plan:
            level, phase = self.rst_plan.pop(self.now)
            self.rst_level = level
            if level == 1:
                self.base = [0] * 16
                self.size = [0] * 16
        x.rst_n = self.rst_level

        for port, read in ((0, rd0), (1, rd1)):
            if read is None:
                mem, offset, valid = rng.randrange(16), rng.randrange(2048), 0
            else:
                (mem, offset), valid = read, 1
            setattr(x, f"rd{port}_valid", valid)
            setattr(x, f"rd{port}_mem", mem)
            setattr(x, f"rd{port}_offset", offset)

        if wr is None:
            x.wr_valid = 0
            x.wr_config = rng.randrange(2)
            x.wr_mem = rng.randrange(16)
            x.wr_offset = rng.randrange(2048)
            x.wr_data = data_word(rng)
        elif wr[0] == "config":
            _, mem, base, size = wr
            x.wr_valid, x.wr_config, x.wr_mem = 1, 1, mem
            x.wr_offset = rng.randrange(2048)
            x.wr_data = data_word(rng) & ~((0x7FF) | (0xFFF << 16)) & DATA_MASK
            x.wr_data |= base | (size << 16)
            self.base[mem], self.size[mem] = base, size
        else:
            _, mem, offset, data = wr
            x.wr_valid, x.wr_config, x.wr_mem, x.wr_offset, x.wr_data = 1, 0, mem, offset, data

        x.boundary = int(boundary)
        assert x.rd0_offset < 2048 and x.rd1_offset < 2048 and x.wr_offset < 2048 and x.wr_mem < 16
        self.inputs.append(x)
        self.phase.append(phase)
        self.scan.append(rng.randrange(256))
        return self.now - 1

    def idle(self, clocks):
        for _ in range(clocks):
            self.clock()

    def config(self, mem, base, size, **more):
        return self.clock(wr=("config", mem, base, size), **more)

    def write(self, mem, offset, data, **more):
        return self.clock(wr=("data", mem, offset, data), **more)

    # Reset at a random phase, low for `length` clock periods or a little more
    def reset(self, cycle, length=4, exact=True):
        fall = self.rng.randrange(13, 200)
        rise = fall if exact else self.rng.randrange(fall, 243)
        self.rst_plan[cycle] = (0, fall)
        self.rst_plan[cycle + length] = (1, rise)
        return cycle + length

    def power_up(self):
        self.rst_plan[0] = (0, 0)
        self.rst_plan[6] = (1, self.rng.randrange(13, 243))
        self.idle(9)

    def phys(self, mem, offset):
        return (self.base[mem] + offset) % 2048

    def offset_in_bank(self, mem, bank):
        first = (bank - self.base[mem]) % BANKS
        count = (self.size[mem] - first + BANKS - 1) // BANKS
        return first + BANKS * self.rng.randrange(count)

    def check(self, condition, text):
        self.checks.append((condition, text))


# Random traffic shared by the mixed and reset runs
def random_traffic(case, clocks, pool, strobe_gap=(8, 300), conflicts=0.05, config_rate=0.01):
    rng = case.rng
    next_strobe = case.now + rng.randrange(*strobe_gap)
    for _ in range(clocks):
        reads = []
        for port in range(2):
            if rng.random() < 0.75:
                if rng.random() < 0.85:
                    mem, offset = rng.choice(pool)
                else:
                    mem, offset = rng.randrange(16), rng.randrange(2048)
                reads.append((mem, offset))
            else:
                reads.append(None)
        if reads[0] and reads[1] and rng.random() > conflicts:
            bank0 = case.phys(*reads[0]) % BANKS
            for _ in range(8):
                if case.phys(*reads[1]) % BANKS != bank0:
                    break
                reads[1] = rng.choice(pool)
        wr = None
        roll = rng.random()
        if roll < config_rate:
            mem = rng.randrange(16)
            wr = ("config", mem, rng.randrange(2048), rng.choice([0, 64, 300, 2048, 4095, rng.randrange(4096)]))
        elif roll < 0.8:
            mem, offset = rng.choice(pool)
            if rng.random() < 0.05:
                offset = rng.randrange(2048)
            wr = ("data", mem, offset, data_word(rng))
        boundary = case.now == next_strobe
        if boundary:
            next_strobe = case.now + rng.randrange(*strobe_gap)
            if rng.random() < 0.1:
                next_strobe = case.now + rng.randrange(1, 3)
        case.clock(reads[0], reads[1], wr, boundary)


def configure(case, maps):
    for mem, (base, size) in maps.items():
        case.config(mem, base, size)
    case.idle(1)


def prewrite(case, mem, offsets, rng):
    """Write known words to the given offsets and let them drain."""
    words = {}
    for index, offset in enumerate(offsets):
        words[offset] = data_word(rng)
        case.write(mem, offset, words[offset], boundary=index == len(offsets) - 1)
    case.idle(len(offsets) + 8)
    return words


# Sustained workload: two reads and one write every clock
def case_workload():
    case = Case("workload", 101)
    rng = case.rng
    maps = {0: (0, 512), 1: (512, 512), 2: (1024, 768), 3: (1792, 256)}
    configure(case, maps)
    case.idle(2)

    length = 256
    patterns = ["uniform", "uniform", "skewed", "skewed", "uniform", "skewed", "skewed", "uniform"]
    mems = list(maps)

    def address_in_bank(bank):
        mem = rng.choice(mems)
        return mem, case.offset_in_bank(mem, bank)

    # Reads mostly go to words written in earlier cycles, so that their data is known
    written = [[] for _ in range(BANKS)]

    def read_in_bank(bank):
        if written[bank] and rng.random() < 0.9:
            return rng.choice(written[bank])
        return address_in_bank(bank)

    def epoch_addresses(pattern):
        if pattern == "uniform":
            counts = [16] * BANKS
        else:
            counts = [96, 5, 5, 5, 5, 4, 4, 4]
        chosen = {}
        for bank, count in enumerate(counts):
            while sum(1 for p in chosen if p % BANKS == bank) < count:
                mem, offset = address_in_bank(bank)
                chosen.setdefault(case.phys(mem, offset), (mem, offset))
        return list(chosen.values())

    def read_banks(pattern):
        if pattern == "uniform":
            return rng.sample(range(BANKS), 2)
        first = 0 if rng.random() < 0.40 else rng.randrange(1, BANKS)
        second = 1 if rng.random() < 0.40 and first != 1 else rng.choice([b for b in range(BANKS) if b != first])
        return [first, second]

    plan = []
    previous = None
    for pattern in patterns:
        addresses = epoch_addresses(pattern)
        writes = addresses * 2
        rng.shuffle(writes)
        # Draw the reads again until the previous epoch keeps the drain rule.
        while True:
            banks = [read_banks(pattern) for _ in range(length)]
            if previous is None:
                break
            busy = lambda t: set(banks[t - 1]) if 1 <= t <= length else set()
            entries = [case.phys(*a) for a in previous]
            if not drain_rule(0, entries, length, busy):
                break
        plan.append((writes, banks))
        previous = addresses

    for writes, banks in plan:
        for clock in range(length):
            rd0 = read_in_bank(banks[clock][0])
            rd1 = read_in_bank(banks[clock][1])
            mem, offset = writes[clock]
            case.clock(rd0, rd1, ("data", mem, offset, data_word(rng)), clock == length - 1)
        for mem, offset in sorted(set(writes)):
            written[case.phys(mem, offset) % BANKS].append((mem, offset))
    case.idle(160)
    case.check(lambda m: not m.overruns, "no overrun under the drain rule")
    case.check(lambda m: len([d for d in m.drain_times if d[1] == ENTRIES]) == len(patterns),
               "every emulated cycle closes a full epoch")
    case.check(lambda m: max(d[2] for d in m.drain_times) <= 256, "a full epoch drains within 256 clocks")
    return case


# Coalescing, a full epoch and the overflowing write
def case_coalesce():
    case = Case("coalesce", 102)
    rng = case.rng
    configure(case, {0: (0, 2048), 5: (1500, 200), 6: (0, 0)})
    overflow_targets = [1900, 1901, 1907]
    prewrite(case, 0, overflow_targets + [5, 6], rng)

    others = [p for p in range(2048) if p not in overflow_targets + [5, 1600, 1650]]
    pool = [5, 1600, 1650] + rng.sample(others, ENTRIES - 3)
    aliased = [1600, 1650]
    sequence = [(0, p) for p in pool] + [(0, p) for p in rng.sample(pool, 40)] \
        + [(0, p) for p in rng.sample(pool, 20)] + [(5, p - 1500) for p in aliased]
    rng.shuffle(sequence)
    for mem, offset in sequence:
        # A read of the address written in the same clock sees the old word
        rd0 = (0, 5) if case.phys(mem, offset) == 5 else None
        case.clock(rd0, None, ("data", mem, offset, data_word(rng)))
    # Epoch full: a new address overflows, a held address still coalesces
    case.write(0, overflow_targets[0], data_word(rng))
    case.write(0, pool[7], data_word(rng))
    case.write(0, overflow_targets[1], data_word(rng), rd0=(0, overflow_targets[1]))
    case.write(6, 3, data_word(rng))
    case.write(5, aliased[0] - 1500, data_word(rng))
    strobe = case.write(0, overflow_targets[2], data_word(rng), boundary=True)

    # Read everything back while it drains, then from the banks
    targets = pool + overflow_targets
    def read_all():
        remaining = list(targets)
        while remaining:
            first = remaining.pop(0)
            second = next((p for p in remaining if p % BANKS != first % BANKS), None)
            if second is not None:
                remaining.remove(second)
            case.clock((0, first), None if second is None else (0, second))
    read_all()
    case.idle(160)
    case.clock(boundary=True)
    case.idle(3)
    read_all()
    case.idle(10)
    case.check(lambda m: not m.overruns, "no overrun")
    case.check(lambda m: any(len(e) == ENTRIES for s, e in m.epochs_closed if s == strobe), "full epoch at the strobe")
    return case


# Model queries for the checks of a case
def response(m, t, port):
    out = m.cycles[t + LATENCY]
    if not out.value[f"resp{port}_valid"] or out.free[f"resp{port}_data"]:
        return None
    return out.value[f"resp{port}_data"]


def status(m, cycle, name):
    out = m.cycles[cycle]
    return None if out.free[name] else out.value[name]


def picked(m, cycle):
    chosen = m.picks.get(cycle)
    return None if chosen is None else (chosen.phys, chosen.data)


def read_banks(case, t):
    x = case.inputs[t]
    return {(case.base[getattr(x, f"rd{port}_mem")] + getattr(x, f"rd{port}_offset")) % BANKS
            for port in (0, 1) if getattr(x, f"rd{port}_valid")}


# Counterexamples of the epoch model checking, replayed at the ports. Each
# trace has its own words A and C in bank 0 and B in bank 1 (memory 0 has
# base 0), and its cycles count from the trace's first clock.
def epoch_traces(case):
    names = ("e1", "e2", "p1", "p2", "p3", "p4", "p5")
    words = {name: (1024 + 64 * k, 1025 + 64 * k, 1032 + 64 * k) for k, name in enumerate(names)}
    fill = [1536 + 8 * i + bank for bank in (0, 1) for i in range(8)]
    old = prewrite(case, 0, [w for name in names for w in words[name]] + fill, case.rng)

    # An empty epoch, so that the reads below go to the banks
    case.clock(boundary=True)
    case.idle(4)

    start = case.now
    expected = []
    for name, trace in zip(names, (trace_e1, trace_e2, trace_p1, trace_p2, trace_p3, trace_p4, trace_p5)):
        expected += trace(case, words[name], old, fill)
        case.idle(4)
    case.check(lambda m: [(s, lost) for s, lost in m.overruns if s >= start] == expected,
               "traces: overruns only at the consecutive strobes, with the lost words")


# E1: the picker is work-conserving, lowest free bank first
def trace_e1(case, words, old, fill):
    rng = case.rng
    a, b, _ = words
    new_a, new_b = data_word(rng), data_word(rng)
    case.write(0, a, new_a)
    s = case.write(0, b, new_b, boundary=True)
    case.idle(2)
    for t in range(s + 3, s + 257):
        rd0 = None if t in (s + 4, s + 256) else (0, rng.choice([a] + fill[:8]))
        rd1 = None if t in (s + 3, s + 4) else (0, rng.choice([b] + fill[8:]))
        case.clock(rd0, rd1, boundary=t == s + 256)
    after = [case.clock((0, a), (0, b)) for _ in range(2)]
    assert not drain_rule(s, [a, b], s + 256, lambda t: read_banks(case, t)), "E1 keeps the drain rule"

    case.check(lambda m: picked(m, s + 4) == (b, new_b), "E1: B picked in s+4, written at edge s+6")
    case.check(lambda m: picked(m, s + 5) == (a, new_a), "E1: A picked in s+5, written at edge s+7")
    case.check(lambda m: status(m, s + 261, "stat_overrun") == 0, "E1: no overrun in s+261")
    case.check(lambda m: all(response(m, t, 0) == new_a and response(m, t, 1) == new_b for t in after),
               "E1: A and B read the new words from s+257")
    return []


# E2: strobes in consecutive clocks lose the first epoch
def trace_e2(case, words, old, fill):
    a, b, _ = words
    s = case.write(0, a, 1, boundary=True)
    case.write(0, b, 1, rd0=(0, a), boundary=True)
    later = [case.clock((0, a), (0, b)) for _ in range(8)]
    case.idle(10)
    later.append(case.clock((0, a), (0, b), boundary=True))
    case.idle(2)
    later += [case.clock((0, a), (0, b)) for _ in range(2)]

    case.check(lambda m: status(m, s + 6, "stat_overrun") == 1, "E2: overrun in cycle 6")
    case.check(lambda m: response(m, s + 1, 0) == 1, "E2: the clock of the second strobe still sees A as a hit")
    case.check(lambda m: all(response(m, t, 0) == old[a] for t in later), "E2: A keeps its bank word from cycle 2")
    case.check(lambda m: all(response(m, t, 1) == 1 for t in later), "E2: B reads 1 from cycle 2")
    return [(s + 1, [a])]


# P1: a swap clears the candidates, nothing is picked in s+3
def trace_p1(case, words, old, fill):
    rng = case.rng
    a, b, _ = words
    x, y = data_word(rng), data_word(rng)
    t0 = case.write(0, b, data_word(rng), rd0=(0, a))
    case.write(0, a, x, rd0=(0, a), boundary=True)
    case.write(0, a, y, rd0=(0, a), boundary=True)
    for _ in range(3):
        case.clock((0, a))
    case.idle(8)
    during = case.clock((0, a), (0, b))
    case.idle(5)
    case.clock(boundary=True)
    after = case.clock((0, a), (0, b))

    reads_of_a = {t0: old[a], t0 + 1: old[a], t0 + 2: x, t0 + 3: y, t0 + 4: y, t0 + 5: y, during: y, after: y}
    case.check(lambda m: status(m, t0 + 7, "stat_overrun") == 1, "P1: overrun in cycle 7")
    case.check(lambda m: picked(m, t0 + 7) == (a, y), "P1: A=y picked in cycle 7")
    case.check(lambda m: all(picked(m, t) is None or picked(m, t)[0] != b for t in range(t0, after + 1)),
               "P1: B is never picked")
    case.check(lambda m: response(m, during, 1) == old[b] and response(m, after, 1) == old[b], "P1: B keeps its old word")
    case.check(lambda m: all(response(m, t, 0) == word for t, word in reads_of_a.items()), "P1: A reads x, then y")
    return [(t0 + 2, [b, a])]


# P2: the refill excludes the previous clock's pick
def trace_p2(case, words, old, fill):
    rng = case.rng
    a, b, c = words
    new_a, new_c = data_word(rng), data_word(rng)
    t0 = case.write(0, a, new_a, rd0=(0, c))
    case.write(0, c, new_c, rd0=(0, a), boundary=True)
    case.clock((0, a))
    case.clock((0, c))
    for _ in range(16):
        case.clock(None, (0, rng.choice([b] + fill[8:])))
    case.clock(None, (0, b), boundary=True)
    after = [case.clock((0, a), (0, b)), case.clock((0, c), (0, b))]
    case.idle(2)

    case.check(lambda m: picked(m, t0 + 5) == (a, new_a) and picked(m, t0 + 6) == (c, new_c),
               "P2: A and C written at edges 7 and 8")
    case.check(lambda m: [status(m, t, "stat_drain_busy") for t in range(t0 + 4, t0 + 26)] == [1] * 4 + [0] * 18,
               "P2: drain busy in cycles 4 to 7 only")
    case.check(lambda m: status(m, t0 + 25, "stat_overrun") == 0, "P2: no overrun at the next strobe")
    case.check(lambda m: [response(m, t, 0) for t in (t0 + 2, t0 + 3) + tuple(after)] == [new_a, new_c] * 2,
               "P2: A and C read back")
    return []


# P3: the epoch select travels with the read
def trace_p3(case, words, old, fill):
    rng = case.rng
    a, b, _ = words
    x, y = data_word(rng), data_word(rng)
    t0 = case.write(0, a, x, rd0=(0, a), boundary=True)
    case.write(0, a, y, rd0=(0, a), rd1=(0, b), boundary=True)
    case.clock((0, a))
    case.clock((0, a))
    case.idle(10)
    case.clock(boundary=True)
    case.idle(2)
    after = case.clock((0, a), (0, b))

    reads_of_a = {t0: old[a], t0 + 1: x, t0 + 2: y, t0 + 3: y, after: y}
    case.check(lambda m: m.cycles[t0 + 6].value["resp0_data"] == x and status(m, t0 + 6, "stat_overrun") == 1,
               "P3: resp0_data is x in cycle 6, with the overrun")
    case.check(lambda m: all(response(m, t, 0) == word for t, word in reads_of_a.items()), "P3: A reads x, then y")
    case.check(lambda m: response(m, after, 1) == old[b], "P3: B keeps its word")
    return [(t0 + 1, [a])]


# P4: the pending clear is held to its epoch
def trace_p4(case, words, old, fill):
    rng = case.rng
    a, b, _ = words
    new_a, new_b = data_word(rng), data_word(rng)
    t0 = case.write(0, a, new_a, rd1=(0, b), boundary=True)
    case.clock(None, (0, b))
    case.clock(None, (0, b), boundary=True)
    case.write(0, b, new_b)
    for _ in range(16):
        case.clock((0, rng.choice([a] + fill[:8])), (0, b))
    case.clock(None, (0, b), boundary=True)
    for _ in range(19):
        case.clock((0, rng.choice([a] + fill[:8])))
    case.clock(boundary=True)
    after = [case.clock((0, a), (0, b)) for _ in range(2)]

    case.check(lambda m: picked(m, t0 + 4) == (a, new_a), "P4: A picked in cycle 4")
    case.check(lambda m: picked(m, t0 + 24) == (b, new_b), "P4: B picked after the strobe of cycle 20")
    case.check(lambda m: [status(m, t, "stat_drain_busy") for t in range(t0 + 23, t0 + 43)] == [1] * 3 + [0] * 17,
               "P4: drain busy falls after B's bank write")
    case.check(lambda m: status(m, t0 + 7, "stat_overrun") == 0 and status(m, t0 + 45, "stat_overrun") == 0,
               "P4: no overrun")
    case.check(lambda m: all(response(m, t, 0) == new_a and response(m, t, 1) == new_b for t in after),
               "P4: A and B read back from cycle 41")
    return []


# P5: the refill exclusion is held to its epoch
def trace_p5(case, words, old, fill):
    rng = case.rng
    a, b, _ = words
    first, y = data_word(rng), data_word(rng)
    t0 = case.write(0, a, first, boundary=True)
    case.write(0, a, y)
    case.write(0, a, y, boundary=True)
    case.clock(None, (0, b))
    case.clock()
    case.clock(None, (0, b))
    case.idle(14)
    case.clock(boundary=True)
    case.idle(2)
    after = case.clock((0, a), (0, b))

    case.check(lambda m: picked(m, t0 + 4) == (a, first) and picked(m, t0 + 6) == (a, y),
               "P5: A picked in cycles 4 and 6, y written at edge 8")
    case.check(lambda m: [status(m, t, "stat_drain_busy") for t in range(t0 + 5, t0 + 26)] == [1] * 3 + [0] * 18,
               "P5: drain busy low from cycle 8")
    case.check(lambda m: response(m, after, 0) == y and response(m, after, 1) == old[b], "P5: A reads y")
    return []


# Strobe with a write, with a configuration packet, and in consecutive clocks
def case_boundary():
    case = Case("boundary", 103)
    rng = case.rng
    configure(case, {0: (0, 2048), 1: (64, 64)})
    known = [3, 12, 21, 30, 39, 48, 57, 66, 75, 84, 93, 102, 111, 64, 128, 200, 65, 129]
    prewrite(case, 0, known, rng)
    a = known

    # Strobe with the last write of the cycle
    for offset in a[0:3]:
        case.write(0, offset, data_word(rng))
    case.write(0, a[3], data_word(rng), rd0=(0, a[3]), rd1=(0, a[0]), boundary=True)
    case.clock((0, a[3]), (0, a[0]))
    case.clock((0, a[1]), (0, a[2]))
    case.idle(20)

    # Strobe with a configuration packet
    case.write(0, a[4], data_word(rng))
    case.write(1, 1, data_word(rng))
    case.clock((1, 0), (0, a[4]), ("config", 1, 128, 64), boundary=True)
    case.clock((1, 0), (0, a[4]))
    case.clock((1, 1), (0, a[5]))
    case.clock((0, 65), (0, 128))
    case.idle(20)

    # Strobes in consecutive clocks
    for offset in a[6:9]:
        case.write(0, offset, data_word(rng))
    first = case.write(0, a[9], data_word(rng), boundary=True)
    case.clock((0, a[6]), (0, a[7]), ("data", 0, a[10], data_word(rng)), boundary=True)
    case.clock((0, a[6]), (0, a[10]))
    case.clock((0, a[8]), (0, a[9]))
    case.idle(20)
    for offset in a[6:11]:
        case.clock((0, offset))

    # Three strobes in a row, the middle epoch empty
    case.write(0, a[11], data_word(rng))
    triple = case.clock((0, a[11]), boundary=True)
    case.clock((0, a[11]), boundary=True)
    case.clock((0, a[11]), None, ("data", 0, a[12], data_word(rng)), boundary=True)
    case.clock((0, a[11]), (0, a[12]))
    case.idle(20)
    case.clock((0, a[11]), (0, a[12]))

    # Out-of-range write with the strobe, then an empty strobe
    case.clock(None, None, ("data", 1, 64, data_word(rng)), boundary=True)
    case.idle(8)
    case.clock(boundary=True)
    case.idle(8)
    traces = case.now
    epoch_traces(case)
    case.check(lambda m: [s for s, _ in m.overruns if s < traces] == [first + 1, triple + 1],
               "overruns at the second strobes only")
    return case


# Configuration changes with writes staged and in flight
def case_config():
    case = Case("config", 104)
    rng = case.rng
    configure(case, {0: (0, 2048), 2: (100, 50), 3: (100, 50), 4: (300, 8), 7: (0, 0)})
    prewrite(case, 0, [105, 107, 205, 207, 300, 301, 302, 306, 515, 405], rng)

    # Reads of the packet's own clock use the old entry
    case.clock((4, 6), (4, 1))
    case.clock((4, 6), (4, 1), ("config", 4, 300, 4))
    case.clock((4, 6), (4, 1))
    case.clock((4, 2), (4, 3))

    # Staged and in-flight writes keep their translation
    case.write(2, 5, data_word(rng))
    case.write(2, 7, data_word(rng))
    case.clock(None, None, ("config", 2, 200, 50))
    case.write(2, 5, data_word(rng), rd0=(2, 7))
    case.write(2, 7, data_word(rng), boundary=True)
    case.clock((2, 5), (3, 5))
    case.clock((2, 7), (3, 7))
    case.idle(12)
    case.clock(boundary=True)
    case.idle(3)
    case.clock((2, 5), (3, 5))
    case.clock((2, 7), (3, 7))

    # Two packets to one entry in consecutive clocks
    case.clock(None, None, ("config", 6, 400, 10))
    case.clock((6, 15), (6, 5), ("config", 6, 500, 20))
    case.clock((6, 15), (6, 5))
    case.clock((0, 515), (0, 405))

    # Size set to zero with a write staged behind it
    case.write(4, 1, data_word(rng))
    case.clock(None, None, ("config", 4, 300, 0))
    case.write(4, 2, data_word(rng), rd0=(4, 1), boundary=True)
    case.clock((4, 1), (0, 301))
    case.clock((0, 302), (4, 2))
    case.idle(10)
    case.clock((0, 301), (0, 302))
    case.idle(8)
    return case


# Out-of-range, size-0 and wrapping accesses
def case_range():
    case = Case("range", 105)
    rng = case.rng
    maps = {0: (0, 2048), 1: (2000, 100), 2: (8, 0), 3: (16, 4095), 4: (40, 2048), 5: (600, 10)}
    configure(case, maps)
    known = [2047, 0, 51, 15, 39, 600, 609, 610, 8, 3, 11, 5, 13]
    prewrite(case, 0, known, rng)

    case.clock((5, 9), (5, 10))
    case.clock((5, 2047), (2, 0))
    case.clock((1, 47), (1, 48))
    case.clock((1, 99), (1, 100))
    case.clock((3, 2047), (4, 2047))
    case.clock((3, 0), (1, 2047))

    case.write(5, 10, data_word(rng))
    case.write(2, 0, data_word(rng))
    case.write(1, 48, data_word(rng))
    case.write(3, 2047, data_word(rng))
    case.write(4, 2047, data_word(rng))
    case.write(1, 100, data_word(rng), boundary=True)
    case.clock((0, 0), (0, 15))
    case.clock((0, 39), (0, 610))
    case.clock((0, 8), (1, 47))
    case.idle(12)
    case.clock(boundary=True)
    case.idle(3)
    case.clock((0, 0), (0, 15))
    case.clock((0, 39), (0, 610))
    case.clock((0, 8), (0, 2047))

    # Out-of-range reads still hold their bank for the drain
    case.write(0, 3, data_word(rng))
    hold = case.write(0, 11, data_word(rng), boundary=True)
    for clock in range(17):
        case.clock((2, 3), (2, 11), boundary=clock == 15)
    case.idle(3)
    case.clock((0, 3), (0, 5))
    case.clock((0, 11), (0, 13))

    # Reads with valid low do not hold their bank
    case.write(0, 5, data_word(rng))
    free = case.write(0, 13, data_word(rng), boundary=True)
    for clock in range(17):
        x = case.clock(boundary=clock == 15)
        case.inputs[x].rd0_mem, case.inputs[x].rd0_offset = 0, 5
        case.inputs[x].rd1_mem, case.inputs[x].rd1_offset = 0, 13
    case.idle(3)
    case.clock((0, 5), (0, 3))
    case.clock((0, 13), (0, 11))
    case.idle(8)
    case.check(lambda m: [s for s, _ in m.overruns] == [hold + 16], "out-of-range reads hold their bank")
    case.check(lambda m: all(s != free + 16 for s, _ in m.overruns), "invalid reads do not hold their bank")
    return case


# Bank conflicts
def case_conflict():
    case = Case("conflict", 106)
    rng = case.rng
    configure(case, {0: (0, 2048), 1: (0, 0), 2: (5, 100), 3: (13, 1)})
    known = [13, 21, 29, 100, 108, 4, 6, 44, 300, 301]
    prewrite(case, 0, known, rng)

    case.clock((0, 13), (0, 13))
    case.clock((0, 13), (0, 21))
    case.clock((0, 13), (2, 8))
    case.clock((0, 100), (1, 100))
    case.clock((1, 108), (0, 100))
    case.clock((1, 4), (1, 12))
    case.clock((0, 4), (0, 6))
    case.clock(None, (0, 44))
    case.clock((0, 44), None)
    case.clock((3, 0), (0, 29))
    case.clock((3, 1), (0, 29))

    # Read and write of one address in one clock, then hits in a conflict
    case.write(0, 300, data_word(rng), rd0=(0, 300), rd1=(0, 301))
    case.write(0, 301, data_word(rng), rd0=(0, 301), rd1=(0, 300))
    case.write(0, 44, data_word(rng), rd0=(0, 44), boundary=True)
    case.clock((0, 300), (0, 308))
    case.clock((0, 44), (0, 300))
    case.clock((0, 308), (0, 300))
    case.clock((0, 300), (0, 301))
    case.idle(12)
    case.clock(boundary=True)
    case.idle(3)
    case.clock((0, 300), (0, 300))
    case.clock((0, 301), (0, 44))
    case.idle(8)
    return case


# Drain rule at its bound: one bank holds a full epoch
def case_drain_bound():
    case = Case("drain_bound", 107)
    rng = case.rng
    configure(case, {0: (0, 2048)})
    set_a = [8 * row for row in range(128)]
    set_b = [8 * row for row in range(128, 256)]

    # Epochs in the order written: name, addresses, length of the cycle that
    # writes it, clocks of bank 0 held busy at the start of its drain window.
    plan = [("pre_a", set_a, 130, 0), ("pre_b", set_b, 256, 0), ("m1", set_a, 256, 126),
            ("m2", set_b, 256, 127), ("m3", set_a, 256, 126), ("m4", set_b, 255, 126),
            ("m5", set_a, 254, 0)]
    start = case.now
    strobes = []
    for _, _, length, _ in plan:
        start += length
        strobes.append(start - 1)
    orders = []
    for _, addresses, _, _ in plan:
        order = list(addresses)
        rng.shuffle(order)
        orders.append(order)

    # Bank 0 is read in the first `busy` clocks of each window, and in the
    # clock after the next strobe when the window ends before it. Those reads
    # check the words that the epoch before landed, its last entry first.
    busy_reads = {}
    for index, (_, _, _, busy) in enumerate(plan):
        if not busy or index + 1 == len(plan):
            continue
        strobe, following = strobes[index], strobes[index + 1]
        window_end = min(strobe + 256, following + 1)
        checked = list(reversed(orders[index - 1]))
        for t in range(strobe + 3, strobe + 3 + busy):
            busy_reads[t] = checked.pop(0)
        if following + 1 > window_end:
            busy_reads[following + 1] = checked.pop(0)

    for index, (_, _, length, _) in enumerate(plan):
        for clock in range(length):
            t = case.now
            rd0 = (0, busy_reads[t]) if t in busy_reads else None
            wr = ("data", 0, orders[index][clock], data_word(rng)) if clock < 128 else None
            case.clock(rd0, None, wr, clock == length - 1)

    # Read both sets back from the banks, leaving bank 0 free in the last
    # window cycle of m4
    case.clock()
    case.clock()
    for offset in reversed(orders[5]):
        case.clock((0, offset))
    case.idle(150)
    case.clock(boundary=True)
    case.idle(3)
    for offset in set_a:
        case.clock((0, offset))
    case.idle(8)

    s_of = dict(zip([p[0] for p in plan], strobes))
    case.check(lambda m: [s for s, _ in m.overruns] == [s_of["m3"], s_of["m5"]], "overrun past the bound only")
    case.check(lambda m: [lost for _, lost in m.overruns] == [[orders[3][-1]], [orders[5][-1]]],
               "one write lost at each overrun")
    case.check(lambda m: [d[2] for d in m.drain_times if d[0] in (s_of["m1"], s_of["m3"])] == [256, 256],
               "drain time 256 at the bound")
    reads = lambda t: {busy_reads[t] % BANKS} if t in busy_reads else set()
    for name, bad in (("m1", False), ("m2", True), ("m3", False), ("m4", True)):
        index = [p[0] for p in plan].index(name)
        short = drain_rule(strobes[index], set_a, strobes[index + 1], reads)
        assert bool(short) == bad, (name, short)
    return case


# Short emulated cycles after partly filled epochs
def case_short_cycle():
    case = Case("short_cycle", 108)
    rng = case.rng
    configure(case, {0: (0, 2048)})
    addresses = rng.sample(range(2048), 163)
    big = addresses[:100]
    fits = [p for p in addresses[100:] if p % BANKS != 0][:19]
    rest = [p for p in addresses[100:] if p not in fits]
    over = rest[:20]
    bank2 = [p for p in range(2, 2048, 8) if p not in addresses][:24]
    prewrite(case, 0, big, rng)
    prewrite(case, 0, fits + over + bank2, rng)

    order = list(big)
    rng.shuffle(order)
    for index, offset in enumerate(order):
        case.write(0, offset, data_word(rng), boundary=index == len(order) - 1)

    # Twenty clocks each; the strobe ends the window at the next clock
    def short(writes, bank2_reads=(), random_reads=False):
        start = case.now
        for clock in range(20):
            rd0 = rd1 = None
            if random_reads:
                rd0 = (0, rng.choice(big))
                rd1 = (0, rng.choice([p for p in big if p % BANKS != rd0[1] % BANKS]))
            if clock in bank2_reads:
                rd0 = (0, bank2[clock % len(bank2)])
            wr = ("data", 0, writes[clock], data_word(rng)) if clock < len(writes) else None
            case.clock(rd0, rd1, wr, clock == 19)
        return start + 19

    e19 = short(fits, random_reads=True)
    short(over)
    e12a = short(bank2[:12])
    # Window of e12a: cycles 3..21 after its strobe; bank 2 read in 7 of them
    short(bank2[12:24], bank2_reads=(2, 4, 6, 8, 10, 12, 14))
    last = short([], bank2_reads=(2, 4, 6, 8, 10, 12, 14, 16))
    case.idle(30)
    case.clock(boundary=True)
    case.idle(3)
    everything = big + fits + over + bank2
    while everything:
        first = everything.pop(0)
        second = next((p for p in everything if p % BANKS != first % BANKS), None)
        if second is not None:
            everything.remove(second)
        case.clock((0, first), None if second is None else (0, second))
    case.idle(8)
    case.check(lambda m: [s for s, _ in m.overruns] == [e19, e12a, last], "overruns past the rule only")
    case.check(lambda m: len(m.overruns[0][1]) >= 100 - 19 and len(m.overruns[1][1]) == 1 and len(m.overruns[2][1]) == 1,
               "lost sets")
    return case


# Every entry number in every bank, and every level of the lowest-entry search
def case_drain_sweep():
    case = Case("drain_sweep", 112)
    rng = case.rng
    configure(case, {0: (0, 2048)})

    # Eight full epochs each sit in one bank, on a random half of its rows.
    # The cycles after them last 129 clocks, which ends each drain window after
    # exactly 128 clocks, so a single missed or late pick shows as an overrun.
    epochs = []
    for bank in rng.sample(range(BANKS), BANKS):
        epochs.append([8 * row + bank for row in rng.sample(range(256), ENTRIES)])
    single = len(epochs)

    # Sixteen full epochs spread 16 entries over every bank by the entry
    # number. Bank (i mod 8) xor c puts every entry number in every bank, and
    # over the eight values of c each bank holds entries in the lower half of
    # every aligned group of 2, 4 and 8 entries and none in its upper half.
    # The other patterns do the same for groups of 16 to 128, with bank bit 2
    # taken from the group's half bit. Together they write every word again.
    patterns = [lambda i, c=c: (i % BANKS) ^ c for c in range(BANKS)]
    for level in range(4, 8):
        for half in range(2):
            low = rng.randrange(4)
            patterns.append(lambda i, level=level, half=half, low=low:
                            ((i % 4) ^ low) | ((((i >> (level - 1)) & 1) ^ half) << 2))
    rng.shuffle(patterns)
    rows = [rng.sample(range(256), 256) for _ in range(BANKS)]
    for pattern in patterns:
        banks = [pattern(entry) for entry in range(ENTRIES)]
        epochs.append([8 * rows[bank].pop() + bank for bank in banks])

    # Three clocks of slack after the spread epochs, so that their drain time
    # of E+2 shows on stat_drain_busy
    lengths = [129] * (single + 1) + [132] * (len(patterns) - 1) + [140]
    start = case.now
    strobes = []
    for length in lengths:
        start += length
        strobes.append(start - 1)
    windows = [(strobes[index] + 3, min(strobes[index] + 256, strobes[index + 1] + 1))
               for index in range(len(epochs))]

    def held_banks(t):
        held = set()
        for index, (first, last) in enumerate(windows):
            if first <= t <= last:
                held |= {address % BANKS for address in epochs[index]}
        return held

    # Port 0 reads each single-bank epoch back from its bank after the next
    # swap, as long as the next epoch leaves that bank free
    readback = {}
    for index in range(single - 1):
        for clock, address in enumerate(reversed(epochs[index])):
            readback[strobes[index + 1] + 3 + clock] = address

    # Port 1 reads written words of the other free banks, often in the row
    # that port 0 reads, so that a drain write into the wrong bank or row is
    # seen.
    known = []
    known_set = set()

    def second_read(t, first):
        allowed = set(range(BANKS)) - held_banks(t)
        if first is not None:
            allowed.discard(first % BANKS)
        if first is not None and rng.random() < 0.5:
            row = [a for a in (8 * (first // 8) + bank for bank in sorted(allowed)) if a in known_set]
            if row:
                return rng.choice(row)
        choices = [a for a in rng.sample(known, min(len(known), 32)) if a % BANKS in allowed]
        return choices[0] if choices else None

    for index, length in enumerate(lengths):
        if index >= 1:
            known.extend(epochs[index - 1])
            known_set.update(epochs[index - 1])
        addresses = epochs[index] if index < len(epochs) else []
        for clock in range(length):
            t = case.now
            first = readback.get(t)
            assert first is None or first % BANKS not in held_banks(t)
            second = second_read(t, first)
            wr = ("data", 0, addresses[clock], data_word(rng)) if clock < len(addresses) else None
            case.clock(None if first is None else (0, first), None if second is None else (0, second),
                       wr, clock == length - 1)

    # Every word of the banks, banks b and b+4 in one clock
    case.idle(3)
    pairs = []
    for bank in range(BANKS // 2):
        low = [8 * row + bank for row in rng.sample(range(256), 256)]
        high = [8 * row + bank + 4 for row in rng.sample(range(256), 256)]
        pairs.extend(zip(low, high))
    rng.shuffle(pairs)
    for first, second in pairs:
        case.clock((0, first), (0, second))
    case.idle(8)

    def read_banks(t):
        x = case.inputs[t]
        return {getattr(x, f"rd{port}_offset") % BANKS for port in (0, 1) if getattr(x, f"rd{port}_valid")}
    for index, addresses in enumerate(epochs):
        assert not drain_rule(strobes[index], addresses, strobes[index + 1], read_banks), index

    def full(m):
        return [epoch for _, epoch in m.epochs_closed if len(epoch) == ENTRIES]

    def lower_half_alone(m):
        for level in range(1, 8):
            half = 1 << (level - 1)
            for node in range(ENTRIES >> level):
                low = range(2 * half * node, 2 * half * node + half)
                high = range(2 * half * node + half, 2 * half * (node + 1))
                alone = set()
                for epoch in full(m):
                    alone |= {epoch.phys[i] % BANKS for i in low} - {epoch.phys[i] % BANKS for i in high}
                if alone != set(range(BANKS)):
                    return False
        return True

    case.check(lambda m: not m.overruns, "no overrun at the bound")
    case.check(lambda m: [d[2] for d in m.drain_times] == [ENTRIES + 2] * len(epochs),
               "every full epoch drains in E+2 clocks")
    case.check(lambda m: {(p % BANKS, i) for e in full(m)[:single] for i, p in enumerate(e.phys)}
               == {(b, i) for b in range(BANKS) for i in range(ENTRIES)}, "every entry number in every bank")
    case.check(lower_half_alone, "every bank alone in the lower half of every aligned group")
    case.check(lambda m: all(word is not None for word in m.bank), "every bank word known")
    return case


# Reset with pending entries in both epochs
def case_reset_pending():
    case = Case("reset_pending", 109)
    rng = case.rng
    configure(case, {0: (0, 2048)})
    held = [8 * r for r in range(1, 9)] + [8 * r + 1 for r in range(1, 9)]
    filling = [8 * r + b for r in range(20, 22) for b in range(2, 8)]
    prewrite(case, 0, held + filling, rng)

    order = list(held)
    rng.shuffle(order)
    for index, offset in enumerate(order):
        case.write(0, offset, data_word(rng), boundary=index == len(order) - 1)
    # Reads hold banks 0 and 1 in every clock, so the draining epoch gets no pick
    fall = case.now + 20
    rise = case.reset(fall, length=4)
    bank0 = [p for p in held if p % 8 == 0]
    bank1 = [p for p in held if p % 8 == 1]
    clock = 0
    while case.now <= fall + 1:
        wr = ("data", 0, filling[clock % len(filling)], data_word(rng)) if case.now < fall - 1 else None
        case.clock((0, bank0[clock % 8]), (0, bank1[clock % 8]), wr)
        clock += 1
    case.idle(rise + 3 - case.now)
    configure(case, {0: (0, 2048)})
    after = case.now

    def read_back():
        for first, second in zip(bank0, bank1):
            case.clock((0, first), (0, second))
        for index in range(0, len(filling), 2):
            case.clock((0, filling[index]), (0, filling[index + 1]))
    read_back()
    case.clock(boundary=True)
    case.idle(20)
    case.clock(boundary=True)
    case.idle(3)
    read_back()

    # First new write after reset
    first_write = case.write(0, bank0[0], data_word(rng), boundary=True)
    case.clock((0, bank0[0]), (0, bank1[0]))
    case.idle(10)
    case.clock(boundary=True)
    case.idle(3)
    case.clock((0, bank0[0]), (0, bank1[0]))
    case.idle(8)
    case.check(lambda m: not any(src == "hit" for (t, _), (_, src) in m.reads.items() if after <= t <= first_write),
               "no hit after reset before the first new write")
    case.check(lambda m: m.reads.get((first_write + 1, 0), (0, ""))[1] == "hit", "hit after the first new write")
    return case


# Reset alone in mid-traffic at the minimum length
def case_reset_traffic():
    case = Case("reset_traffic", 110)
    rng = case.rng
    maps = {0: (0, 2048), 1: (1000, 200), 2: (2040, 64), 3: (300, 0)}
    pool = [(0, rng.randrange(2048)) for _ in range(120)] + [(1, rng.randrange(220)) for _ in range(40)] \
        + [(2, rng.randrange(64)) for _ in range(20)] + [(3, 1)]
    configure(case, maps)
    for index in range(4):
        random_traffic(case, rng.randrange(150, 300), pool, strobe_gap=(20, 140), config_rate=0)
        fall = case.now + 2
        rise = case.reset(fall, length=4, exact=index % 2 == 0)
        random_traffic(case, rise + 1 - case.now, pool, config_rate=0)
        # First clock after the rise: always ignored. Second: accepted here.
        spare = 4 + index
        case.clock((0, 5), (spare, 0), ("config", spare, 700, 16))
        case.clock((0, 6), (1, 0), ("config", 1, 1000, 200))
        case.clock((1, 3), (spare, 1), ("config", 0, 0, 2048))
        case.clock((1, 4), (spare, 2), ("config", 2, 2040, 64))
        case.config(3, 300, 0)
        case.base[spare], case.size[spare] = 0, 0
    random_traffic(case, 200, pool, config_rate=0.01)
    case.idle(20)
    return case


# Random mixed traffic
def case_random():
    case = Case("random", 111)
    rng = case.rng
    maps = {m: (rng.randrange(2048), rng.choice([0, 16, 100, 300, 700, 2048, 3000])) for m in range(16)}
    maps[0] = (0, 2048)
    configure(case, maps)
    pool = [(0, rng.randrange(2048)) for _ in range(200)] + \
        [(m, rng.randrange(min(2048, maps[m][1] + 4))) for m in range(1, 16) for _ in range(10)]
    random_traffic(case, 1500, pool, strobe_gap=(5, 300), conflicts=0.08, config_rate=0.004)
    case.idle(20)
    return case


CASES_LIST = [case_workload, case_coalesce, case_boundary, case_config, case_range, case_conflict,
              case_drain_bound, case_short_cycle, case_drain_sweep, case_reset_pending, case_reset_traffic, case_random]


def render(case, model):
    cycles = len(case.inputs)
    assert cycles <= MAX_CYCLES, f"{case.name}: {cycles} clocks"
    head = f"// generated by model/cases.py ({case.name}), do not edit\n"
    stim = [head, "// " + " ".join(STIM_COLUMNS) + "\n"]
    for t, x in enumerate(case.inputs):
        words = [x.rst_n, case.phase[t], 0, case.scan[t],
                 x.rd0_valid, x.rd0_mem, x.rd0_offset, x.rd1_valid, x.rd1_mem, x.rd1_offset,
                 x.wr_valid, x.wr_config, x.wr_mem, x.wr_offset, x.wr_data, x.boundary]
        stim.append(" ".join(f"{w:x}" for w in words) + "\n")
    names = [name for name, _ in OUTPUTS]
    expect = [head, "// " + " ".join(names) + " then the free bits of each\n"]
    for t in range(cycles):
        out = model.cycles[t]
        words = [out.value[n] & ~out.free[n] for n in names] + [out.free[n] for n in names]
        expect.append(" ".join(f"{w:x}" for w in words) + "\n")
    return "".join(stim), "".join(expect)


def self_test(case, model):
    for condition, text in case.checks:
        assert condition(model), f"{case.name}: {text}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the files in tests/cases")
    parser.add_argument("--summary", action="store_true", help="print the model's view of each case")
    args = parser.parse_args()

    CASES.mkdir(parents=True, exist_ok=True)
    stale = []
    for build in CASES_LIST:
        case = build()
        model = run(case.inputs)
        self_test(case, model)
        stim, expect = render(case, model)
        if args.summary:
            print(f"{case.name}: {len(case.inputs)} clocks, overruns at {[s for s, _ in model.overruns]}, "
                  f"drain times {[d[2] for d in model.drain_times]}")
        for suffix, text in ((".stim", stim), (".exp", expect)):
            path = CASES / (case.name + suffix)
            if args.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(path.name)
            else:
                path.write_text(text)
    if stale:
        print("stale or missing: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
