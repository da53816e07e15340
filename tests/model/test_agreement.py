import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import canceller, channel, code, decoder, demod, search


def clean_burst(offset, amplitude, phase, frequency, seed):
    """One burst without noise on stream 0, phase and frequency in 16-bit codes."""
    rng = np.random.default_rng(seed)
    burst = channel.Burst(0, offset, amplitude, code.phase_to_radians(phase), code.frequency_to_radians(frequency),
                          channel.random_message(rng))
    return burst, channel.stream_words(channel.build_slot([burst], 0.0, seed)[0])


def test_decoder_takes_encoder_output():
    rng = np.random.default_rng(21)
    info = code.info_bits(channel.random_message(rng))
    words = code.llr_words([40 * (1 - 2 * bit) for bit in code.turbo_encode(info)])
    decided, crc_pass, _ = decoder.decode(words)
    assert crc_pass and decided == info


def test_search_finds_clean_burst():
    for offset, frequency in ((0, 0), (57, 120), (144, -200)):
        _, words = clean_burst(offset, 40.0, 1000, frequency, offset)
        entries, _ = search.SearchModel(16).start(words, True, 0x0800)
        assert entries[0][0] == offset
        assert abs(entries[0][1] - frequency) <= 16, (entries[0], frequency)


def test_demod_llr_signs_follow_encoder():
    # every coded bit of a clean burst lands in its LLR byte with the right sign
    for offset, frequency, seed in ((20, 16, 1), (101, -60, 2)):
        burst, words = clean_burst(offset, 48.0, 30000, frequency, seed)
        result = demod.demodulate(words, offset, frequency)
        coded = code.encode_message(burst.message)
        wrong = [index for index, (word, byte) in enumerate(code.LLR_LOCATION)
                 if (code.llr_byte(result.llr[word], byte) < 0) != bool(coded[index])
                 or code.llr_byte(result.llr[word], byte) == 0]
        assert not wrong, wrong


def test_canceller_replica_matches_pulse_model():
    burst, words = clean_burst(36, 60.0, 12345, 40, 3)
    info = code.info_bits(burst.message)
    result = canceller.cancel(words, 36, 60, 12345, 40, info)
    residual = channel.words_samples(result.words)
    assert np.max(np.abs(residual.real)) <= 2 and np.max(np.abs(residual.imag)) <= 2


if __name__ == "__main__":
    failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass", name)
            except AssertionError as error:
                failed += 1
                print("FAIL", name, error)
    sys.exit(1 if failed else 0)
