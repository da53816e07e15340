import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import code, engine
from model.asmrx_model import Config

SEARCH = 100
DEMOD = 40
DECODE = 300
CANCEL = 20


class Slot:
    """A stream's slot for scripted units: candidate offsets and what is cancelled."""

    def __init__(self, offsets, passing, crc=None):
        self.offsets = list(offsets)
        self.passing = set(passing)
        self.crc = crc or {}
        self.cancelled = set()


class ScriptedUnits:
    def __init__(self, demod_cycles=DEMOD):
        self.demod_cycles = demod_cycles
        self.searches = []

    def search(self, slot, tried, threshold):
        found = [o for o in slot.offsets if o not in tried and o not in slot.cancelled][:8]
        self.searches.append(found)
        return [(o, 0, 0) for o in found], SEARCH

    def demodulate(self, slot, offset, frequency, config):
        return (slot, offset), (offset, 0, 0), self.demod_cycles

    def decode(self, words):
        slot, offset = words
        crc = slot.crc.get(offset, offset)
        info = [0] * code.MESSAGE_BITS + [(crc >> (15 - i)) & 1 for i in range(16)]
        info[0:8] = [(offset >> (7 - i)) & 1 for i in range(8)]
        return info, offset in slot.passing, DECODE

    def cancel(self, slot, offset, estimates, info):
        result = Slot(slot.offsets, slot.passing, slot.crc)
        result.cancelled = slot.cancelled | {offset}
        return result, CANCEL


def run(slot, limit=44, units=None):
    return engine.process_stream(slot, 0, 1, Config(enable=1, attempt_limit=limit), units or ScriptedUnits())


def test_empty_stream():
    assert run(None).busy_cycles == 1
    assert run(Slot([5], [5]), limit=0).busy_cycles == 1


def test_no_candidate():
    result = run(Slot([], []))
    assert result.busy_cycles == 1 + SEARCH + 1
    assert result.attempts == 0


def test_single_pass():
    result = run(Slot([7], [7]))
    expected = 1 + (SEARCH + 1) + (DEMOD + 1) + (DECODE + 1) + 1 + (CANCEL + 1) + (SEARCH + 1)
    assert result.busy_cycles == expected
    assert result.attempts == 1
    assert len(result.messages) == 1
    assert result.cancellations == [(1 + (SEARCH + 1) + (DEMOD + 1) + (DECODE + 1) + 1, CANCEL)]


def test_speculative_demodulation_hidden():
    # The second candidate's demodulation runs under the first decode.
    result = run(Slot([7, 9], []))
    assert result.attempts == 2
    assert result.busy_cycles == 1 + (SEARCH + 1) + (DEMOD + 1) + 2 * (DECODE + 1)


def test_slow_demodulation_delays_decode():
    slow = DECODE + 50
    result = run(Slot([7, 9], []), units=ScriptedUnits(demod_cycles=slow))
    first_start = 1 + (SEARCH + 1) + (slow + 1)
    second_start = first_start + slow + 1
    assert result.busy_cycles == second_start + DECODE + 1


def test_limit_ends_stream_without_cancel():
    result = run(Slot([7], [7]), limit=1)
    assert result.cancellations == []
    assert result.busy_cycles == 1 + (SEARCH + 1) + (DEMOD + 1) + (DECODE + 1) + 1
    result = run(Slot([1, 2, 3], []), limit=2)
    assert result.attempts == 2


def test_full_list_searches_again():
    units = ScriptedUnits()
    result = run(Slot(list(range(10)), []), units=units)
    assert result.attempts == 10
    assert units.searches == [list(range(8)), [8, 9]]
    units = ScriptedUnits()
    run(Slot(list(range(5)), []), units=units)
    assert units.searches == [list(range(5))]


def test_repeat_not_sent():
    # Offsets 20 and 21 decode to the same CRC: the second is cancelled, not sent.
    slot = Slot([20, 21, 40], [20, 21, 40], crc={20: 0x1234, 21: 0x1234, 40: 0x1234})
    result = run(slot)
    assert [m.offset for m in result.messages] == [20, 40]
    assert len(result.cancellations) == 3


def test_slot_sums_streams():
    units = ScriptedUnits()
    slots = [None, Slot([], []), None, None, None, None, None, Slot([3], [3])]
    result = engine.process_slot(slots, Config(enable=1), 9, units)
    single = run(Slot([3], [3])).busy_cycles
    assert result.busy_cycles == 6 * 1 + (SEARCH + 2) + single
    assert result.messages[0].stream == 7
    assert result.messages[0].slot == 9
    assert engine.process_slot(slots, Config(enable=0), 9, units).busy_cycles == 0


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failures += 1
            print("MISS %s %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(tests) - failures, failures))
    sys.exit(1 if failures else 0)
