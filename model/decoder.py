"""Bit-exact and cycle-exact model of the turbo decoder (turbo_control with siso and crc_check).

Entry points:

    decode(words) -> (info, crc_pass, cycles)
        words: the 147 LLR words of the buffer (32-bit integers, LLR word map).
        info: the 144 decided bits u[0..143]. crc_pass: True when the CRC of
        u[0..127] equals u[128..143]. cycles: LATENCY, the cycles from the
        start pulse to the done pulse.

    decode_trace(words) -> (info, crc_pass, cycles, writes)
        As decode, and writes lists, for each of the 16 half-iterations, the
        extrinsic memory writes (address, 16-bit word) in the order the
        hardware makes them.

    info_register(info) -> int
        The info_bits port value, u[k] in bit 143 - k.

Import with the repository root on the path: ``from model.decoder import decode``.
"""

from model import code

ITERATIONS = 8
HALF_ITERATIONS = 2 * ITERATIONS
WINDOW = 64
STATES = 8

# SCHEDULE
HALF_ITERATION_CYCLES = 221
CRC_CYCLES = 16
LATENCY = 1 + HALF_ITERATIONS * HALF_ITERATION_CYCLES + CRC_CYCLES

# FIXED POINT
METRIC_MODULUS = 4096
STORED_LIMIT = 255
EXTRINSIC_LIMIT = 255
START_PENALTY = 255


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap(value, modulus):
    return value % modulus if modulus else value


def at_least(x, y, modulus):
    """x >= y for metrics that differ by less than half the modulus."""
    if modulus:
        return (x - y) % modulus < modulus // 2
    return x >= y


def maximum(values, modulus):
    """Pairwise tree maximum, the order the hardware uses."""
    level = list(values)
    while len(level) > 1:
        level = [a if at_least(a, b, modulus) else b for a, b in zip(level[0::2], level[1::2])]
    return level[0]


# TRELLIS
def transition(state, bit):
    """(next_state, parity) of the constituent code."""
    return code.rsc_step(state, bit)


def predecessors(next_state):
    """The two (state, bit, parity) that lead to next_state, a3 = 0 first."""
    result = []
    for a3 in (0, 1):
        state = ((next_state & 3) << 1) | a3
        for bit in (0, 1):
            target, parity = transition(state, bit)
            if target == next_state:
                result.append((state, bit, parity))
    return result


PREDECESSORS = [predecessors(s) for s in range(STATES)]
SUCCESSORS = [[transition(s, u) for u in (0, 1)] for s in range(STATES)]


def gamma(bit, parity, systematic, parity_llr):
    return (systematic if bit == 0 else 0) + (parity_llr if parity == 0 else 0)


# RECURSIONS
def forward_step(alpha, systematic, parity_llr, modulus):
    result = []
    for s in range(STATES):
        candidates = [wrap(alpha[p] + gamma(u, q, systematic, parity_llr), modulus) for p, u, q in PREDECESSORS[s]]
        result.append(candidates[0] if at_least(candidates[0], candidates[1], modulus) else candidates[1])
    return result


def backward_step(beta, systematic, parity_llr, modulus):
    result = []
    for s in range(STATES):
        candidates = [wrap(beta[n] + gamma(u, q, systematic, parity_llr), modulus) for u, (n, q) in enumerate(SUCCESSORS[s])]
        result.append(candidates[0] if at_least(candidates[0], candidates[1], modulus) else candidates[1])
    return result


def normalize(metric, modulus):
    """8-bit distance of each state below the best one."""
    best = maximum(metric, modulus)
    return [min(STORED_LIMIT, wrap(best - m, modulus)) for m in metric]


def expand(stored, modulus):
    return [wrap(-d, modulus) for d in stored]


def start_metric(modulus):
    return [0] + [wrap(-START_PENALTY, modulus)] * (STATES - 1)


def extrinsic_value(stored_alpha, beta, parity_llr, modulus):
    """Extrinsic value of one step: best u=0 transition less best u=1 transition."""
    best = []
    for bit in (0, 1):
        metrics = []
        for s in range(STATES):
            n, q = SUCCESSORS[s][bit]
            metrics.append(wrap(beta[n] - stored_alpha[s] + (parity_llr if q == 0 else 0), modulus))
        best.append(maximum(metrics, modulus))
    difference = best[0] - best[1]
    return signed(difference, 12) if modulus else difference


def scale_extrinsic(value):
    scaled = (3 * value + 2) >> 2
    return max(-EXTRINSIC_LIMIT, min(EXTRINSIC_LIMIT, scaled))


# HALF-ITERATION
def step_index(constituent, k):
    return code.PERMUTATION[k] if constituent else k


def window_steps(window):
    bottom = WINDOW * window
    top = min(bottom + WINDOW, code.STEPS) - 1
    return range(top, bottom - 1, -1)


def half_iteration(words, extrinsic, constituent, apriori_enable, boundary, first_iteration, modulus=METRIC_MODULUS):
    """One half-iteration. Updates extrinsic and boundary in place.

    Returns (writes, decisions): writes as (address, word) in hardware order,
    decisions as {bit index: (bit)} for the steps below 144.
    """
    systematic = []
    parity = []
    for k in range(code.STEPS):
        x, y = code.step_inputs(words, constituent, k)
        apriori = 0
        if apriori_enable and k < code.INFO_BITS:
            apriori = signed(extrinsic[step_index(constituent, k)], 9)
        systematic.append(x + apriori)
        parity.append(y)

    stored = []
    alpha = start_metric(modulus)
    for k in range(code.STEPS):
        stored.append(normalize(alpha, modulus))
        alpha = forward_step(alpha, systematic[k], parity[k], modulus)

    writes = []
    decisions = {}
    for window in range(3):
        if window == 2:
            beta = start_metric(modulus)
        elif first_iteration:
            beta = [0] * STATES
        else:
            beta = expand(boundary[constituent][window], modulus)
        for k in window_steps(window):
            value = extrinsic_value(stored[k], beta, parity[k], modulus)
            if k < code.INFO_BITS:
                index = step_index(constituent, k)
                writes.append((index, scale_extrinsic(value) & 0x1FF))
                decisions[index] = 1 if systematic[k] + value < 0 else 0
            beta = backward_step(beta, systematic[k], parity[k], modulus)
        if window > 0:
            boundary[constituent][window - 1] = normalize(beta, modulus)

    for address, word in writes:
        extrinsic[address] = word
    return writes, decisions


# DECODER
def decode_trace(words, modulus=METRIC_MODULUS):
    assert len(words) == code.LLR_WORDS
    extrinsic = [0] * 256
    boundary = [[[0] * STATES, [0] * STATES] for _ in range(2)]
    trace = []
    decisions = {}
    for half in range(HALF_ITERATIONS):
        writes, decisions = half_iteration(words, extrinsic, half % 2, half > 0, boundary, half < 2, modulus)
        trace.append(writes)
    info = [decisions[k] for k in range(code.INFO_BITS)]
    return info, code.crc_ok(info), LATENCY, trace


def decode(words):
    info, crc_pass, cycles, _ = decode_trace(words)
    return info, crc_pass, cycles


def info_register(info):
    return code.bits_to_int(info)
