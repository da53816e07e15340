"""Slot builder: bursts of the eight streams plus noise, quantized to 8-bit I and Q."""

from dataclasses import dataclass, field

import numpy as np

from model import code

STREAMS = 8
BEATS = code.SLOT_SAMPLES // 2
WORDS = code.SLOT_SAMPLES // 4


@dataclass
class Burst:
    stream: int
    offset: int                 # sample offset of symbol 0, 0 to 144
    amplitude: float            # sample LSBs
    phase: float                # radians at the first sample
    frequency: float            # radians a symbol
    message: list = field(default_factory=list)

    def samples(self):
        symbols = code.modulate(code.encode_message(self.message))
        return code.burst_samples(self.amplitude, self.phase, self.frequency, symbols)


def random_message(rng):
    return [int(b) for b in rng.integers(0, 2, code.MESSAGE_BITS)]


def quantize(values):
    """Round to nearest, halves up, and saturate to 8 bits."""
    real = np.clip(np.floor(values.real + 0.5), -128, 127)
    imag = np.clip(np.floor(values.imag + 0.5), -128, 127)
    return (real + 1j * imag).astype(complex)


def build_slot(bursts, noise_rms, seed):
    """Samples of one slot, shape (8, 512), complex with integer parts.

    The noise has rms noise_rms on I and on Q each. It is drawn for every
    stream whatever the bursts are, so one seed always gives one noise.
    """
    rng = np.random.default_rng(seed)
    noise = rng.normal(0.0, 1.0, (STREAMS, code.SLOT_SAMPLES, 2)) * noise_rms
    total = noise[..., 0] + 1j * noise[..., 1]
    for burst in bursts:
        assert 0 <= burst.stream < STREAMS
        assert 0 <= burst.offset <= code.MAX_OFFSET
        total[burst.stream, burst.offset:burst.offset + code.SAMPLES] += burst.samples()
    return quantize(total)


# PACKING
def sample_bits(sample):
    i = int(sample.real) & 0xFF
    q = int(sample.imag) & 0xFF
    return i | (q << 8)


def bits_sample(value):
    i = value & 0xFF
    q = (value >> 8) & 0xFF
    return complex(i - 256 if i >= 128 else i, q - 256 if q >= 128 else q)


def stream_beats(samples):
    """256 AXI4-Stream beats of one stream and slot, earlier sample in bits 15:0."""
    return [sample_bits(samples[2 * b]) | (sample_bits(samples[2 * b + 1]) << 16) for b in range(BEATS)]


def stream_words(samples):
    """128 slot-buffer words of one stream and slot, sample 4w+j in bits 16j+15:16j."""
    return [sum(sample_bits(samples[4 * w + j]) << (16 * j) for j in range(4)) for w in range(WORDS)]


def words_samples(words):
    return np.array([bits_sample((word >> (16 * j)) & 0xFFFF) for word in words for j in range(4)])
