#!/usr/bin/env python3
"""Usage: compare_cells.py BASE_SYNTH_DIR ECO_SYNTH_DIR

Compares two synthesis results of the top and fails when a register of
the base revision is missing from the ECO revision. The cell change is
printed only: two syntheses of the whole top differ by up to a few hundred
cells for a change of a few dozen, so the layout ECO measures the budget.
"""

import re
import sys

REGISTER_CELL = re.compile(r"^\s*(sg13g2_\w+)\s+\\?(\S+?)\$_\w+\s*\(", re.M)


def cell_counts(folder):
    counts = {}
    for line in open(folder + "/cells.rpt"):
        words = line.split()
        if len(words) == 3 and words[2].startswith(("sg13g2_", "RM_IHPSG13_")):
            counts[words[2]] = int(words[0])
    if not counts:
        sys.exit("FAIL no cell counts in %s/cells.rpt" % folder)
    return counts


def summary(folder):
    text = open(folder + "/synth.log").read()
    found = re.search(r"FLOW-040\] (\d+) cells, (\d+) of them registers, area ([\d.]+); .*? met with (-?[\d.]+) ns", text)
    if not found:
        found = re.search(r"FLOW-040\] (\d+) cells, (\d+) of them registers, area ([\d.]+)", text)
        if not found:
            sys.exit("FAIL no synthesis summary in %s/synth.log" % folder)
        return [int(found.group(1)), int(found.group(2)), float(found.group(3)), None]
    return [int(found.group(1)), int(found.group(2)), float(found.group(3)), float(found.group(4))]


def registers(folder):
    names = {}
    for cell, name in REGISTER_CELL.findall(open(folder + "/asmrx.v").read()):
        names[name] = cell
    return names


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    base_dir, eco_dir = sys.argv[1:]
    base = cell_counts(base_dir)
    eco = cell_counts(eco_dir)
    base_summary = summary(base_dir)
    eco_summary = summary(eco_dir)

    print("%-28s %10s %10s %8s" % ("", "base", "ECO", "change"))
    for label, index, form in (("cells", 0, "%d"), ("registers", 1, "%d"), ("area (um2)", 2, "%.1f")):
        old, new = base_summary[index], eco_summary[index]
        print("%-28s %10s %10s %8s" % (label, form % old, form % new, form % (new - old)))
    if base_summary[3] is not None and eco_summary[3] is not None:
        print("%-28s %10.2f %10.2f %8.2f" % ("slack estimate (ns)", base_summary[3], eco_summary[3],
                                             eco_summary[3] - base_summary[3]))
    print()
    for cell in sorted(set(base) | set(eco)):
        if base.get(cell, 0) != eco.get(cell, 0):
            print("%-28s %10d %10d %+8d" % (cell, base.get(cell, 0), eco.get(cell, 0),
                                             eco.get(cell, 0) - base.get(cell, 0)))

    base_registers = registers(base_dir)
    eco_registers = registers(eco_dir)
    added = sorted(set(eco_registers) - set(base_registers))
    lost = sorted(set(base_registers) - set(eco_registers))
    print()
    print("registers added: %d" % len(added))
    for name in added:
        print("  " + name)
    print("registers of the base missing: %d" % len(lost))
    for name in lost:
        print("  " + name)

    if lost:
        sys.exit("FAIL %d registers of the base revision missing" % len(lost))


if __name__ == "__main__":
    main()
