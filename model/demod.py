"""Bit-exact and cycle-exact model of the demodulator and its carrier loop.

Entry points:

``demodulate(words, offset, freq, kp_select=3, ki_select=6)``
    ``words`` are the 128 slot-buffer words of the stream and half (sample
    ``4w + j`` in bits ``16j + 15`` to ``16j``), ``offset`` the sample offset
    of symbol 0 (0 to 144), ``freq`` the search frequency (16-bit, signed
    or unsigned). Returns a ``Demodulation`` with

    * ``amplitude``, ``phase``, ``freq``: the estimates at ``done``
    * ``writes``: the LLR writes in order, as ``(cycle, address, wdata, wmask)``
      with ``cycle`` counted from the ``start`` cycle (0)
    * ``llr``: the 147 LLR words that the writes leave in a buffer of zeros
    * ``cycles``: ``LATENCY``, the cycle of ``done`` counted from ``start``
      with ``req_ready`` always high
    * ``loop_freq``: the search frequency corrected by the training, as
      used by the tracking pass
    * ``trace``: per symbol ``(phi, y_i, y_q, w)`` of the tracking pass

``derotate(sample_i, sample_q, phi)`` and ``phasor(phi)`` are shared with
the canceller model.
"""

import math

from model import code

LATENCY = 442
TRAINING_START = 5
TRACKING_START = 70

TABLE_COS = [int(math.floor(255 * math.cos((a + 0.5) * math.pi / 256) + 0.5)) for a in range(64)]
TABLE_SIN = [int(math.floor(255 * math.sin((a + 0.5) * math.pi / 256) + 0.5)) for a in range(64)]
ARCTAN = [int(math.floor(math.atan(2.0 ** -i) * 32768 / math.pi + 0.5)) for i in range(14)]
TRAINING_DIBITS = code.training_dibits()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# OCTANT TABLE
def octant(phi):
    """(c, s, quadrant) for the 9-bit phase index of a 16-bit phase."""
    index = (phi >> 7) & 0x1FF
    address = index & 63
    if index & 64:
        cosine, sine = TABLE_SIN[63 - address], TABLE_COS[63 - address]
    else:
        cosine, sine = TABLE_COS[address], TABLE_SIN[address]
    return cosine, sine, index >> 7


def phasor(phi):
    """Signed (cos, sin) of a 16-bit phase, from the octant table."""
    cosine, sine, quadrant = octant(phi)
    return [(cosine, sine), (-sine, cosine), (-cosine, -sine), (sine, -cosine)][quadrant]


def derotate(sample_i, sample_q, phi):
    cosine, sine, quadrant = octant(phi)
    turned_i, turned_q = [(sample_i, sample_q), (sample_q, -sample_i),
                          (-sample_i, -sample_q), (-sample_q, sample_i)][quadrant]
    return turned_i * cosine + turned_q * sine, turned_q * cosine - turned_i * sine


# CORDIC
def cordic(z_i, z_q):
    """(angle, magnitude) of the training correlation."""
    x = z_i >> 6
    y = z_q >> 6
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 32768
    for i in range(14):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + ARCTAN[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - ARCTAN[i]
    return angle & 0xFFFF, x


def exponent(amplitude):
    return amplitude.bit_length() - 1 if amplitude else 0


# CARRIER LOOP
def phase_error(y_i, y_q, dibit):
    u = y_q - y_i
    v = y_q + y_i
    return [u, v, ~v, ~u][2 * dibit[0] + dibit[1]]


def loop_terms(error, k, kp_select, ki_select):
    limit = 1 << (10 + k)
    clamped = max(-limit, min(limit - 1, error))
    proportional = (clamped << 3) >> (k + kp_select)
    integral = (((clamped << 2) >> (k + ki_select)) + 1) >> 1
    return proportional, integral


# LLR PLACEMENT
def llr_value(y, k):
    return saturate(y >> (k + 3), 8)


def llr_writes(m, first, second):
    """(address, wdata, wmask) of data symbol m, one or two writes."""
    byte = [first & 0xFF, second & 0xFF]
    if m >= 147:
        return [(m - 3, (byte[1] << 16) | (byte[0] << 24), 0xFFFF0000)]
    if m >= 144:
        return [(m, byte[0] | (byte[1] << 8), 0x0000FFFF)]
    if m % 2 == 0:
        return [(m, byte[0] | (byte[1] << 8), 0xFFFFFFFF)]
    return [(m, byte[0], 0xFF00FFFF), (code.PERMUTATION[m], byte[1] << 16, 0x00FF0000)]


class Demodulation:
    pass


def on_time_samples(words, offset):
    samples = []
    for n in range(code.SYMBOLS):
        index = offset + 2 * n
        value = (words[index >> 2] >> (16 * (index & 3))) & 0xFFFF
        samples.append((signed(value, 8), signed(value >> 8, 8)))
    return samples


def demodulate(words, offset, freq, kp_select=3, ki_select=6):
    freq &= 0xFFFF
    samples = on_time_samples(words, offset)
    step = (freq + 8192) & 0xFFFF

    # TRAINING PASS
    halves = [[0, 0], [0, 0]]
    theta = 0
    for n in range(code.TRAINING_SYMBOLS):
        y_i, y_q = derotate(*samples[n], theta)
        b0, b1 = TRAINING_DIBITS[n]
        a = 1 - 2 * b0
        b = 1 - 2 * b1
        half = halves[n >> 4]
        half[0] += a * y_i + b * y_q
        half[1] += a * y_q - b * y_i
        theta = (theta + step) & 0xFFFF
    angle_first, magnitude_first = cordic(*halves[0])
    angle_second, magnitude_second = cordic(*halves[1])
    delta = signed(angle_second - angle_first, 16)
    phase0 = (angle_first - ((15 * delta + 16) >> 5)) & 0xFFFF
    freq = (freq + ((delta + 8) >> 4)) & 0xFFFF
    step = (freq + 8192) & 0xFFFF
    amplitude = min(255, (221 * (magnitude_first + magnitude_second) + 32768) >> 16)
    k = exponent(amplitude)

    # TRACKING PASS
    phi = phase0
    integrator = 0
    correction = 0
    sum_first = 0
    sum_second = 0
    strength = 0
    writes = []
    trace = []
    for n in range(code.SYMBOLS):
        if 56 <= n < 120:
            sum_first += correction
        elif n >= 120:
            sum_second += correction
        y_i, y_q = derotate(*samples[n], phi)
        if n >= 56:
            strength += abs(y_i) + abs(y_q)
        trace.append((phi, y_i, y_q, integrator))
        if n < code.TRAINING_SYMBOLS:
            dibit = TRAINING_DIBITS[n]
        else:
            dibit = (int(y_i < 0), int(y_q < 0))
        proportional, integral = loop_terms(phase_error(y_i, y_q, dibit), k, kp_select, ki_select)
        correction += signed(integrator, 16) + proportional
        phi = (phi + step + integrator + proportional) & 0xFFFF
        integrator = (integrator + integral) & 0xFFFF
        m = n - code.TRAINING_SYMBOLS
        if 0 <= m < code.DATA_SYMBOLS:
            cycle = TRACKING_START + 2 * n + 2
            for address, wdata, wmask in llr_writes(m, llr_value(y_i, k), llr_value(y_q, k)):
                writes.append((cycle, address, wdata, wmask))
                cycle += 1

    # ESTIMATES
    residual = signed((sum_second - sum_first + 2048) >> 12, 16)
    result = Demodulation()
    result.amplitude = min(255, (91 * strength + (1 << 21)) >> 22)
    result.training_amplitude = amplitude
    result.freq = (freq + residual) & 0xFFFF
    result.phase = (phase0 + ((sum_first + sum_second + 64) >> 7) - ((239 * residual + 1) >> 1)) & 0xFFFF
    result.writes = writes
    result.cycles = LATENCY
    result.trace = trace
    result.exponent = k
    result.phase0 = phase0
    result.loop_freq = freq
    result.correlation = tuple(halves)
    llr = [0] * code.LLR_WORDS
    for _, address, wdata, wmask in writes:
        llr[address] = (llr[address] & ~wmask) | (wdata & wmask)
    result.llr = llr
    return result
