"""Burst format, turbo code and LLR word map shared by the ASMRX models.

Import with the repository root on the path: ``from model.code import ...``.
"""

import numpy as np

# BURST FORMAT
SYMBOLS = 184
TRAINING_SYMBOLS = 32
DATA_SYMBOLS = 150
SAMPLES = 2 * SYMBOLS
SLOT_SAMPLES = 512
MAX_OFFSET = SLOT_SAMPLES - SAMPLES
MESSAGE_BITS = 128
INFO_BITS = 144
TAIL_STEPS = 3
STEPS = INFO_BITS + TAIL_STEPS
CODED_BITS = 300
LLR_WORDS = STEPS

TRAINING_WORD = 0xE2A539C46D1BF087

# QPP interleaver
INTERLEAVER_F1 = 17
INTERLEAVER_F2 = 108


def training_dibits():
    bits = [(TRAINING_WORD >> (63 - i)) & 1 for i in range(64)]
    return [(bits[2 * n], bits[2 * n + 1]) for n in range(TRAINING_SYMBOLS)]


def symbol(n, b0, b1):
    point = complex(1 - 2 * b0, 1 - 2 * b1) / np.sqrt(2.0)
    return np.exp(1j * n * np.pi / 4) * point


def training_symbols():
    return np.array([symbol(n, b0, b1) for n, (b0, b1) in enumerate(training_dibits())])


# CRC
def crc16(bits):
    """CRC-16/CCITT (0x1021, initial 0xFFFF, no final inversion) over a bit list, MSB first."""
    register = 0xFFFF
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ (bit & 1)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x1021
    return register


def crc_bits(message):
    value = crc16(message)
    return [(value >> (15 - i)) & 1 for i in range(16)]


def info_bits(message):
    assert len(message) == MESSAGE_BITS
    return list(message) + crc_bits(message)


def crc_ok(info):
    return crc16(info[:MESSAGE_BITS]) == bits_to_int(info[MESSAGE_BITS:INFO_BITS])


# MESSAGE WORDS
def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | (bit & 1)
    return value


def message_words(message):
    """Four 32-bit words, u[0] in word 0 bit 31."""
    return [bits_to_int(message[32 * w:32 * w + 32]) for w in range(4)]


def words_to_message(words):
    return [(words[i // 32] >> (31 - i % 32)) & 1 for i in range(MESSAGE_BITS)]


# INTERLEAVER
def interleave_index(k):
    return (INTERLEAVER_F1 * k + INTERLEAVER_F2 * k * k) % INFO_BITS


PERMUTATION = [interleave_index(k) for k in range(INFO_BITS)]
INVERSE_PERMUTATION = [0] * INFO_BITS
for _k, _p in enumerate(PERMUTATION):
    INVERSE_PERMUTATION[_p] = _k


# RSC CONSTITUENT
# State is 4 a[k-1] + 2 a[k-2] + a[k-3], where a is the register input.
def rsc_step(state, bit):
    """One trellis step: returns (next_state, parity)."""
    a1 = (state >> 2) & 1
    a2 = (state >> 1) & 1
    a3 = state & 1
    a0 = bit ^ a2 ^ a3
    parity = a0 ^ a1 ^ a3
    return (a0 << 2) | (a1 << 1) | a2, parity


def rsc_tail_bit(state):
    """Input that drives the feedback to zero."""
    return ((state >> 1) ^ state) & 1


def rsc_encode(bits):
    """Returns (parity of each input step, tail inputs, tail parities)."""
    state = 0
    parity = []
    for bit in bits:
        state, p = rsc_step(state, bit)
        parity.append(p)
    tail_inputs = []
    tail_parity = []
    for _ in range(TAIL_STEPS):
        x = rsc_tail_bit(state)
        state, p = rsc_step(state, x)
        tail_inputs.append(x)
        tail_parity.append(p)
    assert state == 0
    return parity, tail_inputs, tail_parity


# TURBO ENCODER
def turbo_encode(info):
    """144 information bits to the 300 coded bits in transmission order."""
    assert len(info) == INFO_BITS
    p1, x1, t1 = rsc_encode(info)
    p2, x2, t2 = rsc_encode([info[PERMUTATION[k]] for k in range(INFO_BITS)])
    coded = []
    for k in range(INFO_BITS):
        coded.append(info[k])
        coded.append(p1[k] if k % 2 == 0 else p2[k])
    for t in range(TAIL_STEPS):
        coded += [x1[t], t1[t]]
    for t in range(TAIL_STEPS):
        coded += [x2[t], t2[t]]
    assert len(coded) == CODED_BITS
    return coded


def encode_message(message):
    return turbo_encode(info_bits(message))


# MODULATION
def burst_dibits(coded):
    data = [(coded[2 * m], coded[2 * m + 1]) for m in range(DATA_SYMBOLS)]
    return training_dibits() + data + [(0, 0), (0, 0)]


def modulate(coded):
    """300 coded bits to the 184 unit-power symbols of a burst."""
    return np.array([symbol(n, b0, b1) for n, (b0, b1) in enumerate(burst_dibits(coded))])


def burst_samples(amplitude, phase, frequency, symbols):
    """368 samples of a burst: amplitude in LSBs, phase and frequency a symbol in radians."""
    symbols = np.asarray(symbols, dtype=complex)
    assert len(symbols) == SYMBOLS
    following = np.append(symbols[1:], 0.0)
    pulse = np.empty(SAMPLES, dtype=complex)
    pulse[0::2] = symbols
    pulse[1::2] = (symbols + following) / 2
    i = np.arange(SAMPLES)
    return amplitude * np.exp(1j * (phase + i * frequency / 2)) * pulse


# FIXED-POINT FORMATS
def phase_to_radians(code):
    return 2 * np.pi * (code & 0xFFFF) / 65536


def frequency_to_radians(code):
    value = code & 0xFFFF
    if value >= 0x8000:
        value -= 0x10000
    return 2 * np.pi * value / 65536


def radians_to_phase(radians):
    return int(np.floor(radians * 65536 / (2 * np.pi) + 0.5)) & 0xFFFF


def radians_to_frequency(radians):
    value = int(np.floor(radians * 65536 / (2 * np.pi) + 0.5))
    assert -0x8000 <= value < 0x8000
    return value


# LLR WORD MAP
def coded_bit_location(index):
    """(word, byte) of coded bit c[index] in the LLR buffer."""
    if index < 2 * INFO_BITS:
        k = index // 2
        if index % 2 == 0:
            return k, 0
        if k % 2 == 0:
            return k, 1
        return PERMUTATION[k], 2
    tail = index - 2 * INFO_BITS
    constituent = tail // 6
    t = (tail % 6) // 2
    word = INFO_BITS + t
    if tail % 2 == 0:
        return word, 0 if constituent == 0 else 3
    return word, 1 if constituent == 0 else 2


LLR_LOCATION = [coded_bit_location(i) for i in range(CODED_BITS)]


def llr_words(llrs):
    """Pack 300 signed 8-bit channel LLRs, in coded-bit order, into the 147 LLR words."""
    assert len(llrs) == CODED_BITS
    buffer = np.zeros((LLR_WORDS, 4), dtype=np.int64)
    for index, value in enumerate(llrs):
        assert -128 <= value <= 127
        word, byte = LLR_LOCATION[index]
        buffer[word, byte] = value
    return [int(sum((int(buffer[w, b]) & 0xFF) << (8 * b) for b in range(4))) for w in range(LLR_WORDS)]


def llr_byte(word_value, byte):
    value = (word_value >> (8 * byte)) & 0xFF
    return value - 256 if value >= 128 else value


def step_inputs(words, constituent, step):
    """(systematic, parity) channel LLRs that a constituent reads at a trellis step."""
    if constituent == 0:
        word = words[step]
        return llr_byte(word, 0), llr_byte(word, 1)
    if step < INFO_BITS:
        word = words[PERMUTATION[step]]
        return llr_byte(word, 0), llr_byte(word, 2)
    word = words[step]
    return llr_byte(word, 3), llr_byte(word, 2)
