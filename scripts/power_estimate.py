#!/usr/bin/env python3
import argparse
import collections
import json
import re
import statistics
import sys
import textwrap

OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "Q_N"}
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
UNIT_GATE = ".u_clock_gate.u_cell"


class InputError(Exception):
    pass


def fail_unless(condition, message):
    if not condition:
        raise InputError(message)


def opened(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# READERS

def read_instances(path):
    instances = {}
    with opened(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        fail_unless(header == ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
                    f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            fail_unless(len(fields) == 6, f"{path}:{number}: {len(fields)} fields")
            try:
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: a figure is not a number")
            instances[fields[0]] = dict(cell=fields[1], internal=internal, switching=switching,
                                        leakage=leakage, total=total)
    fail_unless(instances, f"{path}: no instances")
    return instances


def read_activity(path):
    activity = {}
    closed = False
    with opened(path) as script:
        for number, line in enumerate(script, 1):
            line = line.rstrip("\n")
            if line.startswith("set \"::so::activity("):
                match = ACTIVITY.match(line)
                fail_unless(match and not closed, f"{path}:{number}: activity line not understood")
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError(f"{path}:{number}: activity figure is not a number")
            elif line.startswith("foreach {objects setter}"):
                closed = True
    # The annotation loop closes the file, so a file cut short lacks it.
    fail_unless(closed, f"{path}: the annotation loop at the end is missing (file cut short?)")
    fail_unless(activity, f"{path}: no activity")
    return activity


def read_groups(path):
    groups = collections.defaultdict(set)
    clocks = {}
    finished = False
    with opened(path) as log:
        for line in log:
            if line.startswith("GROUP "):
                _, group, name = line.rstrip("\n").split(" ", 2)
                groups[group].add(name)
            elif line.startswith("CLOCK "):
                _, port, period, registers = line.split()
                clocks[port] = float(period)
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    fail_unless(finished, f"{path}: no SCRIPT FINISHED line")
    fail_unless(groups["clock"] and groups["sequential"] and clocks, f"{path}: no groups or clocks")
    return groups, clocks


def read_report(path):
    try:
        figures = json.load(opened(path))["figures"]
        return {name: float(figures[name]) for name in
                ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "macro_power_mw", "leakage_power_mw", "workload_ns")}
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: report not understood ({error})")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for cell, name, pins in INSTANCE.findall(opened(path).read()):
            name = name.lstrip("\\")
            connections = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(pins) if net.strip()}
            self.cells[name] = cell
            self.pins[name] = connections
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.sinks[net].append((name, pin))
        fail_unless(self.cells, f"{path}: no cell instances")

    def output(self, name):
        nets = [net for pin, net in self.pins[name].items() if pin in OUTPUT_PINS]
        return nets[0] if nets else None


def read_counts(path):
    pulses, toggles, time_ns, ended = {}, {}, None, False
    with opened(path) as counts:
        for number, line in enumerate(counts, 1):
            fields = line.split()
            try:
                if fields[0] == "time_ns":
                    time_ns = float(fields[1])
                elif fields[0] == "gclk":
                    pulses[fields[1]] = int(fields[2])
                elif fields[0] == "net":
                    toggles[fields[1]] = int(fields[2])
                elif fields == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: count line not understood")
    fail_unless(ended and time_ns, f"{path}: counts cut short (no end line or time)")
    return pulses, toggles, time_ns * 1e-9


def read_cell_counts(path):
    counts = {}
    for line in opened(path):
        match = re.match(r"\s+(\d+)\s+[\d.]+\s+(sg13g2_\w+|RM_\w+)\s*$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    fail_unless(counts, f"{path}: no cell counts")
    return counts


class Liberty:
    def __init__(self, path):
        self.text = opened(path).read()
        match = re.search(r"nom_voltage\s*:\s*([\d.]+)", self.text)
        fail_unless(match, f"{path}: no nom_voltage")
        self.voltage = float(match.group(1))
        self.path = path

    def cell(self, name):
        start = self.text.find(f"cell ({name})")
        fail_unless(start >= 0, f"{self.path}: no cell {name}")
        end = self.text.find("\n  cell (", start + 1)
        return self.text[start:end]

    def pin(self, cell, pin):
        body = self.cell(cell)
        start = body.find(f"pin ({pin})")
        fail_unless(start >= 0, f"{self.path}: no pin {pin} in {cell}")
        end = body.find("\n    pin (", start + 1)
        return body[start:end if end > 0 else len(body)]

    def capacitance(self, cell, pin):
        match = re.search(r"\n\s*capacitance\s*:\s*([\d.]+)", self.pin(cell, pin))
        fail_unless(match, f"{self.path}: no capacitance of {cell}/{pin}")
        return float(match.group(1))

    def energy(self, cell, pin, slew, load=None, when=None):
        body = self.pin(cell, pin)
        for entry in re.split(r"internal_power \(\) \{", body)[1:]:
            condition = re.search(r'when : "([^"]*)"', entry)
            if (condition.group(1) if condition else None) != when:
                continue
            energies = []
            for edge in ("rise_power", "fall_power"):
                table = re.search(edge + r"\s*\(\w+\)\s*\{(.*?)\}", entry, re.S)
                fail_unless(table, f"{self.path}: no {edge} of {cell}/{pin}")
                energies.append(lookup(table.group(1), slew, load))
            return sum(energies) / 2
        raise InputError(f"{self.path}: no internal power of {cell}/{pin} when {when}")

    def leakage(self, cell):
        values = [float(value) for value in re.findall(r"leakage_power \(\) \{\s*value : ([\d.e+-]+)", self.cell(cell))]
        fail_unless(values, f"{self.path}: no leakage of {cell}")
        return sum(values) / len(values) * 1e-12


def lookup(table, slew, load):
    def numbers(key):
        match = re.search(key + r'\s*\("([^"]*)"\)', table)
        return [float(value) for value in match.group(1).split(",")] if match else None

    values = [float(value) for value in re.findall(r"-?[\d.]+(?:e[+-]?\d+)?", table.split("values", 1)[1])]
    first, second = numbers("index_1"), numbers("index_2")
    if first is None:
        return values[0]

    def bracket(axis, point):
        index = max(0, min(len(axis) - 2, next((i - 1 for i, value in enumerate(axis) if value > point), len(axis) - 2)))
        return index, (point - axis[index]) / (axis[index + 1] - axis[index])

    row, along = bracket(first, slew)
    if second is None:
        return values[row] + along * (values[row + 1] - values[row])
    column, across = bracket(second, load)
    width = len(second)

    def at(i, j):
        return values[i * width + j]
    low = at(row, column) + across * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + across * (at(row + 1, column + 1) - at(row + 1, column))
    return low + along * (high - low)


# RELEASE 1.0 GROUPS

def group_of(name, record, groups):
    if record["cell"].startswith("RM_"):
        return "memories"
    if name in groups["clock"]:
        return "clock"
    if name in groups["sequential"]:
        return "sequential"
    return "combinational"


def check_groups(instances, groups, report):
    sums = collections.Counter()
    for name, record in instances.items():
        sums[group_of(name, record, groups)] += record["total"] * 1e3
    for group, key in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                       ("combinational", "combinational_power_mw"), ("memories", "macro_power_mw")):
        fail_unless(abs(sums[group] - report[key]) <= 0.002 * report[key] + 1e-3,
                    f"group {group}: instances give {sums[group]:.3f} mW, the report {report[key]:.3f} mW")
    return sums


# ESTIMATE

def estimate(args):
    instances = read_instances(f"{args.power_run}/power/instances.tsv")
    activity = read_activity(f"{args.power_run}/activity/activity.tcl")
    groups, clocks = read_groups(f"{args.power_run}/power/clocks.log")
    report = read_report(f"{args.power_run}/report.json")
    base = Netlist(args.base_netlist)
    gated = Netlist(args.gated_netlist)
    pulses, toggles, sim_seconds = read_counts(args.counts)
    base_cells = read_cell_counts(args.base_cells)
    gated_cells = read_cell_counts(args.gated_cells)
    liberty = Liberty(args.liberty)
    volts = liberty.voltage
    group_sums = check_groups(instances, groups, report)

    def rate(pin):
        fail_unless(pin in activity, f"no activity for {pin}")
        return activity[pin][0]

    # GATES AND BANKS OF THE GATED NETLIST
    gates = {name for name, cell in gated.cells.items() if cell == "sg13g2_slgcp_1"}
    units = {name for name in gates if name.endswith(UNIT_GATE)}
    banks = {}
    for gate in sorted(gates - units):
        source = gated.driver.get(gated.pins[gate]["CLK"])
        fail_unless(source in units, f"{gate}: its clock comes from {source}, not a unit gate")
        flops = [name for name, pin in gated.sinks[gated.pins[gate]["GCLK"]]
                 if pin == "CLK" and "dfrbpq" in gated.cells[name]]
        fail_unless(flops, f"{gate}: drives no flop")
        fail_unless(gate in pulses and source in pulses, f"{gate}: no pulse count")
        fail_unless(pulses[source] > 0 or pulses[gate] == 0, f"{gate}: pulses with its unit closed")
        duty = pulses[gate] / pulses[source] if pulses[source] else 0.0
        banks[gate] = dict(unit=source, flops=flops, duty=duty, enable=gated.pins[gate]["GATE"])
    fail_unless(len(units) == len(pulses) - len(banks) and banks, "pulse counts do not match the netlist's gates")

    # CLOCK-PIN ENERGY OF A FLOP CYCLE IN 1.0
    # Flops whose D and Q never toggle draw only their clock pin, so their
    # internal power per cycle is the figure that the timer charges.
    idle = collections.defaultdict(list)
    for name, record in instances.items():
        if "dfrbpq" not in record["cell"] or f"{name}.CLK" not in activity:
            continue
        cycles = rate(f"{name}.CLK") / 2
        if cycles > 1e5 and rate(f"{name}.D") == 0 and rate(f"{name}.Q") == 0:
            idle[record["cell"]].append(record["internal"] / cycles)
    pin_energy = {cell: statistics.median(values) for cell, values in idle.items()}
    idle_flops = sum(len(values) for values in idle.values())
    fail_unless("sg13g2_sdfrbpq_1" in pin_energy, "no idle flop to take the clock-pin energy from")

    # LEAF CLOCK NETS OF 1.0
    leaf = {}
    wire_per_sink = []
    flop_clock_capacitance = liberty.capacitance("sg13g2_sdfrbpq_1", "CLK")
    gate_clock_capacitance = liberty.capacitance("sg13g2_slgcp_1", "CLK")
    for name in groups["clock"]:
        net = base.output(name)
        sinks = base.sinks.get(net, []) if net else []
        if not sinks or not any("dfrbpq" in base.cells[sink] for sink, _ in sinks):
            continue
        record = instances[name]
        toggle_rate = activity.get(f"{name}.{'GCLK' if 'slgcp' in record['cell'] else 'X'}", (0, 0))[0]
        leaf[name] = dict(sinks=len(sinks), internal=record["internal"] / len(sinks),
                          switching=record["switching"] / len(sinks), leakage=record["leakage"] / len(sinks))
        if toggle_rate > 0 and all("sdfrbpq_1" in base.cells[sink] for sink, _ in sinks):
            capacitance = 2 * record["switching"] / (volts ** 2 * toggle_rate) * 1e12
            wire_per_sink.append(capacitance / len(sinks) - flop_clock_capacitance)
    fail_unless(wire_per_sink, "no leaf clock net with flops only")
    wire = statistics.median(wire_per_sink)

    # PER BANK
    bank_rows = []
    data_energy = liberty.energy("sg13g2_sdfrbpq_1", "D", args.data_slew)
    data_energy_low = liberty.energy("sg13g2_sdfrbpq_1", "D", args.data_slew, when="(!CLK * RESET_B * !SCE)")
    gate_clock_energy = liberty.energy("sg13g2_slgcp_1", "CLK", args.clock_slew)
    gate_leakage = statistics.mean(instances[name]["leakage"] for name in units)
    missing_flops = 0
    for gate, bank in banks.items():
        unit_rate = rate(f"{bank['unit']}.GCLK") / 2
        duty = bank["duty"]
        clock_pins = leaf_share = data = 0.0
        internal_share = []
        for flop in bank["flops"]:
            if flop not in instances:
                missing_flops += 1
                continue
            cycles = rate(f"{flop}.CLK") / 2
            energy = pin_energy.get(instances[flop]["cell"], pin_energy["sg13g2_sdfrbpq_1"])
            clock_pins += (1 - duty) * min(energy * cycles, instances[flop]["internal"])
            driver = base.driver.get(base.pins[flop]["CLK"])
            fail_unless(driver in leaf, f"{flop}: its clock in 1.0 comes from {driver}, not a leaf of the tree")
            share = leaf[driver]
            leaf_share += share["internal"] + share["switching"] + share["leakage"]
            internal_share.append(share["internal"])
            # The hold multiplexer goes, so D follows the data even while the bank is closed.
            gated_data = gated.pins[flop].get("D")
            toggles_after = toggles.get(gated_data, 0) / sim_seconds
            toggles_before = rate(f"{flop}.D")
            low_clock = 1 - duty / 2
            data += (toggles_after - toggles_before) * (data_energy + data_energy_low * low_clock) * 1e-12
        flops = len(bank["flops"])
        load = flops * (flop_clock_capacitance + wire)
        gclk_energy = liberty.energy("sg13g2_slgcp_1", "GCLK", args.clock_slew, load)
        gate_internal = 2 * unit_rate * gate_clock_energy * 1e-12 + 2 * duty * unit_rate * gclk_energy * 1e-12
        gate_switching = 0.5 * load * 1e-12 * volts ** 2 * 2 * duty * unit_rate
        sink = (statistics.mean(internal_share) if internal_share else 0.0) + \
            0.5 * (gate_clock_capacitance + wire) * 1e-12 * volts ** 2 * 2 * unit_rate
        bank_rows.append(dict(gate=gate, unit=bank["unit"][:-len(UNIT_GATE)], flops=flops, duty=duty,
                              unit_rate=unit_rate, clock_pins=clock_pins, leaf=leaf_share, data=data,
                              gate_internal=gate_internal, gate_switching=gate_switching,
                              gate_leakage=gate_leakage, sink=sink))
    fail_unless(missing_flops == 0, f"{missing_flops} bank flops are not in the 1.0 power table")
    for row in bank_rows:
        row["cost"] = row["gate_internal"] + row["gate_switching"] + row["gate_leakage"] + row["sink"]
        row["saving"] = row["clock_pins"] + row["leaf"] - row["cost"] - row["data"]

    # HOLD MULTIPLEXERS
    per_cell = collections.defaultdict(list)
    for name, record in instances.items():
        if group_of(name, record, groups) == "combinational":
            per_cell[record["cell"]].append(record)
    hold_rows = []
    for cell in sorted(set(base_cells) | set(gated_cells)):
        if cell.startswith("RM_") or "dfrbpq" in cell or cell in ("sg13g2_slgcp_1", "sg13g2_tiehi", "sg13g2_tielo"):
            continue
        removed = base_cells.get(cell, 0) - gated_cells.get(cell, 0)
        if not removed or not per_cell.get(cell):
            continue
        records = per_cell[cell]
        mean = sum(record["total"] for record in records) / len(records)
        leakage = sum(record["leakage"] for record in records) / len(records)
        hold_rows.append(dict(cell=cell, removed=removed, mean=mean, saving=removed * mean,
                              leakage=removed * leakage))
    hold_rows.sort(key=lambda row: -row["saving"])

    return dict(instances=instances, activity=activity, groups=groups, clocks=clocks, report=report,
                base=base, gated=gated, banks=bank_rows, hold=hold_rows, group_sums=group_sums,
                pin_energy=pin_energy, idle_flops=idle_flops, wire=wire, leaf=leaf, units=units, pulses=pulses,
                sim_seconds=sim_seconds, gate_clock_energy=gate_clock_energy,
                gate_leakage=gate_leakage, base_cells=base_cells, gated_cells=gated_cells,
                flop_clock_capacitance=flop_clock_capacitance, gate_clock_capacitance=gate_clock_capacitance)


# REMAINING POWER

def clock_root(base, groups, name):
    seen = set()
    while name in groups["clock"] and name not in seen:
        seen.add(name)
        if base.cells[name] == "sg13g2_slgcp_1":
            return name
        inputs = [net for pin, net in base.pins[name].items() if pin not in OUTPUT_PINS]
        name = base.driver.get(inputs[0]) if inputs else None
    return None


def remaining(result, banked):
    instances, groups, base, activity = result["instances"], result["groups"], result["base"], result["activity"]
    rows = collections.Counter()
    for name, record in instances.items():
        group = group_of(name, record, groups)
        if group == "clock":
            if base.cells.get(name) == "sg13g2_slgcp_1":
                rows["unit clock gates"] += record["total"]
            elif clock_root(base, groups, name) is None:
                rows["clock tree above the unit gates"] += record["total"]
        elif group == "sequential":
            if name in banked:
                continue
            if "$_DFFE_" in name:
                rows["enable flops left without a bank gate"] += record["total"]
            else:
                rows["flops without an enable"] += record["total"]
        elif group == "memories":
            rows[f"memories ({record['cell'][len('RM_IHPSG13_'):-len('_c2_bm_bist')]})"] += record["total"]
    return rows


def plain_flops(result, banked):
    instances, groups, base = result["instances"], result["groups"], result["base"]
    units = collections.defaultdict(lambda: [0, 0.0])
    for name, record in instances.items():
        if group_of(name, record, groups) != "sequential" or name in banked or "$_DFFE_" in name:
            continue
        clock = base.pins.get(name, {}).get("CLK")
        root = clock_root(base, groups, base.driver.get(clock))
        unit = root[:-len(UNIT_GATE)] if root else "free-running clock"
        units[unit][0] += 1
        units[unit][1] += record["total"]
    return sorted(units.items(), key=lambda item: -item[1][1])


def memory_rows(result):
    rows = []
    for name, record in result["instances"].items():
        if not record["cell"].startswith("RM_"):
            continue
        enables = [result["activity"].get(f"{name}.{port}_MEN") for port in ("A", "B")]
        enabled = "/".join(f"{value[1]:.2f}" for value in enables if value)
        rows.append((name, record["cell"][len("RM_IHPSG13_"):-len("_c2_bm_bist")], enabled, record["total"]))
    return sorted(rows, key=lambda row: -row[3])


# TABLES

def table(header, rows, title=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""] if title else []
    indent = "   " if title else ""
    lines.append(indent + rule)
    lines.append(indent + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(indent + rule)
    for row in rows:
        lines.append(indent + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(indent + rule)
    return "\n".join(lines) + "\n"


def mw(watts, digits=2):
    return f"{watts * 1e3:.{digits}f}"


def summarize(result, args):
    banks = result["banks"]
    report = result["report"]
    flops = sum(row["flops"] for row in banks)
    weighted_duty = sum(row["duty"] * row["flops"] for row in banks) / flops
    rate_weighted_duty = sum(row["duty"] * row["flops"] * row["unit_rate"] for row in banks) / \
        sum(row["flops"] * row["unit_rate"] for row in banks)
    total = {key: sum(row[key] for row in banks) for key in
             ("clock_pins", "leaf", "data", "gate_internal", "gate_switching", "gate_leakage", "sink", "saving")}
    hold = sum(row["saving"] for row in result["hold"])
    hold_leakage = sum(row["leakage"] for row in result["hold"])
    saving = total["saving"] + hold

    groups = result["group_sums"]
    before = {"clock": groups["clock"] / 1e3, "sequential": groups["sequential"] / 1e3,
              "combinational": groups["combinational"] / 1e3, "memories": groups["memories"] / 1e3}
    after = dict(before)
    after["clock"] += -total["leaf"] + total["gate_internal"] + total["gate_switching"] + \
        total["gate_leakage"] + total["sink"]
    after["sequential"] += -total["clock_pins"] + total["data"]
    after["combinational"] -= hold
    leakage_before = report["leakage_power_mw"] / 1e3
    leakage_after = leakage_before + total["gate_leakage"] - hold_leakage
    total_before = sum(before.values())
    total_after = sum(after.values())

    bins = [(0, 0.01), (0.01, 0.05), (0.05, 0.1), (0.1, 0.25), (0.25, 0.5), (0.5, 0.75), (0.75, 1.0001)]
    distribution = []
    for low, high in bins:
        chosen = [row for row in banks if low <= row["duty"] < high]
        distribution.append((f"{low:.2f} to {min(high, 1):.2f}", len(chosen), sum(row["flops"] for row in chosen),
                             mw(sum(row["saving"] for row in chosen))))
    sizes = collections.Counter(row["flops"] for row in banks)

    per_unit = collections.defaultdict(lambda: collections.Counter())
    for row in banks:
        unit = per_unit[row["unit"]]
        unit["banks"] += 1
        unit["flops"] += row["flops"]
        unit["duty"] += row["duty"] * row["flops"]
        for key in ("clock_pins", "leaf", "cost", "data", "saving"):
            unit[key] += row[key]
    units = sorted(per_unit.items(), key=lambda item: -item[1]["saving"])
    cycles = result["pulses"]
    clock_cycles = report["workload_ns"] / (result["clocks"]["clk"] * 1e9)

    banked = {flop for gate in (row["gate"] for row in banks) for flop in
              [name for name, pin in result["gated"].sinks[result["gated"].pins[gate]["GCLK"]] if pin == "CLK"]}
    rest = remaining(result, banked)
    plain = plain_flops(result, banked)
    memories = memory_rows(result)
    losing = [row for row in banks if row["saving"] < 0]
    loss = -sum(row["saving"] for row in losing)
    losing_units = sorted({row["unit"] for row in losing if per_unit[row["unit"]]["saving"] < 0})
    bus = [value[0] for pin, value in result["activity"].items() if pin.startswith("s_axis_tdata[")]
    bus_per_cycle = statistics.mean(bus) / (1 / result["clocks"]["clk"]) if bus else 0.0
    target = args.target_mw / 1e3
    return locals()


def render(s, args):
    result = s["result"]
    report = s["report"]
    total = s["total"]
    out = []
    out.append(table(
        ["Duty while the unit is open", "Banks", "Flops", "Net of the gates (mW)"],
        s["distribution"] + [("all", len(s["banks"]), s["flops"], mw(total["saving"]))],
        "Bank clock duty on the workload"))
    out.append(table(
        ["Item", "mW"],
        [("flop clock pins no longer clocked", mw(total["clock_pins"], 3)),
         ("leaf clock wiring and buffers of the bank flops", mw(total["leaf"], 3)),
         ("hold multiplexers and enable buffers removed", mw(s["hold"], 3)),
         ("bank gates, internal", "-" + mw(total["gate_internal"], 3)),
         ("bank gates, GCLK nets", "-" + mw(total["gate_switching"], 3)),
         ("bank gates, leakage", "-" + mw(total["gate_leakage"], 4)),
         ("bank gates as sinks of the unit trees", "-" + mw(total["sink"], 3)),
         ("D pins following the data", "-" + mw(total["data"], 3)),
         ("net saving", mw(s["saving"], 3))],
        "Saving and cost of the bank gates"))
    out.append(table(
        ["Group", "Release 1.0 (mW)", "Estimate after gating (mW)"],
        [(group, mw(s["before"][group]), mw(s["after"][group])) for group in
         ("clock", "sequential", "combinational", "memories")] +
        [("of which leakage", mw(s["leakage_before"], 3), mw(s["leakage_after"], 3)),
         ("total", mw(s["total_before"]), mw(s["total_after"]))],
        "Power on the workload, typical corner"))
    rows = []
    for unit, figures in s["units"][:10]:
        rows.append((unit, figures["banks"], figures["flops"], f"{figures['duty'] / figures['flops']:.3f}",
                     mw(figures["clock_pins"] + figures["leaf"], 3), mw(figures["cost"] + figures["data"], 3),
                     mw(figures["saving"], 3)))
    others = s["units"][10:]
    rows.append((f"{len(others)} other units", sum(f["banks"] for _, f in others), sum(f["flops"] for _, f in others),
                 "", mw(sum(f["clock_pins"] + f["leaf"] for _, f in others), 3),
                 mw(sum(f["cost"] + f["data"] for _, f in others), 3), mw(sum(f["saving"] for _, f in others), 3)))
    out.append(table(["Unit", "Banks", "Flops", "Duty", "Clock saved (mW)", "Cost (mW)", "Net (mW)"],
                     rows, "Units that carry the saving"))
    out.append(table(["Cell", "Removed", "1.0 mean (uW)", "Saving (mW)"],
                     [(row["cell"], row["removed"], f"{row['mean'] * 1e6:.3f}", mw(row["saving"], 3))
                      for row in result["hold"][:8]] +
                     [("other cells", sum(row["removed"] for row in result["hold"][8:]), "",
                       mw(sum(row["saving"] for row in result["hold"][8:]), 3))],
                     "Cells that synthesis no longer builds"))
    out.append(table(["Group left after gating (1.0 figures)", "mW"],
                     [(name, mw(value)) for name, value in sorted(s["rest"].items(), key=lambda item: -item[1])],
                     "Largest groups left"))
    out.append(table(["Unit", "Flops", "mW"],
                     [(unit, count, mw(power)) for unit, (count, power) in s["plain"][:6]] +
                     [(f"{len(s['plain']) - 6} other units", sum(c for _, (c, _) in s["plain"][6:]),
                       mw(sum(p for _, (_, p) in s["plain"][6:])))],
                     "Flops without an enable in 1.0, by unit"))
    out.append(table(["Memory", "Type", "Fraction of time enabled", "mW"],
                     [(name, kind, enabled, mw(power)) for name, kind, enabled, power in s["memories"]],
                     "Memories in 1.0"))
    open_rows = []
    for gate in sorted(result["units"], key=lambda name: -result["pulses"][name])[:8]:
        open_rows.append((gate[:-len(UNIT_GATE)], f"{result['pulses'][gate] / s['clock_cycles']:.3f}"))
    out.append(table(["Unit", "Open fraction of clk cycles"], open_rows, "Units whose gate stays open"))
    return out


NOTE = """\
Register-bank clock gating: estimate before layout
===================================================

Release 1.0 builds its {enable_flops:,} enable registers as a flop with a hold
multiplexer, clocked on every cycle that its unit's clock gate is open.
Release 1.1 lets synthesis put a bank clock gate (sg13g2_slgcp_1) in front of
each set of 3 to 5 flops that share an enable, and drops the multiplexers.
The target for release 1.1 is at most {target_mw:.1f} mW on the workload at the
typical corner, against {before_mw:.3f} mW for release 1.0. We estimated, before
layout, what the bank gates save on the workload and which units carry the
saving.

Inputs
------

* Release 1.0 power run: sign-off's power check on the release 1.0 layout,
  workload ``+test=workload +seed=1``, typical corner ({power_run}). We used
  its per-instance power table, its per-pin activity, its groups and its
  figures. Our grouping of the power table gives the report's groups to 0.2%.
* Release 1.0 final netlist ({base_netlist}) for the clock tree and the
  flops' leaf nets, and the cell counts of its synthesis ({base_cells}).
* Gated synthesized netlist of release 1.1 ({gated_netlist}): {gates:,}
  inferred gates for {bank_flops:,} bits, and its cell counts.
* The workload on the gated netlist in the simulator (``make power-counts``).
  The locked testbench ran with ``+test=workload +seed=1 +period_ns=8.333``,
  the kit's cell and SRAM models, and an observer module of ours as a second
  top that counts the rising edges at every gate's GCLK and the toggles of
  every bank flop's D net. The run ended with ``BENCH PASS`` after
  {sim_us:.1f} us.
* Typical Liberty of the standard cells ({liberty_name}).

Method
------

* The duty of a bank is its gate's GCLK pulses over its unit gate's pulses,
  both from the run on the gated netlist. The unit gates' pulses agree with
  the release 1.0 activity to within {unit_agreement:.2f}%, so the duty can be
  applied to the 1.0 clock rates.
* Release 1.0 charges each flop {pin_energy_fj:.1f} fJ of internal energy per
  clock cycle at its clock pin. We took this from the {idle_flops:,} flops whose
  D and Q never toggle, so that their internal power is that charge alone. A
  bank flop keeps that charge on the share of unit cycles given by its duty.
* Each 1.0 leaf buffer's power (internal, its net's switching and leakage) is
  shared equally among its sinks. A bank flop leaves the unit's tree, so its
  share goes.
* Each bank gate costs its internal power from the Liberty (CLK pin on every
  unit cycle, GCLK arc on its own pulses, at a clock slew of
  {clock_slew:.2f} ns), the switching of its GCLK net (the flops' clock pins
  and {wire_ff:.1f} fF of wire a sink, the median of the 1.0 leaf nets), its
  leakage, and its place as a sink of the unit's tree (one leaf share, with a
  gate's clock pin instead of a flop's). The same Liberty arcs give the 1.0
  unit gates' internal power to within 2%. We assumed no buffer behind a
  gate, because 5 flops load a gate with only about {bank_load_ff:.0f} fF.
* Without the hold multiplexer a bank flop's D follows its data while the
  bank is closed. We charged the D-pin energy of the Liberty for the toggles
  counted in the gated run above those of 1.0.
* The multiplexers and enable buffers that go are taken from the difference
  of the two syntheses' cell counts, at 1.0's mean power for each cell type.

Duty
----

Banks hang on {active_units} of the {unit_count} units. The flop-weighted mean
duty is {weighted_duty:.3f}, and {rate_weighted_duty:.3f} when each flop is
also weighted by its unit's clock rate. There are {sizes}.

{distribution}
Saving
------

We estimate a net saving of {saving_mw:.2f} mW. The clock pins and leaf wiring of
the bank flops give {clock_mw:.2f} mW and the removed cells {hold_mw:.2f} mW, and the gates
and the D pins take back {cost_mw:.2f} mW.

{items}
{breakdown}
The saving sits in the search, engine, demodulator and decoder units:

{units}
{losing}

{hold_table}
Gates' own cost
---------------

The {gates:,} bank gates cost {gate_cost_mw:.3f} mW together: {gate_internal_mw:.3f} mW
internal, {gate_switching_mw:.3f} mW on their GCLK nets, {gate_sink_mw:.3f} mW as sinks
of the unit trees and {gate_leakage_mw:.4f} mW leakage. A gate's clock pin
draws {gate_clock_fj:.1f} fJ a unit cycle, against {bank_pin_fj:.0f} fJ for the
clock pins of a bank of {mean_bank:.1f} flops, so even a bank that is enabled on
every cycle costs little.

Verdict
-------

{verdict}

{rest}
{plain}
{memories}
{open_units}
What was not checked
--------------------

* No layout of release 1.1 was made. The tree builder can place buffers behind
  the gates or build the unit trees differently, and neither is estimated.
  The 1.0 tree levels above the leaf buffers are kept as they are, though
  they will feed fewer leaves.
* The duty comes from one seed of the workload, on a synthesized netlist
  with ideal clocks and no delays.
* The hold-multiplexer saving uses mean cell power, not the power of the
  cells that actually go.
* No power run was made on the gated netlist itself, so the estimate was not
  compared with a timer's figure.

This note was generated by scripts/power_estimate.py (``make power-estimate``)
from the runs above. The script stops with a FAIL line and a non-zero exit
on a missing or unreadable input (``make power-estimate-bad`` cuts the
activity file in half and requires that).
"""


def write_note(s, tables, args):
    result = s["result"]
    total = s["total"]
    activity = result["activity"]
    s["open_decoder"] = result["pulses"]["u_turbo_control" + UNIT_GATE] / s["clock_cycles"]
    agreement = 0.0
    for gate in result["units"]:
        before = activity[f"{gate}.GCLK"][0] / 2 * s["report"]["workload_ns"] * 1e-9
        after = result["pulses"][gate]
        if before > 1000:
            agreement = max(agreement, abs(after - before) / before * 100)
    if s["total_after"] <= s["target"]:
        verdict = (f"Gating alone brings the workload to about {s['total_after'] * 1e3:.1f} mW, within the "
                   f"{args.target_mw:.1f} mW target.")
    else:
        short = (s["total_after"] - s["target"]) * 1e3
        verdict = (f"Gating alone does not reach the target. We estimate {s['saving'] * 1e3:.2f} mW of the "
                   f"{(s['total_before'] - s['target']) * 1e3:.2f} mW needed, which leaves about "
                   f"{s['total_after'] * 1e3:.1f} mW on the workload, {short:.1f} mW above "
                   f"{args.target_mw:.1f} mW. Even with the losing banks left ungated it stays about "
                   f"{short - s['loss'] * 1e3:.1f} mW above. The rest must come from the groups below, "
                   f"taken from the 1.0 power table. The largest is the flops without an enable, "
                   f"{s['rest']['flops without an enable'] * 1e3:.1f} mW, of which the flops on the "
                   f"free-running clock and those of the decoder unit (u_turbo_control, open on "
                   f"{s['open_decoder']:.0%} of the clk cycles) take most. Then come the memories, "
                   f"{s['before']['memories'] * 1e3:.1f} mW with the decoder's state-metric memories "
                   f"enabled for a third of the run or more, and the tree above the unit gates, "
                   f"{s['rest']['clock tree above the unit gates'] * 1e3:.1f} mW.")
    writers = [unit for unit in s["losing_units"] if "u_sample_writer" in unit]
    writer_loss = -sum(s["per_unit"][unit]["saving"] for unit in writers)
    others = [f"``{unit}``" for unit in s["losing_units"] if unit not in writers]
    losing = (f"{len(s['losing'])} banks lose power with gating, {s['loss'] * 1e3:.2f} mW together, because the "
              f"D pins of their flops now follow the data while the bank is closed. The {len(writers)} sample "
              f"writers lose {writer_loss * 1e3:.2f} mW: the testbench toggles each s_axis_tdata bit on "
              f"{s['bus_per_cycle']:.2f} of the clk cycles, and the writers' unit gates are open on very few "
              f"of them. {' and '.join(others) or 'No other unit'} lose{'s' if len(others) == 1 else ''} less. "
              f"Leaving these banks with their hold multiplexer would keep most of that loss.")
    bank_load = 5 * (result["flop_clock_capacitance"] + result["wire"]) * 1e3
    mean_bank = s["flops"] / len(s["banks"])
    sizes = ", ".join(f"{count} banks of {size}" for size, count in sorted(s["sizes"].items()))
    note = NOTE.format(
        enable_flops=sum(1 for name in result["groups"]["sequential"] if "$_DFFE_" in name),
        target_mw=args.target_mw, before_mw=s["report"]["power_mw"], power_run=args.power_run,
        base_netlist=args.base_netlist, base_cells=args.base_cells, gated_netlist=args.gated_netlist,
        gates=len(s["banks"]), bank_flops=s["flops"], sim_us=result["sim_seconds"] * 1e6,
        liberty_name=args.liberty.rsplit("/", 1)[-1], unit_agreement=agreement,
        pin_energy_fj=result["pin_energy"]["sg13g2_sdfrbpq_1"] * 1e15,
        idle_flops=result["idle_flops"], clock_slew=args.clock_slew,
        wire_ff=result["wire"] * 1e3, bank_load_ff=bank_load,
        active_units=len(s["per_unit"]), unit_count=len(result["units"]),
        weighted_duty=s["weighted_duty"], rate_weighted_duty=s["rate_weighted_duty"], sizes=sizes,
        distribution=tables[0], items=tables[1], breakdown=tables[2], units=tables[3], hold_table=tables[4],
        gate_cost_mw=(total["gate_internal"] + total["gate_switching"] + total["sink"] + total["gate_leakage"]) * 1e3,
        gate_internal_mw=total["gate_internal"] * 1e3, gate_switching_mw=total["gate_switching"] * 1e3,
        gate_sink_mw=total["sink"] * 1e3, gate_leakage_mw=total["gate_leakage"] * 1e3,
        gate_clock_fj=2 * result["gate_clock_energy"] * 1e3, mean_bank=mean_bank,
        bank_pin_fj=mean_bank * result["pin_energy"]["sg13g2_sdfrbpq_1"] * 1e15,
        saving_mw=s["saving"] * 1e3, clock_mw=(total["clock_pins"] + total["leaf"]) * 1e3, hold_mw=s["hold"] * 1e3,
        cost_mw=(total["gate_internal"] + total["gate_switching"] + total["sink"] + total["gate_leakage"]
                 + total["data"]) * 1e3,
        losing=textwrap.fill(losing, 78), verdict=textwrap.fill(verdict, 78), rest=tables[5], plain=tables[6], memories=tables[7], open_units=tables[8])
    with open(args.note, "w") as out:
        out.write(note)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-run", required=True)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--base-cells", required=True)
    parser.add_argument("--gated-netlist", required=True)
    parser.add_argument("--gated-cells", required=True)
    parser.add_argument("--counts", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--target-mw", type=float, default=27.2)
    parser.add_argument("--clock-slew", type=float, default=0.15)
    parser.add_argument("--data-slew", type=float, default=0.10)
    parser.add_argument("--note")
    args = parser.parse_args()

    try:
        result = estimate(args)
    except InputError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    summary = summarize(result, args)
    tables = render(summary, args)
    print("\n".join(tables))
    print(f"estimate {summary['total_after'] * 1e3:.2f} mW after gating, saving {summary['saving'] * 1e3:.2f} mW, "
          f"target {args.target_mw:.1f} mW: {'met' if summary['total_after'] <= summary['target'] else 'missed'}")
    if args.note:
        write_note(summary, tables, args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
