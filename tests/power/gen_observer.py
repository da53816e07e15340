#!/usr/bin/env python3
import argparse
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)


def read_netlist(path):
    instances = []
    for cell, name, pins in INSTANCE.findall(open(path).read()):
        instances.append((cell, name.lstrip("\\"), {pin: net.strip() for pin, net in PIN.findall(pins)}))
    return instances


def reference(scope, net):
    return f"{scope}.{net} " if net.startswith("\\") else f"{scope}.{net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--scope", default="asmrx_tb.dut")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    gates = [(name, pins) for cell, name, pins in instances if cell == GATE_CELL]
    if not gates:
        sys.exit(f"FAIL no {GATE_CELL} in {args.netlist}")
    for name, pins in gates:
        if not pins.get("GCLK") or not pins.get("CLK"):
            sys.exit(f"FAIL {name}: no GCLK or CLK connection")

    # D NETS OF BANK FLOPS
    inferred_clocks = {pins["GCLK"] for name, pins in gates if not name.endswith("u_clock_gate.u_cell")}
    data_nets = sorted({pins["D"] for cell, name, pins in instances
                        if "dfrbpq" in cell and pins.get("CLK") in inferred_clocks and pins.get("D")})
    if not data_nets:
        sys.exit("FAIL no flop is clocked by an inferred gate")

    # A net's value counts once time has moved on, so that the steps of
    # a zero-delay netlist within one instant make no toggle, as in the
    # activity of the sign-off power run.
    lines = ["module power_observer;", "",
             f"  longint unsigned pulses [{len(gates)}];",
             f"  longint unsigned toggles [{len(data_nets)}];",
             f"  logic settled [{len(data_nets)}];",
             f"  logic latest [{len(data_nets)}];",
             f"  realtime changed [{len(data_nets)}];", "",
             "  function automatic void settle(int index);",
             "    if (!$isunknown(settled[index]) && !$isunknown(latest[index]) && settled[index] != latest[index])",
             "      toggles[index]++;",
             "    settled[index] = latest[index];",
             "  endfunction", "",
             "  function automatic void sample(int index, logic value);",
             "    if ($realtime != changed[index]) settle(index);",
             "    latest[index] = value;",
             "    changed[index] = $realtime;",
             "  endfunction", ""]
    for index, (name, pins) in enumerate(gates):
        lines.append(f"  always @(posedge {reference(args.scope, pins['GCLK'])}) pulses[{index}]++;")
    lines.append("")
    for index, net in enumerate(data_nets):
        lines.append(f"  always @({reference(args.scope, net)}) sample({index}, {reference(args.scope, net)});")
    lines += ["", "  // COUNTS",
              "  string counts_file;", "  int counts;", "",
              "  initial begin",
              "    foreach (pulses[index]) pulses[index] = 0;",
              "    foreach (toggles[index]) begin",
              "      toggles[index] = 0;",
              "      settled[index] = 1'bx;",
              "      latest[index] = 1'bx;",
              "      changed[index] = 0;",
              "    end",
              "  end", "",
              "  final begin",
              "    foreach (toggles[index]) settle(index);",
              '    if (!$value$plusargs("pulse_counts=%s", counts_file)) counts_file = "pulses.txt";',
              '    counts = $fopen(counts_file, "w");',
              '    $fwrite(counts, "time_ns %0.3f\\n", $realtime);']
    for index, (name, pins) in enumerate(gates):
        lines.append(f'    $fwrite(counts, "gclk {name} %0d\\n", pulses[{index}]);')
    for index, net in enumerate(data_nets):
        lines.append(f'    $fwrite(counts, "net {net.lstrip(chr(92))} %0d\\n", toggles[{index}]);')
    lines += ['    $fwrite(counts, "end\\n");', "    $fclose(counts);", "  end", "", "endmodule", ""]
    with open(args.output, "w") as out:
        out.write("\n".join(lines))
    print(f"{len(gates)} clock gates and {len(data_nets)} data nets observed")


if __name__ == "__main__":
    main()
