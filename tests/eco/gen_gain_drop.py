#!/usr/bin/env python3
"""Usage: gen_gain_drop.py [--lanes N] COUNT...

Run in the patched tree. Writes tests/cases/gain_drop_COUNT.{beats,figures,messages}.hex,
one slot of the gain-drop scenario with the LOOP register's count set, and
its messages and figures from the patched unit models with N search lanes
(16, as the top-level test sets them in the RTL).
"""

import argparse
import os
import sys

ROOT = os.getcwd()
sys.path.insert(0, ROOT)

from model import asmrx_model, gen_cases  # noqa: E402


# A collision whose weaker burst decodes only after the cancellation, a
# burst at the last offset with a large residual frequency, and a weak one.
def scenario():
    slot = gen_cases.Scenario("gain_drop", 11, 2.0)
    slot.add_slot([
        slot.burst(0, 64, 48.0, 16),
        slot.burst(0, 0, 30.0, -24),
        slot.burst(2, 144, 40.0, 60),
        slot.burst(5, 20, 26.0, -70),
        slot.burst(7, 90, 60.0, 5),
    ])
    return slot


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("counts", type=int, nargs="+")
    arguments = parser.parse_args()
    gen_cases.GENERATOR = "tests/eco/gen_gain_drop.py"
    source = scenario()
    slots = source.samples()
    units = asmrx_model.TeamUnits(arguments.lanes)
    folder = os.path.join(ROOT, "tests", "cases")
    for count in arguments.counts:
        name = "gain_drop_%d" % count
        config = asmrx_model.Config(enable=1, threshold=source.threshold, attempt_limit=source.attempt_limit,
                                    drop_count=count)
        results = asmrx_model.run(slots, [config] * len(slots), units)
        gen_cases.write_lines(os.path.join(folder, name + ".beats.hex"), "%s sample beats" % name,
                              gen_cases.beat_lines(slots))
        gen_cases.write_lines(os.path.join(folder, name + ".messages.hex"), "%s expected message beats" % name,
                              ["%08x" % beat for beat in asmrx_model.message_beats(results)])
        gen_cases.write_lines(os.path.join(folder, name + ".figures.hex"), "%s expected figures" % name,
                              gen_cases.figure_lines(config, results))
        print("%s: messages %d attempts %d busy cycles %d" % (
            name, sum(len(r.messages) for r in results), sum(r.attempts for r in results),
            sum(r.busy_cycles for r in results)))


if __name__ == "__main__":
    main()
