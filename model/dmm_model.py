"""Cycle-accurate reference model of Carnallite-DMM at its ports."""

from dataclasses import dataclass, field

ENTRIES = 128
BANKS = 8
WORDS = 2048
LATENCY = 5
DATA_MASK = (1 << 64) - 1

OUTPUTS = (
    ("resp0_valid", 1),
    ("resp0_data", 64),
    ("resp1_valid", 1),
    ("resp1_data", 64),
    ("stat_rd_range", 2),
    ("stat_wr_range", 1),
    ("stat_conflict", 1),
    ("stat_overflow", 1),
    ("stat_overrun", 1),
    ("stat_drain_busy", 1),
)
OUTPUT_WIDTH = dict(OUTPUTS)


@dataclass
class Inputs:
    rst_n: int = 1
    rd0_valid: int = 0
    rd0_mem: int = 0
    rd0_offset: int = 0
    rd1_valid: int = 0
    rd1_mem: int = 0
    rd1_offset: int = 0
    wr_valid: int = 0
    wr_config: int = 0
    wr_mem: int = 0
    wr_offset: int = 0
    wr_data: int = 0
    boundary: int = 0


@dataclass
class Cycle:
    """Expected outputs of one cycle and the bits that are left free."""
    value: dict = field(default_factory=lambda: {name: 0 for name, _ in OUTPUTS})
    free: dict = field(default_factory=lambda: {name: 0 for name, _ in OUTPUTS})

    def free_all(self):
        for name, width in OUTPUTS:
            self.free[name] = (1 << width) - 1


@dataclass
class Pick:
    cycle: int
    entry: int
    phys: int
    data: int


class Epoch:
    """Tags and write data of one epoch, in allocation order."""

    def __init__(self):
        self.phys = []
        self.data = []
        self.index = {}

    def __len__(self):
        return len(self.phys)

    def write(self, phys, data):
        if phys in self.index:
            self.data[self.index[phys]] = data
            return "coalesced"
        if len(self.phys) == ENTRIES:
            return "overflow"
        self.index[phys] = len(self.phys)
        self.phys.append(phys)
        self.data.append(data)
        return "new"

    def lookup(self, phys):
        entry = self.index.get(phys)
        return None if entry is None else self.data[entry]


class Drain:
    """The draining epoch as the commit sequencer sees it from its swap edge on."""

    def __init__(self, epoch=None, strobe=None):
        self.epoch = epoch if epoch is not None else Epoch()
        self.strobe = strobe
        self.unpicked = [[] for _ in range(BANKS)]
        for entry, phys in enumerate(self.epoch.phys):
            self.unpicked[phys % BANKS].append(entry)
        self.picks = []

    def remaining(self):
        return sum(len(entries) for entries in self.unpicked)

    def lost(self):
        entries = sorted(entry for bank in self.unpicked for entry in bank)
        return [self.epoch.phys[entry] for entry in entries]

    def pick(self, cycle, busy_banks):
        for bank in range(BANKS):
            if self.unpicked[bank] and bank not in busy_banks:
                entry = self.unpicked[bank].pop(0)
                chosen = Pick(cycle, entry, self.epoch.phys[entry], self.epoch.data[entry])
                self.picks.append(chosen)
                return chosen
        return None


class DmmModel:
    """Call step() once per clock with the inputs presented in that cycle.

    step(x) for cycle t returns the expected outputs of cycle t+1. Outputs
    around a falling rst_n are marked free afterwards (the specification lets
    requests of the six clocks before the fall answer or not), so callers that
    write files should take the final list from `cycles` at the end.
    """

    def __init__(self):
        self.cycle = 0
        self.rst_n = []
        self.cycles = [Cycle()]
        self.cycles[0].free_all()
        self.unjudged = {1, 2, 3}
        self.pending = {}
        self.bank = [None] * WORDS
        self.bank_writes = []
        self.picks = {}
        self.epochs_closed = []
        self.overruns = []
        self.drain_times = []
        self.reads = {}
        self.clear()

    # Internal reset
    def clear(self):
        self.base = [0] * 16
        self.size = [0] * 16
        self.filling = Epoch()
        self.visible = Epoch()
        self.drain = Drain()
        self.swaps = {}
        self.pending = {c: o for c, o in self.pending.items() if c <= self.cycle}
        self.picks = {c: p for c, p in self.picks.items() if c <= self.cycle}

    def reset_active(self, cycle):
        # Two-flop synchronizer: rst_n presented in cycle c is sampled at edge
        # c+1 and reaches the engine's reset in cycle c+2. The synchronizer
        # starts unknown, so the first two cycles count as reset.
        if cycle < 2:
            return True
        return self.rst_n[cycle - 2] == 0

    def translate(self, mem, offset):
        in_range = offset < self.size[mem]
        phys = (self.base[mem] + offset) % WORDS
        return in_range, phys

    def out(self, cycle):
        return self.pending.setdefault(cycle, Cycle())

    def free_cycles(self, first, last):
        for cycle in range(max(first, 0), last + 1):
            if cycle < len(self.cycles):
                self.cycles[cycle].free_all()
            else:
                self.unjudged.add(cycle)

    # Bank writes of picks up to cycle t, landing at edge p+2
    def land(self, t):
        still = []
        for chosen in self.bank_writes:
            if chosen.cycle > t:
                still.append(chosen)
                continue
            # A pick whose bank write is still in flight when the internal
            # reset asserts may land or not.
            uncertain = self.reset_active(chosen.cycle + 1) or self.reset_active(chosen.cycle + 2)
            self.bank[chosen.phys] = None if uncertain else chosen.data
        self.bank_writes = still

    def step(self, x: Inputs):
        t = self.cycle
        self.rst_n.append(x.rst_n)

        if t >= 1 and x.rst_n == 0 and self.rst_n[t - 1] == 1:
            self.free_cycles(t - 1, t + 3)

        self.land(t)

        if self.reset_active(t):
            self.clear()
            self.pending = {c: o for c, o in self.pending.items() if c <= t}
            self.finish(t)
            return self.cycles[t + 1]

        # Swap at edge t+1 for a strobe presented in cycle t-2
        swapped = False
        if t - 2 in self.swaps:
            closed = self.swaps.pop(t - 2)
            lost = self.drain.lost()
            if lost:
                self.out(t + 3).value["stat_overrun"] = 1
                self.overruns.append((t - 2, lost))
            self.drain = Drain(closed, t - 2)
            swapped = True

        busy = self.drain.remaining() > 0 or self.picks.get(t) is not None
        self.out(t + 1).value["stat_drain_busy"] = int(busy)

        # Reads
        ports = []
        for port in (0, 1):
            if getattr(x, f"rd{port}_valid"):
                mem = getattr(x, f"rd{port}_mem")
                offset = getattr(x, f"rd{port}_offset")
                in_range, phys = self.translate(mem, offset)
                ports.append((port, in_range, phys))
        conflict = (len(ports) == 2 and ports[0][1] and ports[1][1]
                    and ports[0][2] % BANKS == ports[1][2] % BANKS)
        result = self.out(t + LATENCY)
        for port, in_range, phys in ports:
            result.value[f"resp{port}_valid"] = 1
            if not in_range:
                result.value["stat_rd_range"] |= 1 << port
                continue
            if port == 1 and conflict:
                result.value["stat_conflict"] = 1
                continue
            data = self.visible.lookup(phys)
            source = "hit"
            if data is None:
                data = self.bank[phys]
                source = "bank"
            self.reads[(t, port)] = (phys, source)
            if data is None:
                result.free[f"resp{port}_data"] = DATA_MASK
            else:
                result.value[f"resp{port}_data"] = data

        # Pick of cycle t+1, from the reads of cycle t
        chosen = None
        if not swapped and not self.reset_active(t + 1):
            busy_banks = {phys % BANKS for _, _, phys in ports}
            chosen = self.drain.pick(t + 1, busy_banks)
        self.picks[t + 1] = chosen
        if chosen is not None:
            self.bank_writes.append(chosen)
            if self.drain.remaining() == 0 and self.drain.strobe is not None:
                self.drain_times.append((self.drain.strobe, len(self.drain.epoch), chosen.cycle + 2 - (self.drain.strobe + 3)))

        # Write channel
        if x.wr_valid and x.wr_config:
            self.base[x.wr_mem] = x.wr_data & 0x7FF
            self.size[x.wr_mem] = (x.wr_data >> 16) & 0xFFF
        elif x.wr_valid:
            in_range, phys = self.translate(x.wr_mem, x.wr_offset)
            if not in_range:
                self.out(t + LATENCY).value["stat_wr_range"] = 1
            elif self.filling.write(phys, x.wr_data & DATA_MASK) == "overflow":
                self.out(t + LATENCY).value["stat_overflow"] = 1

        # Boundary strobe
        if x.boundary:
            closed = self.filling
            self.epochs_closed.append((t, closed))
            self.visible = closed
            self.filling = Epoch()
            self.swaps[t] = closed

        self.finish(t)
        return self.cycles[t + 1]

    def finish(self, t):
        outputs = self.pending.pop(t + 1, Cycle())
        if t + 1 in self.unjudged:
            outputs.free_all()
        self.cycles.append(outputs)
        self.cycle = t + 1


def run(stimulus):
    """Run a list of Inputs and return the model with one Cycle per input."""
    model = DmmModel()
    for x in stimulus:
        model.step(x)
    return model


def drain_rule(strobe, entries, next_strobe, bank_of_read):
    """Check the drain rule for the epoch closed by the strobe of cycle `strobe`.

    bank_of_read(t) gives the set of banks addressed by valid reads presented
    in cycle t. Returns the banks that are short of free cycles.
    """
    last = strobe + 256 if next_strobe is None else min(strobe + 256, next_strobe + 1)
    window = range(strobe + 3, last + 1)
    count = len(entries)
    short = []
    for bank in sorted({phys % BANKS for phys in entries}):
        free = sum(1 for t in window if bank not in bank_of_read(t))
        if free < count:
            short.append(bank)
    return short
