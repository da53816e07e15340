import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import attempts_per_slot as figure  # noqa: E402
from model import asmrx_model, channel, decoder, demod, engine, gen_cases, search  # noqa: E402

LANES = gen_cases.rtl_lanes()


def test_slot_budget():
    assert figure.slot_cycles(120) == 3_200_000
    assert figure.slot_cycles(144) == 3_840_000
    assert figure.fits(figure.slot_cycles(144) - figure.START_CYCLES, 144)
    assert not figure.fits(figure.slot_cycles(144) - figure.START_CYCLES + 1, 144)


def test_failing_stream_matches_unit_models():
    # Noise under a threshold of 1 fills every list and fails every CRC, with the limit past one list.
    samples = channel.build_slot([], 12.0, 400)[0]
    config = asmrx_model.Config(enable=1, threshold=1, attempt_limit=10)
    real = engine.process_stream(samples, 0, 1, config, asmrx_model.TeamUnits(LANES))
    saturated = engine.process_stream(0, 0, 1, config, figure.SaturatedUnits(LANES, False))
    assert real.messages == []
    assert (saturated.attempts, saturated.busy_cycles) == (real.attempts, real.busy_cycles) == (10, 38_623)


def test_passing_stream_takes_the_plan_cycles():
    units = figure.SaturatedUnits(LANES, True)
    lists = search.latency(LANES, engine.LIST_SIZE) + demod.LATENCY + decoder.LATENCY
    attempt = lists + max(units.cancel_cycles) + 5
    for limit in (1, 44, 53):
        result = figure.saturated_slot(units, limit)
        assert result.attempts == engine.STREAMS * limit
        assert result.busy_cycles == engine.STREAMS * (2 + (limit - 1) * attempt + lists + 3)


def test_limit_53_at_both_clocks():
    table = {(name, limit, megahertz): busy for name, limit, megahertz, _, busy in figure.rows(LANES, False)}
    ceiling = "ceiling %d cycles an attempt" % figure.ceiling_cycles(LANES)
    for name in ("saturated, every CRC fails", "saturated, every CRC passes"):
        assert figure.fits(table[(name, 53, 144)], 144)
        assert figure.fits(table[(name, 53, 120)], 120)
    assert figure.fits(table[(ceiling, 44, 144)], 144)
    assert not figure.fits(table[(ceiling, 53, 144)], 144)
    assert not figure.fits(table[(ceiling, 44, 120)], 120)


def test_largest_limits():
    limits = dict(figure.largest_limits(LANES))
    assert limits["saturated, every CRC passes"] == [75, 90]
    assert limits["saturated, every CRC fails"] == [106, 128]
    units = figure.SaturatedUnits(LANES, True)
    assert not figure.fits(figure.saturated_slot(units, 91).busy_cycles, 144)


def test_workload_never_reaches_the_limit():
    at_44 = figure.workload_slots(LANES, 44)
    at_53 = figure.workload_slots(LANES, 53)
    assert [(slot.attempts, slot.busy_cycles) for slot in at_44] == [(13, 76_001), (13, 75_986)]
    assert [(slot.attempts, slot.busy_cycles) for slot in at_53] == [(13, 76_001), (13, 75_986)]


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
