import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import code

TRAINING = code.training_symbols()
TRAINING_PRODUCTS = TRAINING[1:] * np.conj(TRAINING[:-1])

# TRELLIS
NEXT_STATE = np.zeros((8, 2), dtype=int)
PARITY = np.zeros((8, 2), dtype=int)
for _state in range(8):
    for _bit in range(2):
        NEXT_STATE[_state, _bit], PARITY[_state, _bit] = code.rsc_step(_state, _bit)


# SEARCH
def search(samples, tried=(), count=8):
    """Differential training correlation at every offset; returns (offset, frequency, metric)."""
    results = []
    for offset in range(code.MAX_OFFSET + 1):
        if offset in tried:
            continue
        on_time = samples[offset:offset + 2 * code.TRAINING_SYMBOLS:2]
        products = on_time[1:] * np.conj(on_time[:-1])
        correlation = np.sum(products * np.conj(TRAINING_PRODUCTS))
        # same scale as the search unit's metric: about 5.5 A^2 for amplitude A
        results.append((offset, float(np.angle(correlation)), float(np.abs(correlation) * np.sqrt(2) / 8)))
    results.sort(key=lambda entry: (-entry[2], entry[0]))
    return results[:count]


# DEMODULATION
def fit(values):
    """Phase at symbol 0 and phase step of a run of derotated symbols."""
    index = np.arange(len(values))
    slope, intercept = np.polyfit(index, np.unwrap(np.angle(values)), 1)
    return intercept, slope


def demodulate(samples, offset, frequency):
    """Returns (llrs of the 300 coded bits, amplitude, phase, frequency).

    A frequency grid around the search's estimate, scored by decision-directed
    correlation over the whole burst, then one decision-directed fit, in place
    of a carrier loop.
    """
    n = np.arange(code.SYMBOLS)
    head = n[:code.TRAINING_SYMBOLS]
    on_time = samples[offset:offset + code.SAMPLES:2].astype(complex)
    known = TRAINING * np.exp(-1j * head * np.pi / 4)

    best = None
    for trial in frequency + np.linspace(-0.1, 0.1, 201):
        plain = on_time * np.exp(-1j * (trial * n + n * np.pi / 4))
        phase = np.angle(np.sum(plain[:code.TRAINING_SYMBOLS] * np.conj(known)))
        plain = plain * np.exp(-1j * phase)
        score = np.sum(np.abs(plain.real) + np.abs(plain.imag))
        if best is None or score > best[0]:
            best = (score, trial, phase)
    _, frequency, phase = best

    plain = on_time * np.exp(-1j * (frequency * n + n * np.pi / 4 + phase))
    decisions = (np.sign(plain.real) + 1j * np.sign(plain.imag)) / np.sqrt(2)
    decisions[:code.TRAINING_SYMBOLS] = known
    correction, slope = fit(plain * np.conj(decisions))
    phase += correction
    frequency += slope
    plain = on_time * np.exp(-1j * (frequency * n + n * np.pi / 4 + phase))
    amplitude = float(np.abs(np.mean(plain * np.conj(decisions))))

    data = plain[code.TRAINING_SYMBOLS:code.TRAINING_SYMBOLS + code.DATA_SYMBOLS]
    llrs = np.empty(code.CODED_BITS)
    llrs[0::2] = data.real
    llrs[1::2] = data.imag
    return llrs * 64.0 / max(amplitude, 1e-9), amplitude, phase, frequency


# DECODER
def constituent(systematic, parity, apriori):
    """Max-log-MAP over 147 terminated steps; returns APP LLRs of the 147 inputs."""
    steps = len(systematic)
    alpha = np.full((steps + 1, 8), -1e9)
    beta = np.full((steps + 1, 8), -1e9)
    alpha[0, 0] = 0.0
    beta[steps, 0] = 0.0
    gamma = np.zeros((steps, 8, 2))
    for k in range(steps):
        for bit in range(2):
            sign = 1 - 2 * bit
            gamma[k, :, bit] = 0.5 * sign * (systematic[k] + apriori[k]) + 0.5 * (1 - 2 * PARITY[:, bit]) * parity[k]
    for k in range(steps):
        for state in range(8):
            for bit in range(2):
                target = NEXT_STATE[state, bit]
                alpha[k + 1, target] = max(alpha[k + 1, target], alpha[k, state] + gamma[k, state, bit])
    for k in range(steps - 1, -1, -1):
        for state in range(8):
            beta[k, state] = max(beta[k + 1, NEXT_STATE[state, bit]] + gamma[k, state, bit] for bit in range(2))
    app = np.zeros(steps)
    for k in range(steps):
        metric = alpha[k][:, None] + gamma[k] + beta[k + 1][NEXT_STATE]
        app[k] = np.max(metric[:, 0]) - np.max(metric[:, 1])
    return app


def decode(llrs, iterations=8):
    """Turbo decode of 300 channel LLRs (positive for bit 0); returns 144 hard decisions."""
    return decode_words(code.llr_words([int(np.clip(np.round(v), -127, 127)) for v in llrs]), iterations)


def decode_words(words, iterations=8):
    inputs = [[code.step_inputs(words, c, k) for k in range(code.STEPS)] for c in range(2)]
    systematic = [np.array([s for s, _ in inputs[c]], dtype=float) for c in range(2)]
    parity = [np.array([p for _, p in inputs[c]], dtype=float) for c in range(2)]
    extrinsic = np.zeros(code.INFO_BITS)
    permutation = np.array(code.PERMUTATION)
    for _ in range(iterations):
        apriori = np.append(extrinsic, np.zeros(code.TAIL_STEPS))
        app = constituent(systematic[0], parity[0], apriori)
        first = (app - systematic[0] - apriori)[:code.INFO_BITS]
        apriori = np.append(first[permutation], np.zeros(code.TAIL_STEPS))
        app = constituent(systematic[1], parity[1], apriori)
        second = (app - systematic[1] - apriori)[:code.INFO_BITS]
        extrinsic = np.zeros(code.INFO_BITS)
        extrinsic[permutation] = second
        decisions = np.zeros(code.INFO_BITS, dtype=int)
        decisions[permutation] = (app[:code.INFO_BITS] < 0).astype(int)
    return [int(b) for b in decisions]


# CANCELLATION
def cancel(samples, offset, amplitude, phase, frequency, info):
    replica = code.burst_samples(amplitude, phase, frequency, code.modulate(code.turbo_encode(info)))
    result = samples.astype(complex).copy()
    segment = result[offset:offset + code.SAMPLES] - replica
    result[offset:offset + code.SAMPLES] = (np.clip(np.floor(segment.real + 0.5), -128, 127)
                                            + 1j * np.clip(np.floor(segment.imag + 0.5), -128, 127))
    return result


# RECEIVER
# Floating point and not bit-exact with the hardware units. It only shows
# that a burst built from model.code can be found, demodulated, decoded and
# cancelled.
def receive(samples, attempt_limit=44, threshold=0x0800):
    """Sequential attempts on one stream; returns the decoded messages in order and the attempt count."""
    samples = samples.astype(complex).copy()
    tried = set()
    messages = []
    attempts = 0
    while attempts < attempt_limit:
        candidates = [c for c in search(samples, tried) if c[2] >= threshold]
        if not candidates:
            break
        passed = False
        for offset, frequency, _ in candidates:
            if attempts >= attempt_limit:
                break
            tried.add(offset)
            llrs, amplitude, phase, estimate = demodulate(samples, offset, frequency)
            info = decode(llrs)
            attempts += 1
            if code.crc_ok(info):
                messages.append((offset, info[:code.MESSAGE_BITS]))
                samples = cancel(samples, offset, amplitude, phase, estimate, info)
                tried.clear()
                passed = True
                break
        if not passed and len(candidates) < 8:
            break
    return messages, attempts


class ReferenceUnits:
    """This receiver behind the top-level model's Units interface, with the planned cycle counts."""

    SEARCH_CYCLES = 1800
    DEMOD_CYCLES = 420
    DECODE_CYCLES = 16 * 230 + 20
    CANCEL_CYCLES = 220

    def search(self, samples, tried, threshold):
        found = []
        for offset, frequency, metric in search(samples, tried):
            metric = min(int(metric), 0xFFFF)
            if metric >= threshold:
                found.append((offset, code.radians_to_frequency(frequency), metric))
        return found, self.SEARCH_CYCLES

    def demodulate(self, samples, offset, frequency, config):
        llrs, amplitude, phase, estimate = demodulate(samples, offset, code.frequency_to_radians(frequency))
        words = code.llr_words([int(np.clip(np.round(v), -127, 127)) for v in llrs])
        estimates = (int(round(amplitude)), phase, estimate)
        return words, estimates, self.DEMOD_CYCLES

    def decode(self, words):
        info = decode_words(words)
        return info, code.crc_ok(info), self.DECODE_CYCLES

    def cancel(self, samples, offset, estimates, info):
        amplitude, phase, frequency = estimates
        return cancel(samples, offset, amplitude, phase, frequency, info), self.CANCEL_CYCLES
