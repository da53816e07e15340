import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import code


def test_training():
    dibits = code.training_dibits()
    assert len(dibits) == 32
    assert dibits[0] == (1, 1)
    assert dibits[1] == (1, 0)
    assert dibits[31] == (1, 1)
    symbols = code.training_symbols()
    assert np.allclose(np.abs(symbols), 1.0)
    assert np.isclose(symbols[0], complex(-1, -1) / np.sqrt(2))


def test_mapping():
    # derotated symbol carries b0 in the sign of I and b1 in the sign of Q
    for n in range(8):
        for b0 in (0, 1):
            for b1 in (0, 1):
                plain = code.symbol(n, b0, b1) * np.exp(-1j * n * np.pi / 4)
                assert (plain.real < 0) == bool(b0)
                assert (plain.imag < 0) == bool(b1)
    assert np.isclose(code.symbol(1, 0, 0), 1j)
    assert np.isclose(code.symbol(2, 0, 0), complex(-1, 1) / np.sqrt(2))


def test_crc():
    # CRC-16/CCITT-FALSE check value
    text = b"123456789"
    bits = [(byte >> (7 - i)) & 1 for byte in text for i in range(8)]
    assert code.crc16(bits) == 0x29B1
    rng = np.random.default_rng(1)
    message = [int(b) for b in rng.integers(0, 2, 128)]
    info = code.info_bits(message)
    assert len(info) == 144 and code.crc_ok(info)
    info[5] ^= 1
    assert not code.crc_ok(info)


def test_interleaver():
    assert sorted(code.PERMUTATION) == list(range(144))
    assert code.PERMUTATION[:4] == [0, 125, 34, 15]
    for k in range(144):
        assert code.INVERSE_PERMUTATION[code.PERMUTATION[k]] == k


def reference_rsc(bits):
    # shift-register form, independent of the state numbering
    a = [0, 0, 0]
    parity = []
    for u in bits:
        a0 = u ^ a[1] ^ a[2]
        parity.append(a0 ^ a[0] ^ a[2])
        a = [a0, a[0], a[1]]
    return parity, a


def test_rsc():
    rng = np.random.default_rng(2)
    bits = [int(b) for b in rng.integers(0, 2, 144)]
    parity, tail_inputs, tail_parity = code.rsc_encode(bits)
    expected, _ = reference_rsc(bits)
    assert parity == expected
    full, registers = reference_rsc(bits + tail_inputs)
    assert registers == [0, 0, 0]
    assert full[144:] == tail_parity
    # impulse response of (1 + D + D^3) / (1 + D^2 + D^3)
    response, _ = reference_rsc([1] + [0] * 9)
    assert response == [1, 1, 1, 1, 0, 0, 1, 0, 1, 1]


def test_turbo_encode():
    rng = np.random.default_rng(3)
    message = [int(b) for b in rng.integers(0, 2, 128)]
    info = code.info_bits(message)
    coded = code.turbo_encode(info)
    assert len(coded) == 300
    assert coded[0:288:2] == info
    p1, x1, t1 = code.rsc_encode(info)
    p2, x2, t2 = code.rsc_encode([info[code.PERMUTATION[k]] for k in range(144)])
    for k in range(144):
        assert coded[2 * k + 1] == (p1[k] if k % 2 == 0 else p2[k])
    assert coded[288:294] == [x1[0], t1[0], x1[1], t1[1], x1[2], t1[2]]
    assert coded[294:300] == [x2[0], t2[0], x2[1], t2[1], x2[2], t2[2]]
    assert code.turbo_encode([0] * 144) == [0] * 300


def test_modulate():
    coded = [1] * 300
    symbols = code.modulate(coded)
    assert len(symbols) == 184
    assert np.allclose(symbols[:32], code.training_symbols())
    assert np.isclose(symbols[32], code.symbol(32, 1, 1))
    assert np.isclose(symbols[183], code.symbol(183, 0, 0))


def test_burst_samples():
    symbols = code.modulate([0] * 300)
    samples = code.burst_samples(50.0, 0.3, 0.01, symbols)
    assert len(samples) == 368
    for i in (0, 2, 100, 366):
        n = i // 2
        assert np.isclose(samples[i], 50 * np.exp(1j * (0.3 + i * 0.005)) * symbols[n])
    assert np.isclose(samples[5], 50 * np.exp(1j * (0.3 + 5 * 0.005)) * (symbols[2] + symbols[3]) / 2)
    assert np.isclose(samples[367], 50 * np.exp(1j * (0.3 + 367 * 0.005)) * symbols[183] / 2)


def test_fixed_point():
    assert code.radians_to_phase(np.pi) == 0x8000
    assert code.radians_to_frequency(-np.pi / 2) == -16384
    assert np.isclose(code.frequency_to_radians(0xC000), -np.pi / 2)
    assert np.isclose(code.phase_to_radians(0x4000), np.pi / 2)


def test_llr_word_map():
    locations = [code.coded_bit_location(i) for i in range(300)]
    assert len(set(locations)) == 300
    assert all(0 <= w < 147 and 0 <= b < 4 for w, b in locations)
    # every word below 144 leaves byte 3 free; p1 of odd steps and p2 of even steps are absent
    assert not any(b == 3 and w < 144 for w, b in locations)
    assert (1, 1) not in locations
    assert (code.PERMUTATION[0], 2) not in locations

    # tag every coded bit with its own index and read it back through each constituent
    tags = [(i % 200) - 100 for i in range(300)]
    words = code.llr_words(tags)
    for k in range(144):
        systematic, parity = code.step_inputs(words, 0, k)
        assert systematic == tags[2 * k]
        assert parity == (tags[2 * k + 1] if k % 2 == 0 else 0)
        systematic, parity = code.step_inputs(words, 1, k)
        assert systematic == tags[2 * code.PERMUTATION[k]]
        assert parity == (tags[2 * k + 1] if k % 2 == 1 else 0)
    for t in range(3):
        assert code.step_inputs(words, 0, 144 + t) == (tags[288 + 2 * t], tags[289 + 2 * t])
        assert code.step_inputs(words, 1, 144 + t) == (tags[294 + 2 * t], tags[295 + 2 * t])


def test_message_words():
    message = [0] * 128
    message[0] = 1
    message[127] = 1
    assert code.message_words(message) == [0x80000000, 0, 0, 1]
    assert code.words_to_message([0x80000000, 0, 0, 1]) == message


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("pass", name)
