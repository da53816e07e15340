#!/usr/bin/env python3
"""Usage: cone_sizes.py NETLIST LIMIT PATTERN...

Counts the combinational cells in the fan-in cone of the data input of
every register whose instance name matches a PATTERN (a regular
expression), up to other registers, macros and ports. Prints one line a
pattern and fails when a pattern matches no register or its cone holds
more than LIMIT cells.
"""

import re
import sys

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SEQUENTIAL = ("sg13g2_df", "sg13g2_sdf", "sg13g2_dl", "sg13g2_slgcp", "sg13g2_lgcp", "RM_IHPSG13")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path):
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(open(path).read()):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name.strip()] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or "DOUT" in pin:
                driver[net] = name.strip()
    return cells, driver


def cone(cells, driver, registers):
    seen = set()
    pending = [cells[name][1]["D"] for name in registers if "D" in cells[name][1]]
    while pending:
        source = driver.get(pending.pop())
        if source is None or source in seen or cells[source][0].startswith(SEQUENTIAL):
            continue
        seen.add(source)
        pending += [net for pin, net in cells[source][1].items() if pin not in OUTPUT_PINS]
    return seen


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    cells, driver = read_netlist(sys.argv[1])
    limit = int(sys.argv[2])
    failures = 0
    for pattern in sys.argv[3:]:
        registers = [name for name, (kind, _) in cells.items()
                     if kind.startswith(SEQUENTIAL[:3]) and re.search(pattern, name)]
        size = len(cone(cells, driver, registers))
        verdict = "ok"
        if not registers or size > limit:
            verdict = "FAIL"
            failures += 1
        print("%-4s %-50s registers %3d  cone cells %5d" % (verdict, pattern, len(registers), size))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
