"""Bit-exact and cycle-exact model of the canceller.

Entry points:

``cancel(words, offset, amplitude, phase, freq, info)``
    ``words`` are the 128 slot-buffer words of the stream and half,
    ``offset`` the burst's sample offset (0 to 144), ``amplitude``,
    ``phase`` and ``freq`` the demodulator's estimates (8, 16 and 16 bits),
    ``info`` the 144 information bits ``u[0..143]`` as a list. Returns a
    ``Cancellation`` with

    * ``words``: the 128 words after the read-modify-write
    * ``requests``: the accepted requests in order, as
      ``(cycle, write, word, wdata)`` with ``cycle`` counted from the
      ``start`` cycle (0) and ``wdata`` 0 for reads
    * ``cycles``: the cycle of ``done``, ``2 N + 5``, with ``req_ready``
      always high
    * ``replica``: the replica of samples ``0`` to ``367`` as ``(xI, xQ)``

``info_word(info)`` packs the bits as the ``info_bits[143:0]`` port
(``u[k]`` in bit ``143 - k``). ``coded_dibits(info)`` gives the 184 dibits
of the burst.
"""

from model import code
from model.demod import TRAINING_DIBITS, phasor, saturate, signed

HALF_TURN_OFFSET = [4096, 12288, -12288, -4096]


class Cancellation:
    pass


def info_word(info):
    return sum((bit & 1) << (143 - k) for k, bit in enumerate(info))


def coded_dibits(info):
    coded = code.turbo_encode(list(info))
    data = [(coded[2 * m], coded[2 * m + 1]) for m in range(code.DATA_SYMBOLS)]
    return TRAINING_DIBITS + data + [(0, 0), (0, 0)]


def quadrant_index(dibit):
    b0, b1 = dibit
    return 2 * b1 + (b0 ^ b1)


def amplitudes(amplitude):
    return amplitude, (473 * amplitude + 256) >> 9, (196 * amplitude + 256) >> 9, (amplitude + 1) >> 1


def replica_sample(index, quadrants, amplitude, phase, freq):
    """(xI, xQ) of burst sample ``index``, 0 outside the burst."""
    if index < 0 or index >= code.SAMPLES:
        return 0, 0
    full, near, far, last = amplitudes(amplitude)
    theta = (2 * phase + index * signed(freq, 16)) % (1 << 17)
    n = index >> 1
    angle = (theta >> 1) + 8192 * n + 8192 * (2 * quadrants[n] + 1)
    if index % 2 == 0:
        magnitude = full
    elif index == code.SAMPLES - 1:
        magnitude = last
    else:
        turn = (quadrants[n + 1] - quadrants[n]) % 4
        angle += HALF_TURN_OFFSET[turn]
        magnitude = near if turn in (0, 3) else far
    cosine, sine = phasor(angle & 0xFFFF)
    return (magnitude * cosine + 128) >> 8, (magnitude * sine + 128) >> 8


def cancel(words, offset, amplitude, phase, freq, info):
    quadrants = [quadrant_index(d) for d in coded_dibits(info)]
    replica = [replica_sample(i, quadrants, amplitude, phase, freq) for i in range(code.SAMPLES)]

    first = offset >> 2
    count = ((offset + code.SAMPLES - 1) >> 2) - first + 1
    result = list(words)
    new_words = []
    for k in range(count):
        word = words[first + k]
        value = 0
        for j in range(4):
            index = 4 * (first + k) + j - offset
            x_i, x_q = replica[index] if 0 <= index < code.SAMPLES else (0, 0)
            sample = (word >> (16 * j)) & 0xFFFF
            new_i = saturate(signed(sample, 8) - x_i, 8) & 0xFF
            new_q = saturate(signed(sample >> 8, 8) - x_q, 8) & 0xFF
            value |= (new_i | (new_q << 8)) << (16 * j)
        new_words.append(value)
        result[first + k] = value

    # REQUEST ORDER: R0, R1, R2, W0, R3, W1, ...
    requests = []
    for k in range(count):
        read_cycle = k + 1 if k < 3 else 2 * k + 1
        requests.append((read_cycle, 0, first + k, 0))
        requests.append((2 * k + 6, 1, first + k, new_words[k]))
    requests.sort()

    outcome = Cancellation()
    outcome.words = result
    outcome.requests = requests
    outcome.cycles = 2 * count + 5
    outcome.replica = replica
    outcome.count = count
    return outcome
