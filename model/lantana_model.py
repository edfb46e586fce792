# ----------------------------------------------------------------------
# lantana_model.py
# Bit-exact model of the lane datapath and records
# ----------------------------------------------------------------------

import math
import random
from dataclasses import dataclass

# ----------------------------------------------------------------------
# Sizes and settings
# ----------------------------------------------------------------------

SYMBOLS      = 22
HALF_SYMBOLS = 11
SAMPLE_BITS  = 5
SAMPLE_MIN   = -16
SAMPLE_MAX   = 15
FFE_TAPS     = 4
RECORD_TAPS  = 6
MAIN_TAP     = 1
UNIT_TAP     = 64
ACC_MIN      = -32768
ACC_MAX      = 32767
LMS_CYCLES   = 10
WINDOWS      = 8
STAGE_DEPTH  = 2

FULL_RATE = 0
HALF_RATE = 1

MU_TRAIN = 3
MU_TRACK = 7
AMP      = 40


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sign(value):
    return 1 if value >= 0 else -1


# ----------------------------------------------------------------------
# Words and records
# ----------------------------------------------------------------------

def pack_samples(samples):
    word = 0
    for index, sample in enumerate(samples):
        if not SAMPLE_MIN <= sample <= SAMPLE_MAX:
            raise ValueError(f"sample {sample} out of range")
        word |= (sample & 0x1F) << (SAMPLE_BITS * index)
    return word


def unpack_samples(word):
    return [signed(word >> (SAMPLE_BITS * index), SAMPLE_BITS) for index in range(SYMBOLS)]


def default_taps(ffe_taps=FFE_TAPS):
    taps = [0] * ffe_taps
    taps[MAIN_TAP] = UNIT_TAP
    return taps


def make_record(taps, b, phase, valid=True):
    record = (int(valid) << 63) | ((phase & 0x7F) << 56) | ((b & 0xFF) << 48)
    for k, tap in enumerate(taps):
        record |= (tap & 0xFF) << (8 * k)
    return record


def record_phase(record):
    return (record >> 56) & 0x7F


def record_valid(record):
    return bool(record >> 63)


def record_taps(record, ffe_taps=FFE_TAPS):
    if record is None or not record_valid(record):
        return default_taps(ffe_taps), 0
    taps = [signed(record >> (8 * k), 8) for k in range(ffe_taps)]
    return taps, signed(record >> 48, 8)


# ----------------------------------------------------------------------
# Word packer
# ----------------------------------------------------------------------

@dataclass
class PackedBurst:
    symbols: list
    cycles:  list
    length:  int
    flush:   bool

    @property
    def words(self):
        return len(self.cycles)


def pack_burst(entries, rate):
    # Entry i is read in cycle i and the end entry in cycle len(entries).
    # A word enters the equalizer in the cycle of the entry that completes it.
    if not entries:
        raise ValueError("a burst has at least one word")
    symbols = []
    cycles = []

    if rate == FULL_RATE:
        for cycle, entry in enumerate(entries):
            symbols.extend(entry[:SYMBOLS])
            cycles.append(cycle)
        length = SYMBOLS * len(entries)
    elif rate == HALF_RATE:
        for cycle, entry in enumerate(entries):
            symbols.extend(entry[:HALF_SYMBOLS])
            if cycle % 2:
                cycles.append(cycle)
        length = HALF_SYMBOLS * len(entries)
    else:
        raise ValueError(f"rate {rate}")

    # pad or flush at the end entry
    held = len(symbols) % SYMBOLS
    flush = held == 0
    symbols.extend([0] * (SYMBOLS - held))
    cycles.append(len(entries))
    return PackedBurst(symbols, cycles, length, flush)


# ----------------------------------------------------------------------
# Preamble
# ----------------------------------------------------------------------

def prbs7(count):
    state = 0x7F
    bits = []
    for _ in range(count):
        bits.append(state >> 6)
        feedback = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | feedback) & 0x7F
    return bits


# ----------------------------------------------------------------------
# Equalizer, LMS and decisions
# ----------------------------------------------------------------------

@dataclass
class BurstResult:
    decisions:  list
    pre_errors: list
    decided:    list
    taps:       list
    b:          int
    snapshot:   int
    trajectory: list
    packed:     PackedBurst


def sat16(value):
    return max(ACC_MIN, min(ACC_MAX, value))


def apply_update(acc, acc_b, update):
    sums, sum_b, mu = update
    step = 1 << (8 - mu)
    acc = [sat16(value - total * step) for value, total in zip(acc, sums)]
    return acc, sat16(acc_b + sum_b * step)


def equalize(entries, rate, record, pre, mu_train=MU_TRAIN, mu_track=MU_TRACK, amp=AMP,
             phases=0, ffe_taps=FFE_TAPS):
    if not 4 <= ffe_taps <= RECORD_TAPS:
        raise ValueError(f"FFE_TAPS {ffe_taps}")
    if not (0 <= mu_train <= 8 and 0 <= mu_track <= 8 and 0 <= amp <= 255 and 0 <= pre <= 63):
        raise ValueError("setting out of range")

    packed = pack_burst(entries, rate)
    x = packed.symbols
    length = packed.length
    preamble = SYMBOLS * pre
    reference = [2 * bit - 1 for bit in prbs7(min(preamble, length))]

    def sample(n):
        return x[n] if 0 <= n < len(x) else 0

    taps, b = record_taps(record, ffe_taps)
    acc = [tap * 256 for tap in taps]
    acc_b = b * 256

    updates = []
    applied = 0
    trajectory = []
    decided = {}
    pre_errors = []
    previous = -1

    for j, cycle in enumerate(packed.cycles):

        # updates that have reached the taps
        while applied < j and cycle - packed.cycles[applied] >= LMS_CYCLES:
            acc, acc_b = apply_update(acc, acc_b, updates[applied])
            applied += 1
        taps = [value >> 8 for value in acc]
        b = acc_b >> 8
        trajectory.append((tuple(taps), b))

        # FFE and DFE
        sums = [0] * ffe_taps
        sum_b = 0
        errors = 0
        for position in range(SYMBOLS):
            s = SYMBOLS * j + position - 1
            y = sum(taps[k] * sample(s + 1 - k) for k in range(ffe_taps)) >> 4
            z = y - b * previous
            d = sign(z)
            if 0 <= s < length:
                decided[s] = d
                target = reference[s] if s < preamble else d
                error = sign(z - amp * target)
                for k in range(ffe_taps):
                    sums[k] += error * sign(sample(s + 1 - k))
                sum_b += error * previous
                if s < preamble and d != reference[s]:
                    errors += 1
            previous = d

        mu = mu_train if j < pre else mu_track
        updates.append((sums, sum_b, mu))
        pre_errors.append(errors)

    # last words update the snapshot only
    for update in updates[applied:]:
        acc, acc_b = apply_update(acc, acc_b, update)
    taps = [value >> 8 for value in acc]
    b = acc_b >> 8

    # decisions realigned to input words
    decisions = []
    for j in range(packed.words - int(packed.flush)):
        word = 0
        for bit in range(SYMBOLS):
            if decided.get(SYMBOLS * j + bit, -1) > 0:
                word |= 1 << bit
        decisions.append(word)

    phase = phases[-1] if isinstance(phases, (list, tuple)) else phases
    snapshot = make_record(taps, b, phase)
    symbols = [decided[s] for s in range(length)]
    return BurstResult(decisions, pre_errors, symbols, taps, b, snapshot, trajectory, packed)


# ----------------------------------------------------------------------
# Record path of one lane
# ----------------------------------------------------------------------

@dataclass
class Staged:
    onu:    int
    rate:   int
    pre:    int
    win:    int
    record: int


@dataclass
class Snapshot:
    onu:    int
    win:    int
    record: int
    stored: bool = False


@dataclass
class Applied:
    staged:  Staged
    closed:  bool = False


class RecordPath:

    def __init__(self):
        self.reset()

    def reset(self):
        self.stage = []
        self.snapshot = None
        self.applied = None
        self.reading = False
        self.phase_pending = False
        self.events = []

    # ------------------------------------------------------------------
    # Head changes and phase strobes
    # ------------------------------------------------------------------

    def _head_changed(self):
        if self.reading:
            self.phase_pending = True
        elif self.stage:
            self.events.append(("phase", record_phase(self.stage[0].record)))

    def _store(self):
        self.snapshot.stored = True
        self.events.append(("store", self.snapshot.onu, self.snapshot.record))

    def _follows_snapshot(self, onu, win):
        snapshot = self.snapshot
        return (snapshot is not None and snapshot.onu == onu
                and (win - snapshot.win) % WINDOWS in (1, 2))

    # ------------------------------------------------------------------
    # Messages
    # ------------------------------------------------------------------

    def load(self, onu, rate, pre, win, record):
        if len(self.stage) == STAGE_DEPTH:
            self.events.append(("drop", "stage full"))
            return
        if self._follows_snapshot(onu, win % WINDOWS):
            record = self.snapshot.record
        self.stage.append(Staged(onu, rate, pre, win % WINDOWS, record))
        if len(self.stage) == 1:
            self._head_changed()

    def close(self, onu, win):
        win %= WINDOWS
        snapshot = self.snapshot
        applied = self.applied

        # snapshot of this window
        if snapshot is not None and not snapshot.stored and snapshot.win == win and snapshot.onu == onu:
            self._store()
            return

        # running window
        if applied is not None and applied.staged.win == win and applied.staged.onu == onu:
            applied.closed = True
            return

        # silent ONU
        for index, staged in enumerate(self.stage):
            if staged.win == win and staged.onu == onu:
                del self.stage[index]
                self.events.append(("drop", "silent"))
                if index == 0 and self.stage:
                    self._head_changed()
                return

        self.events.append(("drop", "unmatched"))

    # ------------------------------------------------------------------
    # Bursts
    # ------------------------------------------------------------------

    def burst_start(self, enable=True):
        # Returns the staged entry applied, None with no record, False when discarded.
        if self.applied is not None:
            raise RuntimeError("burst started before the previous snapshot")
        self.reading = True
        if not enable:
            return False
        if not self.stage:
            self.events.append(("no_record",))
            return None
        self.applied = Applied(self.stage.pop(0))
        if self.stage:
            self._head_changed()
        return self.applied.staged

    def burst_end(self):
        self.reading = False
        if self.phase_pending:
            self.phase_pending = False
            self._head_changed()

    def take_snapshot(self, record):
        applied = self.applied
        self.applied = None
        self.snapshot = Snapshot(applied.staged.onu, applied.staged.win, record)

        # staged records of the same ONU
        for index, staged in enumerate(self.stage):
            if staged.onu == applied.staged.onu:
                staged.record = record
                if index == 0:
                    self._head_changed()

        if applied.closed:
            self._store()


# ----------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------

class Lane:

    def __init__(self, ffe_taps=FFE_TAPS):
        self.ffe_taps = ffe_taps
        self.records = RecordPath()
        self.enable = True
        self.mu_train = MU_TRAIN
        self.mu_track = MU_TRACK
        self.amp = AMP

    @property
    def events(self):
        return self.records.events

    def load(self, onu, rate, pre, win, record):
        self.records.load(onu, rate, pre, win, record)

    def close(self, onu, win):
        self.records.close(onu, win)

    def burst(self, entries, phases=0):
        staged = self.records.burst_start(self.enable)
        if staged is False:
            self.records.burst_end()
            return None

        # no record: full rate, default taps, no preamble
        if staged is None:
            result = equalize(entries, FULL_RATE, None, 0, self.mu_train, self.mu_track,
                              self.amp, phases, self.ffe_taps)
        else:
            result = equalize(entries, staged.rate, staged.record, staged.pre, self.mu_train,
                              self.mu_track, self.amp, phases, self.ffe_taps)

        self.records.burst_end()
        if staged is not None:
            self.records.take_snapshot(result.snapshot)
        return result


# ----------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------

def burst_bits(pre, data_symbols, seed):
    generator = random.Random(seed)
    return prbs7(SYMBOLS * pre) + [generator.getrandbits(1) for _ in range(data_symbols)]


def channel(bits, response, cursor, gain, sigma, seed):
    # The main cursor is response[cursor]. The line is dark (level 0) outside
    # the burst.
    generator = random.Random(seed)
    levels = [2 * bit - 1 for bit in bits]
    samples = []
    for n in range(len(levels)):
        value = 0.0
        for m, weight in enumerate(response):
            index = n + cursor - m
            if 0 <= index < len(levels):
                value += weight * levels[index]
        value = gain * value + generator.gauss(0.0, sigma)
        samples.append(max(SAMPLE_MIN, min(SAMPLE_MAX, math.floor(value + 0.5))))
    return samples


def to_entries(samples, rate, seed=0):
    # Samples 11 to 21 of a half-rate entry get random values to show that the
    # lane ignores them.
    if rate == FULL_RATE:
        if len(samples) % SYMBOLS:
            raise ValueError("full-rate bursts are whole words")
        return [samples[i:i + SYMBOLS] for i in range(0, len(samples), SYMBOLS)]
    if len(samples) % HALF_SYMBOLS:
        raise ValueError("half-rate bursts are whole half words")
    generator = random.Random(seed)
    entries = []
    for i in range(0, len(samples), HALF_SYMBOLS):
        filler = [generator.randint(SAMPLE_MIN, SAMPLE_MAX) for _ in range(HALF_SYMBOLS)]
        entries.append(samples[i:i + HALF_SYMBOLS] + filler)
    return entries
