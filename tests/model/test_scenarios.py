import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import asmrx_model, code, gen_cases

RESULTS = {}


def run(factory):
    if factory.__name__ not in RESULTS:
        scenario = factory()
        config = asmrx_model.Config(enable=1, threshold=scenario.threshold, attempt_limit=scenario.attempt_limit)
        slots = scenario.samples()
        RESULTS[factory.__name__] = (scenario, asmrx_model.run(slots, [config] * len(slots), asmrx_model.TeamUnits(gen_cases.rtl_lanes())))
    return RESULTS[factory.__name__]


def decoded(scenario, results):
    """Bursts whose own message came out, and messages that match no burst."""
    found = []
    unknown = []
    for bursts, result in zip(scenario.slots, results):
        for message in result.messages:
            match = [b for b in bursts if b.stream == message.stream and abs(b.offset - message.offset) <= 1
                     and code.message_words(b.message) == message.words]
            (found if match else unknown).append(message)
    return found, unknown


def test_messages_are_sent_bursts():
    for factory in gen_cases.SCENARIOS:
        scenario, results = run(factory)
        _, unknown = decoded(scenario, results)
        assert not unknown, (scenario.name, [(m.stream, m.offset) for m in unknown])


def test_workload():
    scenario, results = run(gen_cases.workload)
    bursts = sum(len(slot) for slot in scenario.slots)
    found, _ = decoded(scenario, results)
    assert len(results) >= 2
    assert len(found) >= 0.8 * bursts, (len(found), bursts)
    assert any(len({b.stream for b in slot}) == 8 for slot in scenario.slots)
    attempts = sum(r.attempts for r in results)
    busy = sum(r.busy_cycles for r in results)
    assert busy / attempts <= 7200 + 28800 / gen_cases.rtl_lanes(), busy / attempts


def test_collision_r3():
    # both bursts of the design-review case, the weaker one after the stronger is cancelled
    scenario, results = run(gen_cases.collision_r3)
    offsets = sorted(m.offset for m in decoded(scenario, results)[0])
    assert offsets == [0, 64], offsets


def test_edge_offset():
    scenario, results = run(gen_cases.edge_offset)
    assert [m.offset for m in decoded(scenario, results)[0]] == [code.MAX_OFFSET]


def test_noise_only():
    _, results = run(gen_cases.noise_only)
    assert results[0].attempts == 0 and not results[0].messages


def test_repeat():
    # the residual passes again and is cancelled, but only one message is sent
    scenario, results = run(gen_cases.repeat)
    assert len(decoded(scenario, results)[0]) == 1
    assert len(results[0].messages) == 1
    assert len(results[0].cancellations) >= 2


def test_cancel_sweep():
    scenario, results = run(gen_cases.cancel_sweep)
    assert len(decoded(scenario, results)[0]) == 1
    burst = scenario.slots[0][0]
    assert (burst.offset + 2 * code.TRAINING_SYMBOLS) // 4 < 32
    assert len(results[0].cancellations) == 1


def test_reset():
    scenario, results = run(gen_cases.reset)
    assert len(decoded(scenario, results)[0]) == sum(len(slot) for slot in scenario.slots)
    streams = {b.stream for b in scenario.slots[0]}
    assert min(streams) < 4 <= max(streams)


def test_deep_list():
    # every offset above the threshold fails, more than a list of them, within the limit
    scenario, results = run(gen_cases.deep_list)
    assert not results[0].messages
    assert 8 < results[0].attempts < scenario.attempt_limit, results[0].attempts


def test_residual_count():
    # each burst decodes at its first attempt and no residual reaches the threshold
    scenario, results = run(gen_cases.residual_count)
    assert len(decoded(scenario, results)[0]) == len(scenario.slots[0])
    assert results[0].attempts == len(scenario.slots[0])
    assert len(results[0].cancellations) == len(scenario.slots[0])


def test_loop_clamp():
    # the pulses leave the bursts at the edge of decoding: some, not all, decode
    scenario, results = run(gen_cases.loop_clamp)
    found = decoded(scenario, results)[0]
    assert 1 <= len(found) < len(scenario.slots[0]), len(found)
    assert all(len(slot) == len(pulses) for slot, pulses in zip(scenario.slots, scenario.pulses))


def test_weak_decode():
    # each burst is tried once, and the pulses keep some from decoding
    scenario, results = run(gen_cases.weak_decode)
    assert results[0].attempts == len(scenario.slots[0])
    assert len(decoded(scenario, results)[0]) < len(scenario.slots[0])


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
