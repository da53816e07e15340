import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import channel, code


def test_deterministic():
    rng = np.random.default_rng(4)
    bursts = [channel.Burst(3, 20, 40.0, 1.0, 0.02, channel.random_message(rng))]
    first = channel.build_slot(bursts, 2.0, 7)
    second = channel.build_slot(bursts, 2.0, 7)
    assert np.array_equal(first, second)
    assert not np.array_equal(first, channel.build_slot(bursts, 2.0, 8))


def test_noise_free_burst():
    rng = np.random.default_rng(5)
    burst = channel.Burst(2, 144, 30.0, 0.5, -0.01, channel.random_message(rng))
    slot = channel.build_slot([burst], 0.0, 1)
    assert not np.any(slot[[0, 1, 3, 4, 5, 6, 7]])
    assert not np.any(slot[2, :144])
    expected = np.floor(burst.samples().real + 0.5) + 1j * np.floor(burst.samples().imag + 0.5)
    assert np.array_equal(slot[2, 144:], expected)


def test_noise_rms():
    slot = channel.build_slot([], 10.0, 9)
    assert abs(np.std(slot.real) - 10.0) < 0.3
    assert abs(np.std(slot.imag) - 10.0) < 0.3


def test_quantize():
    values = np.array([0.5, -0.5, 1.49, 200.0, -200.0, -127.6]) * (1 + 1j)
    result = channel.quantize(values)
    assert list(result.real) == [1, 0, 1, 127, -128, -128]
    assert list(result.imag) == [1, 0, 1, 127, -128, -128]


def test_sum_and_saturate():
    message = [0] * 128
    bursts = [channel.Burst(0, 0, 100.0, 0.0, 0.0, message), channel.Burst(0, 0, 100.0, 0.0, 0.0, message)]
    slot = channel.build_slot(bursts, 0.0, 1)
    assert slot[0].real.max() == 127 and slot[0].real.min() == -128
    assert channel.build_slot(bursts[:1], 0.0, 1)[0].real.max() == 100


def test_packing():
    samples = np.array([complex(1, -1), complex(-128, 127), complex(5, 6), complex(-7, 8)] * 128)
    beats = channel.stream_beats(samples)
    assert beats[0] == 0x7F80FF01
    assert beats[1] == 0x08F90605
    words = channel.stream_words(samples)
    assert words[0] == 0x08F906057F80FF01
    assert np.array_equal(channel.words_samples(words), samples)


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("pass", name)
