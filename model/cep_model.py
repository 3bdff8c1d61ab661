# Reference model of the pattern matcher

ENGINES = 4
SLOTS = 512
RUN_SLOTS = 6
STATES = 16
PREDICATES = 16
MASK32 = 0xFFFFFFFF

ID_VALUE = 0x43455001

# answer status
DONE = 0
IN_RESET = 1
NO_REGISTER = 2


def slot_hash(key):
    """Return (engine, slot) of a key, slot being bank * 256 + row."""
    low = key & 0x7FF
    middle = (key >> 11) & 0x7FF
    high = (key >> 22) & 0x3FF
    h = low ^ middle ^ high
    engine = h & 0x3
    bank = (h >> 2) & 0x1
    row = (h >> 3) & 0xFF
    return engine, bank * 256 + row


def states_of(mask):
    return [j for j in range(STATES) if (mask >> j) & 1]


class Run:
    def __init__(self, state, start, count):
        self.state = state
        self.start = start
        self.count = count

    def __repr__(self):
        return "Run(%d, %d, %d)" % (self.state, self.start, self.count)


class Stack:
    def __init__(self):
        self.key = 0
        self.runs = []
        # half t[31:15] of the last writer, None after reset
        self.half = None


class Record:
    def __init__(self, key, time, start, count, state, engine):
        self.key = key
        self.time = time
        self.start = start
        self.count = count
        self.state = state
        self.engine = engine

    def word(self):
        value = self.key
        value |= self.time << 32
        value |= self.start << 64
        value |= self.count << 80
        value |= self.state << 88
        value |= self.engine << 92
        return value

    def __repr__(self):
        return "Record(key=%08x time=%d start=%d count=%d state=%d engine=%d)" % (
            self.key, self.time, self.start, self.count, self.state, self.engine)


class PredicateUnit:
    def __init__(self):
        self.control = 0
        self.mask = 0
        self.value = 0
        self.low = 0
        self.high = 0

    def evaluate(self, fields):
        field = fields[self.control & 0x7]
        mask_enable = (self.control >> 8) & 1
        range_enable = (self.control >> 9) & 1
        if not mask_enable and not range_enable:
            return 0
        passed = True
        if mask_enable:
            passed = passed and ((field ^ self.value) & self.mask) == 0
        if range_enable:
            passed = passed and self.low <= field <= self.high
        return 1 if passed else 0


class Candidate:
    """One arrival or kept run competing for a state in the merge."""

    def __init__(self, age, slot, start, count, new):
        self.age = age
        self.slot = slot
        self.start = start
        self.count = count
        self.new = new

    def order(self):
        # greatest age first, then lower run slot, new runs last
        return (-self.age, 1 if self.new else 0, self.slot)


class Engine:
    def __init__(self, number, repeat_cap=False, drop_peak=False):
        # repeat_cap=True gives revision B, whose CONTROL bits 31:24 hold the cap, and drop_peak=True adds
        # revision C's DROP_PEAK at 0x34
        self.number = number
        self.repeat_cap = repeat_cap
        self.drop_peak = drop_peak
        self.reset()

    def reset(self):
        self.ps = [0] * PREDICATES
        self.transitions = [0] * STATES
        self.accept = 0
        self.control = 0
        self.events = 0
        self.matches = 0
        self.evictions = 0
        self.dropped = 0
        self.peak = 0
        self.stacks = [Stack() for _ in range(SLOTS)]

    @property
    def window(self):
        return self.control & 0x7FFF

    @property
    def cap(self):
        return (self.control >> 24) & 0xFF

    # registers

    def read(self, offset):
        """Return the value at an offset, or None where there is no register."""
        if offset < 0x10:
            return self.ps[offset]
        if offset < 0x20:
            return self.transitions[offset - 0x10]
        counters = {0x20: self.accept, 0x21: self.control, 0x30: self.events,
                    0x31: self.matches, 0x32: self.evictions, 0x33: self.dropped}
        if self.drop_peak:
            counters[0x34] = self.peak
        return counters.get(offset)

    def write(self, offset, data):
        """Write a register, return False where there is no register."""
        if offset < 0x10:
            self.ps[offset] = data & 0xFFFF
        elif offset < 0x20:
            self.transitions[offset - 0x10] = data & 0xFFFF
        elif offset == 0x20:
            self.accept = data & 0xFFFE
        elif offset == 0x21:
            self.control = data & (0xFF007FFF if self.repeat_cap else 0x7FFF)
        elif offset in (0x30, 0x31, 0x32, 0x33):
            pass
        elif offset == 0x34 and self.drop_peak:
            pass
        else:
            return False
        return True

    # matching

    def live_runs(self, stack, time):
        """Return (slot, run, age) for every live run of a stack."""
        if stack.half is None:
            return []
        distance = (time >> 15) - stack.half
        assert distance >= 0, "timestamps must not decrease"
        if distance >= 2:
            return []
        live = []
        for slot, run in enumerate(stack.runs):
            # drop runs of the event's half bit when written in the previous half
            if distance == 1 and ((run.start >> 15) & 1) == ((time >> 15) & 1):
                continue
            age = ((time & 0xFFFF) - run.start) & 0xFFFF
            if age > self.window:
                continue
            live.append((slot, run, age))
        return live

    def process(self, key, time, vector, slot, merge_kept=True):
        """Process one event, return its records in ascending state order."""
        self.events = (self.events + 1) & MASK32
        stack = self.stacks[slot]

        # form the enabled set
        enabled = 0
        for p in states_of(vector):
            enabled |= self.ps[p]

        # find live runs and evict another key's
        live = self.live_runs(stack, time)
        if stack.key != key:
            if live:
                self.evictions = (self.evictions + 1) & MASK32
            live = []

        # advance stored runs
        arrivals = {}
        kept = {}
        for run_slot, run, age in live:
            targets = self.transitions[run.state] & enabled
            # a run at a nonzero cap makes no repeat
            if self.cap and run.count >= self.cap:
                targets &= ~(1 << run.state)
            if targets == 0:
                kept[run.state] = Candidate(age, run_slot, run.start, run.count, False)
                continue
            for j in states_of(targets):
                count = min(run.count + 1, 255) if j == run.state else 0
                arrivals.setdefault(j, []).append(Candidate(age, run_slot, run.start, count, False))

        # start new runs
        for j in states_of(self.transitions[0] & enabled):
            arrivals.setdefault(j, []).append(Candidate(0, RUN_SLOTS, time & 0xFFFF, 0, True))

        # merge each state and emit records
        records = []
        survivors = []
        for j in range(1, STATES):
            candidates = list(arrivals.get(j, []))
            if j in kept and merge_kept:
                candidates.append(kept[j])
            if j in kept and not merge_kept and not arrivals.get(j):
                candidates.append(kept[j])
            if not candidates:
                continue
            survivor = min(candidates, key=Candidate.order)
            if (self.accept >> j) & 1 and arrivals.get(j):
                oldest = min(arrivals[j], key=Candidate.order)
                records.append(Record(key, time, oldest.start, oldest.count, j, self.number))
            if self.transitions[j] != 0:
                survivors.append(Run(j, survivor.start, survivor.count))

        # compact, highest state first
        survivors.sort(key=lambda run: -run.state)
        if len(survivors) > RUN_SLOTS:
            dropped = len(survivors) - RUN_SLOTS
            self.dropped = (self.dropped + dropped) & MASK32
            self.peak = max(self.peak, dropped)
            survivors = survivors[:RUN_SLOTS]

        # write back
        stack.key = key
        stack.runs = survivors
        stack.half = time >> 15
        self.matches = (self.matches + len(records)) & MASK32
        return records


class Block:
    def __init__(self, merge_kept=True, repeat_cap=False, drop_peak=False):
        # merge_kept=False is a deliberately wrong variant for the self-test
        self.merge_kept = merge_kept
        self.engines = [Engine(e, repeat_cap, drop_peak) for e in range(ENGINES)]
        self.units = [PredicateUnit() for _ in range(PREDICATES)]
        self.events = 0
        self.records = 0

    def reset(self):
        """Clear tables, predicate units, counters and stacks, as a core reset does."""
        for engine in self.engines:
            engine.reset()
        self.units = [PredicateUnit() for _ in range(PREDICATES)]
        self.events = 0
        self.records = 0

    # events

    def vector(self, fields):
        value = 0
        for u, unit in enumerate(self.units):
            value |= unit.evaluate(fields) << u
        return value

    def event(self, key, time, attributes=(0, 0, 0, 0, 0, 0)):
        """Take one event, return its records."""
        fields = [key, time] + list(attributes)
        assert len(fields) == 8
        self.events = (self.events + 1) & MASK32
        engine_number, slot = slot_hash(key)
        engine = self.engines[engine_number]
        records = engine.process(key, time, self.vector(fields), slot, self.merge_kept)
        self.records = (self.records + len(records)) & MASK32
        return records

    # registers

    def read(self, address):
        block = address >> 8
        offset = address & 0xFF
        if block == 0:
            return {0: ID_VALUE, 1: self.events, 2: self.records}.get(offset)
        if block == 1:
            return self.read_unit(offset)
        if 2 <= block <= 5:
            return self.engines[block - 2].read(offset)
        if block == 6:
            return self.engines[0].read(offset)
        return None

    def read_unit(self, offset):
        u = offset >> 3
        r = offset & 0x7
        if u >= PREDICATES or r > 4:
            return None
        unit = self.units[u]
        return [unit.control, unit.mask, unit.value, unit.low, unit.high][r]

    def write(self, address, data):
        """Write a register, return False where there is no register."""
        block = address >> 8
        offset = address & 0xFF
        data &= MASK32
        if block == 0:
            return offset in (0, 1, 2)
        if block == 1:
            return self.write_unit(offset, data)
        if 2 <= block <= 5:
            return self.engines[block - 2].write(offset, data)
        if block == 6:
            present = False
            for engine in self.engines:
                present = engine.write(offset, data)
            return present
        return False

    def write_unit(self, offset, data):
        u = offset >> 3
        r = offset & 0x7
        if u >= PREDICATES or r > 4:
            return False
        unit = self.units[u]
        if r == 0:
            unit.control = data & 0x307
        elif r == 1:
            unit.mask = data
        elif r == 2:
            unit.value = data
        elif r == 3:
            unit.low = data
        else:
            unit.high = data
        return True

    def ring(self, request, in_reset=False, overrun=False):
        """Carry out one ring request word, return the answer word."""
        data = request & MASK32
        address = (request >> 32) & 0xFFF
        write = (request >> 47) & 1
        assert (request >> 44) & 0x7 == 0
        read_data = 0
        if in_reset:
            status = IN_RESET
        elif write:
            status = DONE if self.write(address, data) else NO_REGISTER
        else:
            value = self.read(address)
            status = DONE if value is not None else NO_REGISTER
            read_data = value if value is not None else 0
        return answer_word(read_data, address, status, overrun, write)


def answer_word(data, address, status, overrun, write):
    return data | (address << 32) | (status << 44) | (int(overrun) << 46) | (write << 47)


def request_word(address, data=0, write=False):
    return (data & MASK32) | ((address & 0xFFF) << 32) | (int(write) << 47)
