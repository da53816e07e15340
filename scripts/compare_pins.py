#!/usr/bin/env python3
"""Usage: compare_pins.py FOLDER OTHER_FOLDER

Compares the pin order (asmrx.pins) and the pins of the LEF abstract
(asmrx.lef) of two views folders. Each LEF pin is compared by name,
direction, use, and the layer and rectangle of every port shape; antenna
figures may differ. Prints one FAIL line a difference and fails on any
difference, and on a file that is missing or holds a line it cannot read.
"""

import os
import re
import sys

PINS_HEADER = "edge order port layer x_um y_um"
MACRO = "asmrx"
LISTED_SHAPES = 3


class Unreadable(Exception):
    pass


def read_pin_order(path):
    ports = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].strip() != PINS_HEADER:
        raise Unreadable("%s: first line is not '%s'" % (path, PINS_HEADER))
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 6 or words[0] not in ("west", "north", "east", "south") or not words[1].isdigit():
            raise Unreadable("%s:%d: cannot read '%s'" % (path, number, line))
        try:
            x, y = float(words[4]), float(words[5])
        except ValueError:
            raise Unreadable("%s:%d: cannot read '%s'" % (path, number, line))
        if words[2] in ports:
            raise Unreadable("%s:%d: port %s listed twice" % (path, number, words[2]))
        ports[words[2]] = (words[0], int(words[1]), words[3], round(x * 1000), round(y * 1000))
    if not ports:
        raise Unreadable("%s: no ports" % path)
    return ports


def read_lef_pins(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    pins = {}
    inside_macro = False
    pin = None
    layer = None
    in_port = False
    for number, raw in enumerate(lines, start=1):
        words = raw.replace(";", " ; ").split()
        where = "%s:%d" % (path, number)
        if not words or words[0].startswith("#"):
            continue

        # MACRO LEVEL
        if pin is None:
            if words[:2] == ["MACRO", MACRO]:
                inside_macro = True
            elif words[:2] == ["END", MACRO]:
                inside_macro = False
            elif inside_macro and words[0] == "PIN":
                if len(words) != 2:
                    raise Unreadable("%s: cannot read '%s'" % (where, raw.strip()))
                pin = {"name": words[1], "direction": None, "use": None, "shapes": set()}
                if pin["name"] in pins:
                    raise Unreadable("%s: pin %s given twice" % (where, pin["name"]))
            continue

        # PORT GEOMETRY
        if in_port:
            if words == ["END"]:
                in_port = False
            elif words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer is not None:
                try:
                    corners = tuple(round(float(value) * 1000) for value in words[1:5])
                except ValueError:
                    raise Unreadable("%s: cannot read '%s'" % (where, raw.strip()))
                pin["shapes"].add((layer,) + corners)
            else:
                raise Unreadable("%s: cannot read '%s'" % (where, raw.strip()))
            continue

        # PIN STATEMENTS
        if words == ["END", pin["name"]]:
            if pin["direction"] is None or pin["use"] is None or not pin["shapes"]:
                raise Unreadable("%s: pin %s lacks a direction, use or shape" % (where, pin["name"]))
            pins[pin["name"]] = pin
            pin = None
        elif words == ["PORT"]:
            in_port = True
            layer = None
        elif words[0] in ("DIRECTION", "USE") and len(words) == 3 and words[2] == ";":
            pin[words[0].lower()] = words[1]
        elif words[0].startswith("ANTENNA") and words[-1] == ";":
            pass
        else:
            raise Unreadable("%s: cannot read '%s'" % (where, raw.strip()))
    if pin is not None or in_port:
        raise Unreadable("%s: ends inside pin %s" % (path, pin["name"] if pin else "?"))
    if not pins:
        raise Unreadable("%s: no pins in macro %s" % (path, MACRO))
    return pins


def port_text(entry):
    edge, order, layer, x, y = entry
    return "%s %d %s %.3f %.3f" % (edge, order, layer, x / 1000, y / 1000)


def shapes_text(shapes):
    listed = ["%s %.3f %.3f %.3f %.3f" % (shape[0], *(value / 1000 for value in shape[1:]))
              for shape in sorted(shapes)[:LISTED_SHAPES]]
    if len(shapes) > LISTED_SHAPES:
        listed.append("and %d more" % (len(shapes) - LISTED_SHAPES))
    return ", ".join(listed) if listed else "none"


def compare_pin_order(first, second, names):
    differences = []
    for port in sorted(set(first) | set(second)):
        if port not in second:
            differences.append("FAIL asmrx.pins %s: only in %s" % (port, names[0]))
        elif port not in first:
            differences.append("FAIL asmrx.pins %s: only in %s" % (port, names[1]))
        elif first[port] != second[port]:
            differences.append("FAIL asmrx.pins %s: %s in %s, %s in %s" % (
                port, port_text(first[port]), names[0], port_text(second[port]), names[1]))
    return differences


def compare_lef_pins(first, second, names):
    differences = []
    for name in sorted(set(first) | set(second)):
        if name not in second:
            differences.append("FAIL asmrx.lef %s: only in %s" % (name, names[0]))
            continue
        if name not in first:
            differences.append("FAIL asmrx.lef %s: only in %s" % (name, names[1]))
            continue
        for field in ("direction", "use"):
            if first[name][field] != second[name][field]:
                differences.append("FAIL asmrx.lef %s: %s %s in %s, %s in %s" % (
                    name, field, first[name][field], names[0], second[name][field], names[1]))
        if first[name]["shapes"] != second[name]["shapes"]:
            differences.append("FAIL asmrx.lef %s: shapes %s only in %s, %s only in %s" % (
                name, shapes_text(first[name]["shapes"] - second[name]["shapes"]), names[0],
                shapes_text(second[name]["shapes"] - first[name]["shapes"]), names[1]))
    return differences


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    names = sys.argv[1:]
    try:
        orders = [read_pin_order(os.path.join(folder, "asmrx.pins")) for folder in names]
        abstracts = [read_lef_pins(os.path.join(folder, "asmrx.lef")) for folder in names]
    except (OSError, Unreadable) as error:
        print("FAIL %s" % error)
        return 1

    differences = compare_pin_order(*orders, names) + compare_lef_pins(*abstracts, names)
    for line in differences:
        print(line)
    if differences:
        print("pins: %d differences between %s and %s" % (len(differences), *names))
        return 1
    print("pins: %s and %s agree on %d ports in the pin order and %d LEF pins"
          % (*names, len(orders[0]), len(abstracts[0])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
