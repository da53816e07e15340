#!/usr/bin/env python3
import argparse
import re
import sys

# Cells of the opposite function on the same inputs, with the output pin
# of each
OTHER_FUNCTION = {
    "and2": ("or2", "X", "X"),
    "or2": ("and2", "X", "X"),
    "nand2": ("nor2", "Y", "Y"),
    "nor2": ("nand2", "Y", "Y"),
    "xnor2": ("xor2", "Y", "X"),
    "xor2": ("xnor2", "X", "Y"),
}

STATEMENT = re.compile(r"^\s*sg13g2_(\w+?)_(\d+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
OUTPUT = re.compile(r"\.(X|Y)\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the gate that drives one net given another function.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--net", required=True, help="net whose driving gate is changed")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    drivers = [match for match in STATEMENT.finditer(text)
               if any(net == arguments.net for _, net in OUTPUT.findall(match.group(4)))]
    if len(drivers) != 1:
        sys.exit(f"change_gate: {len(drivers)} cells drive {arguments.net}, expected 1")
    driver = drivers[0]
    function, drive, name = driver.group(1), driver.group(2), driver.group(3)
    if function not in OTHER_FUNCTION:
        sys.exit(f"change_gate: {name} is a sg13g2_{function}_{drive}, which has no opposite cell here")

    other, old_pin, new_pin = OTHER_FUNCTION[function]
    statement = driver.group(0)
    changed = statement.replace(f"sg13g2_{function}_{drive}", f"sg13g2_{other}_{drive}", 1)
    changed = changed.replace(f".{old_pin}(", f".{new_pin}(", 1)
    start, end = driver.span()
    open(arguments.output, "w").write(text[:start] + changed + text[end:])
    print(f"change_gate: {name} driving {arguments.net} changed from sg13g2_{function}_{drive} to sg13g2_{other}_{drive}")


if __name__ == "__main__":
    main()
