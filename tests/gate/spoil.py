#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from scan_chains import read_chains


def instance_span(text, name):
    header = re.compile(r"^\s*(sg13g2|RM)_\w+\s+" + re.escape("\\" + name) + r"\s+\(", re.MULTILINE)
    match = header.search(text)
    if not match:
        sys.exit(f"instance {name} not found")
    return match.start(), text.index(");", match.end()) + 2


def pin_span(text, span, pin):
    match = re.compile(r"\." + pin + r"\(([^()]*)\)").search(text, span[0], span[1])
    if not match:
        sys.exit(f"pin {pin} not found")
    return match.start(1), match.end(1)


def driver_span(text, port):
    match = re.compile(r"\.Q\(" + re.escape(port) + r"\s*\)").search(text)
    if not match:
        sys.exit(f"no flop drives {port}")
    return text.rindex("sg13g2_", 0, match.start()), text.index(");", match.end()) + 2


def swap_links(text, first, second):
    first, second = (pin_span(text, instance_span(text, name), "SCD") for name in (first, second))
    first_net, second_net = text[first[0]:first[1]], text[second[0]:second[1]]
    for (start, end), net in sorted([(first, second_net), (second, first_net)], reverse=True):
        text = text[:start] + net + text[end:]
    return text


def invert_link(text, flop):
    start, end = pin_span(text, instance_span(text, flop), "SCD")
    net = text[start:end]
    text = text[:start] + "spoil_inverted" + text[end:]
    declarations = text.index("\n wire ")
    text = text[:declarations] + "\n wire spoil_inverted;" + text[declarations:]
    last = text.rindex("endmodule")
    return text[:last] + f" sg13g2_inv_1 spoil_inverter (.A({net}),\n    .Y(spoil_inverted));\n" + text[last:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("spoiled")
    parser.add_argument("--chains", help="chain description, which names the flops of --swap-links")
    parser.add_argument("--swap-links", nargs=3, type=int, metavar=("CHAIN", "FIRST", "SECOND"),
                        help="netlist: exchange the scan data inputs of two flops of a chain")
    parser.add_argument("--swap-listed", nargs=3, type=int, metavar=("CHAIN", "FIRST", "SECOND"),
                        help="chain description: exchange two flops of a chain")
    parser.add_argument("--invert-link", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                        help="netlist: put one inverter in front of the scan data input of a flop of a chain")
    parser.add_argument("--tie-scan-enable", nargs=2, type=int, metavar=("CHAIN", "POSITION"),
                        help="netlist: tie the scan enable of a flop of a chain to 1")
    parser.add_argument("--cut-reset", metavar="PORT",
                        help="netlist: tie inactive the reset pin of the flop that drives a port")
    parser.add_argument("--tie-high", nargs=2, metavar=("INSTANCE", "PIN"),
                        help="netlist: tie a pin of an instance to 1")
    arguments = parser.parse_args()

    text = Path(arguments.source).read_text()

    if arguments.swap_links:
        chain, first, second = arguments.swap_links
        flops = read_chains(arguments.chains)[chain]["flops"]
        text = swap_links(text, flops[first], flops[second])

    if arguments.invert_link:
        chain, position = arguments.invert_link
        text = invert_link(text, read_chains(arguments.chains)[chain]["flops"][position])

    if arguments.tie_scan_enable:
        chain, position = arguments.tie_scan_enable
        flop = read_chains(arguments.chains)[chain]["flops"][position]
        start, end = pin_span(text, instance_span(text, flop), "SCE")
        text = text[:start] + "1'b1" + text[end:]

    if arguments.swap_listed:
        chain, first, second = arguments.swap_listed
        lines = text.splitlines(keepends=True)
        for index, line in enumerate(lines):
            if line.startswith(f"chain {chain} "):
                words = line.split(" ")
                words[4 + first], words[4 + second] = words[4 + second], words[4 + first]
                lines[index] = " ".join(words)
        text = "".join(lines)

    if arguments.cut_reset:
        start, end = pin_span(text, driver_span(text, arguments.cut_reset), "RESET_B")
        text = text[:start] + "1'b1" + text[end:]

    if arguments.tie_high:
        instance, pin = arguments.tie_high
        start, end = pin_span(text, instance_span(text, instance), pin)
        text = text[:start] + "1'b1" + text[end:]

    Path(arguments.spoiled).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
