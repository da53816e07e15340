import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import channel, code
import reference_receiver


def test_decode_clean():
    rng = np.random.default_rng(11)
    info = code.info_bits(channel.random_message(rng))
    coded = code.turbo_encode(info)
    assert reference_receiver.decode([40.0 * (1 - 2 * b) for b in coded]) == info


def test_decode_noisy():
    # about 5% raw bit errors, corrected by the code
    rng = np.random.default_rng(12)
    info = code.info_bits(channel.random_message(rng))
    coded = code.turbo_encode(info)
    received = [(1 - 2 * b) + rng.normal(0, 0.6) for b in coded]
    assert sum((v < 0) != b for v, b in zip(received, coded)) > 10
    assert reference_receiver.decode([30 * v for v in received]) == info


def test_receive_collision():
    # weaker burst under a stronger one, decoded after the stronger one is cancelled
    rng = np.random.default_rng(14)
    strong = channel.Burst(0, 64, 48.0, rng.uniform(0, 6), 0.01, channel.random_message(rng))
    weak = channel.Burst(0, 0, 30.0, rng.uniform(0, 6), -0.02, channel.random_message(rng))
    slot = channel.build_slot([strong, weak], 2.0, 14)
    messages, _ = reference_receiver.receive(slot[0])
    offsets = [offset for offset, _ in messages]
    assert 64 in offsets and 0 in offsets
    assert dict(messages)[64] == strong.message
    assert dict(messages)[0] == weak.message


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("pass", name)
