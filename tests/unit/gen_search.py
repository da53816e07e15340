#!/usr/bin/env python3
import copy
import os
import sys

import numpy as np

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, ROOT)

from model import channel, code  # noqa: E402
from model.search import SearchModel  # noqa: E402

OUTPUT = os.path.join(ROOT, "tests", "cases", "unit_search")
LANE_COUNTS = (12, 16, 24)
THRESHOLD = 0x0800


class Script:
    def __init__(self, lanes):
        self.model = SearchModel(lanes)
        self.lines = []
        self.searches = 0

    def words(self, words):
        self.lines.append("words")
        for row in range(0, len(words), 8):
            self.lines.append(" ".join("%016x" % word for word in words[row:row + 8]))
        self.words_now = words

    def head(self):
        entries = self.model.entries
        if entries:
            offset, frequency, value = entries[0]
        else:
            offset, frequency, value = 0, 0, 0
        self.lines.append("head %d %d %d %d %d" % (len(entries), 1 if entries else 0,
                                                   offset, frequency & 0xFFFF, value))

    def search(self, stream, half, clear_tried, threshold, ready=None):
        entries, cycles = self.model.start(self.words_now, clear_tried, threshold, ready)
        ready = list(ready or [])
        packed = []
        for index in range(0, len(ready), 32):
            chunk = ready[index:index + 32]
            chunk += [1] * (32 - len(chunk))
            packed.append(sum(bit << i for i, bit in enumerate(chunk)))
        self.lines.append("ready %d %s" % (len(packed), " ".join("%08x" % value for value in packed)))
        self.lines.append("search %d %d %d %d %d" % (stream, half, clear_tried, threshold, cycles))
        self.head()
        self.searches += 1
        return entries

    def pop(self, times=1):
        for _ in range(times):
            self.model.pop()
            self.lines.append("pop")
            self.head()

    def abort(self, stream, half, clear_tried, threshold, delay):
        """Start a search and abort it after delay cycles; the list ends empty."""
        trial = copy.deepcopy(self.model)
        _, cycles = trial.start(self.words_now, clear_tried, threshold)
        if clear_tried:
            self.model.tried = [False] * len(self.model.tried)
        self.model.abort()
        finished = 1 if cycles <= delay else 0
        self.lines.append("abort %d %d %d %d %d %d" % (stream, half, clear_tried, threshold, delay, finished))
        self.head()

    def text(self):
        return "\n".join(self.lines + ["end"]) + "\n"


def random_ready(rng, length, low):
    return [0 if value < low else 1 for value in rng.random(length)]


def slot_words(bursts, noise, seed):
    samples = channel.build_slot(bursts, noise, seed)
    return channel.stream_words(samples[0])


def burst(rng, offset, amplitude, frequency=None):
    if frequency is None:
        frequency = rng.uniform(-0.3, 0.3)
    return channel.Burst(0, offset, amplitude, rng.uniform(0, 2 * np.pi), frequency,
                         channel.random_message(rng))


def build(lanes):
    rng = np.random.default_rng(2100 + lanes)
    script = Script(lanes)

    # One burst, ready always high, then every entry popped and a rerun
    script.words(slot_words([burst(rng, 37, 40.0)], 4.0, 1))
    entries = script.search(0, 0, 1, THRESHOLD)
    script.pop(len(entries) + 1)
    script.search(0, 0, 0, THRESHOLD, random_ready(rng, 1200, 0.3))
    script.pop(3)

    # Collision of a strong and a weak burst, stalls, other stream and half
    script.words(slot_words([burst(rng, 0, 26.0), burst(rng, 64, 45.0)], 5.0, 2))
    script.search(5, 1, 1, THRESHOLD, random_ready(rng, 1500, 0.5))
    script.pop(2)
    script.search(5, 1, 0, THRESHOLD)
    script.pop(8)

    # Noise alone gives an empty list
    script.words(slot_words([], 6.0, 3))
    script.search(3, 0, 1, THRESHOLD, random_ready(rng, 400, 0.2))
    script.pop()

    # All zero samples at threshold 0: all metrics tie, lowest offsets win
    script.words([0] * 128)
    script.search(7, 1, 1, 0)
    script.pop(2)
    script.search(7, 1, 0, 0, random_ready(rng, 900, 0.7))

    # Full-scale random samples: widest values, saturated metrics
    values = rng.integers(-128, 128, (512, 2))
    extreme = np.where(rng.random((512, 2)) < 0.5, -128, 127)
    samples = values[:, 0] + 1j * values[:, 1]
    samples[::3] = extreme[::3, 0] + 1j * extreme[::3, 1]
    script.words(channel.stream_words(samples))
    script.search(1, 0, 1, 0x4000)
    script.pop(8)
    script.words(channel.stream_words((-128 - 128j) * np.ones(512)))
    script.search(1, 0, 1, 0xFFFF)

    # Frequencies round the circle and the last offset
    for index, frequency in enumerate((2.9, -2.9, 1.7, -1.6, 0.02)):
        script.words(slot_words([burst(rng, 144 if index == 0 else int(rng.integers(0, 145)), 50.0, frequency)],
                                3.0, 10 + index))
        script.search(index, index & 1, 1, 0x1000, random_ready(rng, 300, 0.4))
        script.pop()

    # Abort at several points, each followed at once by a new search
    script.words(slot_words([burst(rng, 90, 35.0), burst(rng, 20, 30.0)], 4.0, 20))
    script.search(2, 0, 1, THRESHOLD)
    script.pop()
    for delay in (1, 2, 3, 7, 200, script.model.lanes * 40):
        script.abort(2, 0, 0, THRESHOLD, delay)
        script.search(2, 0, 0, THRESHOLD, random_ready(rng, 200, 0.3))
    script.abort(2, 0, 1, THRESHOLD, 880 if lanes == 16 else 700)
    script.search(2, 0, 0, THRESHOLD)
    script.pop(8)

    # Random slots with several bursts
    for index in range(6):
        bursts = [burst(rng, int(rng.integers(0, 145)), float(rng.uniform(15, 60)))
                  for _ in range(int(rng.integers(1, 5)))]
        script.words(slot_words(bursts, float(rng.uniform(1, 8)), 30 + index))
        script.search(int(rng.integers(0, 8)), int(rng.integers(0, 2)), 1,
                      int(rng.integers(0x400, 0x2000)), random_ready(rng, 1500, float(rng.uniform(0, 0.6))))
        script.pop(int(rng.integers(0, 4)))
        script.search(int(rng.integers(0, 8)), 0, 0, THRESHOLD)
    return script


def main():
    os.makedirs(OUTPUT, exist_ok=True)
    for lanes in LANE_COUNTS:
        script = build(lanes)
        path = os.path.join(OUTPUT, "lanes_%d.txt" % lanes)
        with open(path, "w") as handle:
            handle.write("# Generated by tests/unit/gen_search.py from model/search.py; do not edit.\n")
            handle.write(script.text())
        print("%s: %d searches" % (os.path.relpath(path, ROOT), script.searches))


if __name__ == "__main__":
    main()
