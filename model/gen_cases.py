#!/usr/bin/env python3
"""Writes the top-level testbench scenarios: sample beats, expected message beats and figures."""

import argparse
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import asmrx_model, channel, code  # noqa: E402
from model.channel import Burst  # noqa: E402

GENERATOR = "model/gen_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def rtl_lanes():
    """SEARCH_LANES as the top level sets it, so that cases and RTL agree."""
    with open(os.path.join(ROOT, "rtl", "asmrx.sv")) as handle:
        match = re.search(r"parameter\s+int\s+SEARCH_LANES\s*=\s*(\d+)", handle.read())
    if not match:
        sys.exit("no SEARCH_LANES parameter in rtl/asmrx.sv")
    return int(match.group(1))


# SCENARIOS
class Scenario:
    def __init__(self, name, seed, noise_rms, threshold=0x0800, attempt_limit=44):
        self.name = name
        self.seed = seed
        self.noise_rms = noise_rms
        self.threshold = threshold
        self.attempt_limit = attempt_limit
        self.rng = np.random.default_rng(seed)
        self.slots = []
        self.pulses = []

    def burst(self, stream, offset, amplitude, frequency):
        """A burst with a random message and phase; frequency in 16-bit codes."""
        phase = self.rng.uniform(0, 2 * np.pi)
        return Burst(stream, offset, amplitude, phase, code.frequency_to_radians(frequency), channel.random_message(self.rng))

    def pulse(self, stream, start, symbols, amplitude):
        """A short interferer of random QPSK symbols, not a burst, from sample start."""
        values = np.exp(1j * (np.pi / 4 + np.pi / 2 * self.rng.integers(0, 4, symbols)))
        padded = np.concatenate([values, np.zeros(code.SYMBOLS - symbols)])
        phase = self.rng.uniform(0, 2 * np.pi)
        return stream, start, code.burst_samples(amplitude, phase, 0.0, padded)[:2 * symbols]

    def add_slot(self, bursts, pulses=()):
        self.slots.append(bursts)
        self.pulses.append(list(pulses))

    def samples(self):
        slots = [channel.build_slot(bursts, self.noise_rms, self.seed * 100 + index) for index, bursts in enumerate(self.slots)]
        for slot, pulses in zip(slots, self.pulses):
            for stream, start, values in pulses:
                total = slot[stream].copy()
                total[start:start + len(values)] += values
                slot[stream] = channel.quantize(total)
        return slots


def workload():
    scenario = Scenario("workload", 1, 2.0)
    layouts = [
        [(0, 90), (70, 32)],
        [(20, 60), (100, 21)],
        [(144, 50)],
        [(10, 28), (60, 80)],
        [(0, 40)],
        [(72, 30)],
        [(120, 24), (5, 70)],
        [(40, 100), (140, 36)],
    ]
    for slot in range(2):
        bursts = []
        for stream, layout in enumerate(layouts):
            if slot == 1:
                layout = [(code.MAX_OFFSET - offset, amplitude) for offset, amplitude in layout[::-1]]
            for offset, amplitude in layout:
                frequency = int(scenario.rng.integers(-80, 81))
                bursts.append(scenario.burst(stream, offset, amplitude, frequency))
        scenario.add_slot(bursts)
    return scenario


def collision_r3():
    # Burst B at offset 0 has clean training under burst A at offset 64, 4 dB stronger.
    scenario = Scenario("collision_r3", 0, 2.0)
    strong = scenario.burst(0, 64, 48.0, 16)
    weak = scenario.burst(0, 0, 30.0, -24)
    scenario.add_slot([strong, weak])
    return scenario


def edge_offset():
    scenario = Scenario("edge_offset", 3, 2.0)
    scenario.add_slot([scenario.burst(5, code.MAX_OFFSET, 40.0, 30)])
    return scenario


def noise_only():
    scenario = Scenario("noise_only", 4, 12.0)
    scenario.add_slot([])
    return scenario


def repeat():
    # A 100 LSB burst leaves a residual metric under 10, so the burst is made
    # to clip hard: the clipped residual correlates with the burst and
    # decodes to the same message at the same offset. At 160 LSB the
    # residual of most seeds no longer decodes. The low threshold lets the
    # search find it, and the attempt limit ends the stream soon after.
    scenario = Scenario("repeat", 5, 1.0, threshold=0x0040, attempt_limit=4)
    scenario.add_slot([scenario.burst(3, 30, 200.0, 10)])
    return scenario


def cancel_sweep():
    # The training lies in words 2 to 17, where a late write of the previous
    # slot's cancellation would land.
    scenario = Scenario("cancel_sweep", 6, 2.0)
    scenario.add_slot([scenario.burst(0, 8, 50.0, -20)])
    return scenario


def reset():
    scenario = Scenario("reset", 7, 2.0)
    scenario.add_slot([scenario.burst(1, 16, 45.0, 8), scenario.burst(6, 100, 35.0, -40)])
    scenario.add_slot([scenario.burst(2, 50, 40.0, 25), scenario.burst(7, 0, 50.0, -10)])
    return scenario


def deep_list():
    # Two bursts of equal amplitude collide, so neither decodes, and their
    # training sidelobes put 17 offsets above the threshold. The list fills,
    # takes new entries at every position, and the engine searches again
    # after the eighth failed attempt.
    scenario = Scenario("deep_list", 20, 2.0, threshold=0x1000)
    scenario.add_slot([scenario.burst(0, 0, 40.0, 10), scenario.burst(0, 40, 40.0, -20)])
    return scenario


def residual_count():
    # Four clean bursts at low noise and a threshold just above the residual
    # that an exact cancellation leaves, so that each burst takes one attempt
    # and a replica off by a few LSBs lists offsets of its residual.
    scenario = Scenario("residual_count", 44, 1.0, threshold=0x000C)
    scenario.add_slot([scenario.burst(stream, 10 + 30 * stream, 100.0, int(scenario.rng.integers(-80, 81)))
                       for stream in range(4)])
    return scenario


def pulsed_bursts(name, seed, symbols, amplitude):
    """Four 22 LSB bursts, each with a pulse from its symbol 100 on."""
    scenario = Scenario(name, seed, 2.0)
    bursts = []
    pulses = []
    for stream in range(4):
        offset = 8 + 36 * stream
        bursts.append(scenario.burst(stream, offset, 22.0, int(scenario.rng.integers(-80, 81))))
        pulses.append(scenario.pulse(stream, offset + 200, symbols, amplitude))
    scenario.add_slot(bursts, pulses)
    return scenario


def loop_clamp():
    # A pulse of 16 symbols 10 dB above the burst drives the carrier loop's
    # error into its clamp on both sides, and a burst decodes only when the
    # loop recovers from it as specified.
    return pulsed_bursts("loop_clamp", 313, 16, 70.0)


def weak_decode():
    # A weaker, shorter pulse leaves the bursts at the edge of decoding, so
    # that the outcome rests on every metric bit of the decoder.
    return pulsed_bursts("weak_decode", 327, 12, 60.0)


SCENARIOS = [workload, collision_r3, edge_offset, noise_only, repeat, cancel_sweep, reset, deep_list, residual_count,
             loop_clamp, weak_decode]


# FILES
def write_lines(path, title, lines):
    with open(path, "w") as handle:
        handle.write("// %s, generated by %s, do not edit\n" % (title, GENERATOR))
        for line in lines:
            handle.write(line + "\n")


def beat_lines(slots):
    return ["%08x" % beat for slot in slots for stream in range(channel.STREAMS) for beat in channel.stream_beats(slot[stream])]


def figure_lines(config, results):
    figures = [
        (len(results), "slots"),
        (config.enable, "CONTROL"),
        (config.threshold, "THRESHOLD"),
        (config.attempt_limit, "ATTEMPT_LIMIT"),
        (config.loop_register(), "LOOP"),
        (sum(len(r.messages) for r in results), "messages"),
        (sum(r.attempts for r in results), "attempts"),
        (sum(r.busy_cycles for r in results), "busy cycles"),
        (sum(r.abandoned for r in results), "abandoned"),
    ]
    for index, result in enumerate(results):
        start, length = result.cancellations[0] if result.cancellations else (0, 0)
        figures += [
            (result.slot, "slot %d number" % index),
            (len(result.messages), "slot %d messages" % index),
            (result.attempts, "slot %d attempts" % index),
            (result.busy_cycles, "slot %d busy cycles" % index),
            (start, "slot %d first cancellation start" % index),
            (length, "slot %d first cancellation cycles" % index),
        ]
    return ["%08x // %s" % (value, label) for value, label in figures]


def generate(factory, out, units, source):
    scenario = factory()
    slots = scenario.samples()
    write_lines(os.path.join(out, scenario.name + ".beats.hex"), "%s sample beats" % scenario.name, beat_lines(slots))

    config = asmrx_model.Config(enable=1, threshold=scenario.threshold, attempt_limit=scenario.attempt_limit)
    results = asmrx_model.run(slots, [config] * len(slots), units)
    messages = ["%08x" % beat for beat in asmrx_model.message_beats(results)]
    write_lines(os.path.join(out, scenario.name + ".messages.hex"), "%s expected message beats from %s" % (scenario.name, source),
                messages)
    write_lines(os.path.join(out, scenario.name + ".figures.hex"), "%s expected figures from %s" % (scenario.name, source),
                figure_lines(config, results))
    return scenario, results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--units", choices=["team", "reference"], default="team",
                        help="unit models for the expected files, or the floating-point reference receiver")
    parser.add_argument("--lanes", type=int, default=rtl_lanes(), help="SEARCH_LANES of the unit models")
    parser.add_argument("--only", nargs="*", help="scenario names")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    if arguments.units == "reference":
        sys.path.insert(0, os.path.join(ROOT, "tests", "model"))
        import reference_receiver
        units = reference_receiver.ReferenceUnits()
        source = "the floating-point reference receiver"
    else:
        units = asmrx_model.TeamUnits(arguments.lanes)
        source = "the unit models with %d search lanes" % arguments.lanes

    for factory in SCENARIOS:
        if arguments.only and factory.__name__ not in arguments.only:
            continue
        scenario, results = generate(factory, arguments.out, units, source)
        print("%-13s slots %d messages %3d attempts %4d busy cycles %8d" % (
            scenario.name, len(results), sum(len(r.messages) for r in results),
            sum(r.attempts for r in results), sum(r.busy_cycles for r in results)))


if __name__ == "__main__":
    main()
