"""Bit-exact and cycle-exact model of the training search.

Entry points:

``SearchModel(lanes=16)``
    Holds the tried marks and the candidate list of one search unit.

``SearchModel.start(words, clear_tried, threshold, ready=None)``
    Runs one search. ``words`` are the 128 slot-buffer words of the stream
    and half (64-bit ints, sample 4w+j in bits 16j+15:16j). ``threshold``
    is the 16-bit detection threshold. ``ready`` is an optional sequence of
    req_ready values, one a cycle from the cycle after ``start``, missing
    cycles counting as 1. Returns ``(entries, cycles)``: the list as
    ``(offset, frequency, metric)`` tuples, head first, frequency signed,
    and the cycles from the ``start`` cycle to the ``done`` cycle
    (``15 + passes * (lanes + 62) + 15 * len(entries)`` with ready high).

``SearchModel.pop()``
    Removes the head and marks its offset tried; returns the new list.

``SearchModel.abort()``
    Empties the list and keeps the tried marks.

``correlation(words)``, ``metric(real, imag)``, ``frequency(real, imag)``
    The fixed-point steps, for other models.
"""

import numpy as np

from model import code

OFFSETS = code.MAX_OFFSET + 1
TAPS = code.TRAINING_SYMBOLS - 1
LIST_SIZE = 8
FIFO_WORDS = 4
CORDIC_STEPS = 14
ANGLE_CYCLES = CORDIC_STEPS + 1

# Cycles from the start cycle to the first sample register, and from the
# last sample register to the list update of its offset.
FIRST_SAMPLE = 6
LIST_LATENCY = 9


def training_weights():
    """(a_n, b_n) for n = 1..31, with sqrt(2) conj(t_n conj(t_n-1)) = a_n + j b_n."""
    symbols = code.training_symbols()
    weights = []
    for n in range(1, code.TRAINING_SYMBOLS):
        value = np.sqrt(2.0) * np.conj(symbols[n] * np.conj(symbols[n - 1]))
        a = int(round(value.real))
        b = int(round(value.imag))
        assert abs(value - complex(a, b)) < 1e-9 and abs(a) == 1 and abs(b) == 1
        weights.append((a, b))
    return weights


WEIGHTS = training_weights()
ATAN = [int(np.floor(np.arctan(2.0 ** -k) * 32768 / np.pi + 0.5)) for k in range(CORDIC_STEPS)]


def passes(lanes):
    return -(-OFFSETS // lanes)


def samples_of(words):
    """(I, Q) integer arrays of the 512 samples of a slot."""
    values = np.array([(int(word) >> (16 * j)) & 0xFFFF for word in words for j in range(4)], dtype=np.int64)
    real = values & 0xFF
    imag = (values >> 8) & 0xFF
    real = np.where(real >= 128, real - 256, real)
    imag = np.where(imag >= 128, imag - 256, imag)
    return real, imag


# FIXED-POINT CORRELATION
def sum_difference(words):
    """s and d of the differential product of every sample i >= 2."""
    real, imag = samples_of(words)
    count = len(real)
    s = np.zeros(count, dtype=np.int64)
    d = np.zeros(count, dtype=np.int64)
    i = np.arange(2, count)
    product_real = real[i] * real[i - 2] + imag[i] * imag[i - 2]
    product_imag = imag[i] * real[i - 2] - real[i] * imag[i - 2]
    x = (product_real + 4) >> 3
    y = (product_imag + 4) >> 3
    assert x.min() >= -(1 << 13) and x.max() < (1 << 13)
    assert y.min() >= -(1 << 13) and y.max() < (1 << 13)
    s[i] = x + y
    d[i] = x - y
    return s, d


def lane_term(s, d, a, b):
    if a == b:
        real, imag = d, s
    else:
        real, imag = s, -d
    if a < 0:
        real, imag = -real, -imag
    return real, imag


def correlation(words):
    """(real, imag) of D(o) for o = 0..144 as int lists."""
    s, d = sum_difference(words)
    results = []
    for offset in range(OFFSETS):
        real = 0
        imag = 0
        for n, (a, b) in enumerate(WEIGHTS, start=1):
            term_real, term_imag = lane_term(int(s[offset + 2 * n]), int(d[offset + 2 * n]), a, b)
            real += term_real
            imag += term_imag
        assert -(1 << 18) <= real < (1 << 18) and -(1 << 18) <= imag < (1 << 18)
        results.append((real, imag))
    return results


def metric(real, imag):
    large = max(abs(real), abs(imag))
    small = min(abs(real), abs(imag))
    return min(large + (small >> 2) + (small >> 3), 0xFFFF)


def frequency(real, imag):
    """CORDIC angle of real + j imag, signed, 2 pi / 65536 a LSB."""
    if real >= 0:
        x, y, z = real, imag, 0
    elif imag >= 0:
        x, y, z = imag, -real, 16384
    else:
        x, y, z = -imag, real, 49152
    for k in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + ATAN[k]
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - ATAN[k]
        assert -(1 << 20) <= x < (1 << 20) and -(1 << 20) <= y < (1 << 20)
    z &= 0xFFFF
    return z - 0x10000 if z >= 0x8000 else z


# FETCH SCHEDULE
def pass_words(lanes, index):
    base = index * lanes
    return base >> 2, (base + lanes + 61) >> 2


def word_sequence(lanes):
    words = []
    for index in range(passes(lanes)):
        first, last = pass_words(lanes, index)
        words += list(range(first, last + 1))
    return words


def emission_cycles(lanes, ready=None):
    """Cycle in which each beat of the sample stream is in the sample register.

    Mirrors the request counter, the 3-cycle response, the word FIFO and the
    serializer register by register. Cycle 0 is the start cycle.
    """
    sequence = word_sequence(lanes)
    beats_per_pass = lanes + 62
    total_beats = passes(lanes) * beats_per_pass
    next_request = 0
    pending = 0
    expect = [0, 0, 0]
    fifo = 0
    beat = 0
    sample = 0
    base = 0
    cycles = []
    cycle = 1
    while beat < total_beats:
        assert cycle < 100000
        ready_now = 1
        if ready is not None and cycle - 1 < len(ready):
            ready_now = ready[cycle - 1]
        request = next_request < len(sequence) and pending < FIFO_WORDS
        accept = request and ready_now
        push = expect[2]

        emit = fifo > 0
        pop = False
        if emit:
            cycles.append(cycle + 1)
            pass_beat = beat % beats_per_pass
            pop = (sample & 3) == 3 or pass_beat == beats_per_pass - 1
            if pass_beat == beats_per_pass - 1:
                base += lanes
                sample = base
            else:
                sample += 1
            beat += 1

        expect = [1 if accept else 0, expect[0], expect[1]]
        if accept:
            next_request += 1
        pending += (1 if accept else 0) - (1 if pop else 0)
        fifo += (1 if push else 0) - (1 if pop else 0)
        assert 0 <= fifo <= FIFO_WORDS
        cycle += 1
    return cycles


class SearchModel:
    def __init__(self, lanes=16):
        assert 12 <= lanes <= 24
        self.lanes = lanes
        self.tried = [False] * OFFSETS
        self.entries = []

    def start(self, words, clear_tried, threshold, ready=None):
        assert len(words) == code.SLOT_SAMPLES // 4
        if clear_tried:
            self.tried = [False] * OFFSETS
        entries = []
        for offset, (real, imag) in enumerate(correlation(words)):
            value = metric(real, imag)
            if self.tried[offset] or value < threshold:
                continue
            position = len(entries)
            while position > 0 and value > entries[position - 1][2]:
                position -= 1
            entries.insert(position, (offset, (real, imag), value))
            del entries[LIST_SIZE:]
        self.entries = [(offset, frequency(*vector), value) for offset, vector, value in entries]
        last_sample = emission_cycles(self.lanes, ready)[-1]
        cycles = last_sample + LIST_LATENCY + ANGLE_CYCLES * len(self.entries) + 1
        return list(self.entries), cycles

    def pop(self):
        if self.entries:
            self.tried[self.entries[0][0]] = True
            del self.entries[0]
        return list(self.entries)

    def abort(self):
        self.entries = []


def latency(lanes, count):
    return FIRST_SAMPLE + passes(lanes) * (lanes + 62) + LIST_LATENCY + ANGLE_CYCLES * count
