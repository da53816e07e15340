#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import asmrx_model, canceller, code, decoder, demod, engine, gen_cases, search  # noqa: E402

# A VDES slot is 80/3 ms (2,250 slots a minute).
SLOT_MILLISECONDS = 80 / 3
START_CYCLES = 14   # strobe to configuration snapshot, before the first busy cycle
LIMIT_MAXIMUM = 255   # ATTEMPT_LIMIT[7:0]
POINTS = [(44, 120), (44, 144), (53, 144), (53, 120)]


def slot_cycles(megahertz):
    return round(megahertz * 1000 * SLOT_MILLISECONDS)


def fits(busy_cycles, megahertz):
    return START_CYCLES + busy_cycles <= slot_cycles(megahertz)


def ceiling_cycles(lanes):
    return 7200 + 28800 // lanes


# SATURATED UNITS
class SaturatedUnits:
    """Unit latencies from the unit models, with a full candidate list on every search.

    Every decode passes or every decode fails the CRC. The decoder's and the
    demodulator's latencies do not depend on the data, so no data is computed.
    """

    def __init__(self, lanes, passing):
        self.lanes = lanes
        self.passing = passing
        zero_words = [0] * (code.SLOT_SAMPLES // 4)
        zero_info = [0] * code.INFO_BITS
        self.cancel_cycles = [canceller.cancel(zero_words, offset, 0, 0, 0, zero_info).cycles
                              for offset in range(search.OFFSETS)]

        # Longest cancellations first, so that a passing stream takes its worst case
        self.order = sorted(range(search.OFFSETS), key=lambda offset: (-self.cancel_cycles[offset], offset))

    def search(self, samples, tried, threshold):
        entries = [(offset, 0, 0) for offset in self.order if offset not in tried][:engine.LIST_SIZE]
        return entries, search.latency(self.lanes, len(entries))

    def demodulate(self, samples, offset, frequency, config):
        return offset, (0, 0, 0), demod.LATENCY

    def decode(self, words):
        return [0] * code.INFO_BITS, self.passing, decoder.LATENCY

    def cancel(self, samples, offset, estimates, info):
        return samples, self.cancel_cycles[offset]


def saturated_slot(units, limit):
    config = asmrx_model.Config(enable=1, attempt_limit=limit)
    return engine.process_slot(list(range(engine.STREAMS)), config, 1, units)


def largest_limit(units, megahertz):
    low, high = 0, LIMIT_MAXIMUM
    while low < high:
        middle = (low + high + 1) // 2
        if fits(saturated_slot(units, middle).busy_cycles, megahertz):
            low = middle
        else:
            high = middle - 1
    return low


# WORKLOAD
def workload_slots(lanes, limit):
    scenario = gen_cases.workload()
    config = asmrx_model.Config(enable=1, threshold=scenario.threshold, attempt_limit=limit)
    samples = scenario.samples()
    return asmrx_model.run(samples, [config] * len(samples), asmrx_model.TeamUnits(lanes))


# TABLE
def rows(lanes, with_workload=True):
    """(case, limit, MHz, attempts, busy cycles) for every case and point."""
    cases = [
        ("saturated, every CRC fails", SaturatedUnits(lanes, False)),
        ("saturated, every CRC passes", SaturatedUnits(lanes, True)),
    ]
    table = []
    for name, units in cases:
        for limit, megahertz in POINTS:
            result = saturated_slot(units, limit)
            table.append((name, limit, megahertz, result.attempts, result.busy_cycles))

    if with_workload:
        workload = {limit: max(workload_slots(lanes, limit), key=lambda slot: slot.busy_cycles) for limit in {44, 53}}
        for limit, megahertz in POINTS:
            slot = workload[limit]
            table.append(("workload, busier slot", limit, megahertz, slot.attempts, slot.busy_cycles))

    for limit, megahertz in POINTS:
        attempts = engine.STREAMS * limit
        table.append(("ceiling %d cycles an attempt" % ceiling_cycles(lanes), limit, megahertz, attempts,
                      attempts * ceiling_cycles(lanes)))
    return table


def largest_limits(lanes):
    table = []
    for name, passing in (("saturated, every CRC fails", False), ("saturated, every CRC passes", True)):
        units = SaturatedUnits(lanes, passing)
        table.append((name, [largest_limit(units, megahertz) for megahertz in (120, 144)]))
    per_limit = engine.STREAMS * ceiling_cycles(lanes)
    table.append(("ceiling %d cycles an attempt" % ceiling_cycles(lanes),
                  [(slot_cycles(megahertz) - START_CYCLES) // per_limit for megahertz in (120, 144)]))
    return table


def print_tables(lanes, with_workload):
    line = "%-30s %5s %4s %8s %10s %10s %10s %6s %5s"
    print("search lanes %d, slot %.2f ms, %d cycles from strobe to the first busy cycle" % (
        lanes, SLOT_MILLISECONDS, START_CYCLES))
    print()
    print(line % ("case", "limit", "MHz", "attempts", "per stream", "busy", "slot", "load", "fits"))
    for name, limit, megahertz, attempts, busy in rows(lanes, with_workload):
        print(line % (name, limit, megahertz, attempts, "%.1f" % (attempts / engine.STREAMS), busy,
                      slot_cycles(megahertz), "%.1f%%" % (100 * (START_CYCLES + busy) / slot_cycles(megahertz)),
                      "yes" if fits(busy, megahertz) else "NO"))
    print()
    print("%-30s %18s %18s" % ("case", "largest at 120", "largest at 144"))
    for name, (at_120, at_144) in largest_limits(lanes):
        print("%-30s %18d %18d" % (name, at_120, at_144))


def main():
    parser = argparse.ArgumentParser(description="Engine attempts and busy cycles a slot against the slot's cycles.")
    parser.add_argument("--lanes", type=int, default=gen_cases.rtl_lanes(), help="SEARCH_LANES, from the RTL by default")
    parser.add_argument("--no-workload", action="store_true", help="leave out the workload run of the unit models")
    arguments = parser.parse_args()
    print_tables(arguments.lanes, not arguments.no_workload)


if __name__ == "__main__":
    main()
