#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Chosen from the base layout's figures and two bad models (Chip
# integration, section Checks of the timing models).
TOLERANCE_NS = 0.015
# Failing ports listed for each figure of an interface; the details file
# holds them all
LISTED_FAILURES = 5

# INTERFACES
# For each mode of the models: name, figures compared, figures that must be
# found, port names or bus names. The resets have no hold check, because the
# constraints take them as asynchronous.
INPUT = ("setup", "hold")
OUTPUT = ("delay", "early")
FUNCTIONAL_INPUTS = ["s_axis_tdata", "s_axis_tvalid", "slot_strobe", "m_axis_tready",
                     "apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata"]
FUNCTIONAL_OUTPUTS = ["s_axis_tready", "m_axis_tdata", "m_axis_tvalid", "m_axis_tlast",
                      "apb_prdata", "apb_pready", "apb_pslverr", "irq"]
INTERFACES = {
    # In function the scan inputs reach no register and the scan outputs
    # are constant 0, so neither may have an arc.
    "func": [
        ("sample inputs", INPUT, INPUT, ["s_axis_tdata", "s_axis_tvalid"]),
        ("sample ready", OUTPUT, OUTPUT, ["s_axis_tready"]),
        ("slot strobe", INPUT, INPUT, ["slot_strobe"]),
        ("message outputs", OUTPUT, OUTPUT, ["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast"]),
        ("message ready", INPUT, INPUT, ["m_axis_tready"]),
        ("APB inputs", INPUT, INPUT, ["apb_paddr", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata"]),
        ("APB reset", INPUT, ("setup",), ["presetn"]),
        ("APB outputs", OUTPUT, OUTPUT, ["apb_prdata", "apb_pready", "apb_pslverr"]),
        ("interrupt", OUTPUT, OUTPUT, ["irq"]),
        ("core reset", INPUT, ("setup",), ["rst_n"]),
        ("scan inputs", INPUT, (), ["scan_in"]),
        ("scan outputs", OUTPUT, (), ["scan_out"]),
    ],
    # In shift the resets reach every register of their domain through the
    # test bypass. The functional ports keep only the crossing bound: their
    # inputs have no hold check and their outputs no early figure.
    "shift": [
        ("scan inputs", INPUT, INPUT, ["scan_in"]),
        ("scan outputs", OUTPUT, OUTPUT, ["scan_out"]),
        ("core reset", INPUT, ("setup",), ["rst_n"]),
        ("APB reset", INPUT, ("setup",), ["presetn"]),
        ("functional inputs", INPUT, ("setup",), FUNCTIONAL_INPUTS),
        ("functional outputs", ("delay",), ("delay",), FUNCTIONAL_OUTPUTS),
    ],
}

# FIGURES
# figure, model arc, the table a timer reads from several for one arc, the
# worst of several figures. A timer takes the larger of an arc's tables for
# late times and the smaller for early ones, so the early clock-to-output
# is the smaller table wherever a model gives two.
FIGURES = {
    "setup": ("setup_rising", max, max),
    "hold": ("hold_rising", max, max),
    "delay": ("rising_edge", max, max),
    "early": ("rising_edge", min, min),
}


class CheckError(Exception):
    pass


# LIBERTY
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"unreadable Liberty text at line {line}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)))
        elif match.group(2):
            tokens.append((match.group(2), match.group(2)))
        elif match.group(3):
            tokens.append(("word", match.group(3)))
    return tokens


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def parse_liberty(path):
    tokens = tokenize(Path(path).read_text())
    position = 0

    def expect(kind):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != kind:
            found = tokens[position][1] if position < len(tokens) else "end of file"
            raise CheckError(f"{path}: expected '{kind}', found '{found}'")
        position += 1
        return tokens[position - 1][1]

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position][0] != "}":
            name = expect("word")
            if position < len(tokens) and tokens[position][0] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position][0] != ";":
                    value.append(tokens[position][1])
                    position += 1
                expect(";")
                group.attributes[name] = " ".join(value)
                continue
            expect("(")
            arguments = []
            while position < len(tokens) and tokens[position][0] != ")":
                if tokens[position][0] != ",":
                    arguments.append(tokens[position][1])
                position += 1
            expect(")")
            if position < len(tokens) and tokens[position][0] == "{":
                position += 1
                child = Group(name, arguments)
                body(child)
                expect("}")
                group.groups.append(child)
            else:
                if position < len(tokens) and tokens[position][0] == ";":
                    position += 1
                group.complex[name] = arguments

    root = Group("root", [])
    body(root)
    if position != len(tokens):
        raise CheckError(f"{path}: text after the last group")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise CheckError(f"unreadable numbers in {where}: {text!r}") from None


class Table:
    def __init__(self, group, templates, where):
        self.where = where
        name = group.name()
        if name == "scalar":
            self.variables, indices = [], []
        elif name in templates:
            template = templates[name]
            self.variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)]
            self.variables = [variable for variable in self.variables if variable]
            indices = [template.complex.get(f"index_{axis}") for axis in range(1, len(self.variables) + 1)]
        else:
            raise CheckError(f"{where}: unknown table template {name}")
        for axis in range(len(self.variables)):
            if f"index_{axis + 1}" in group.complex:
                indices[axis] = group.complex[f"index_{axis + 1}"]
        if any(index is None for index in indices):
            raise CheckError(f"{where}: table without its index")
        self.indices = [numbers(index[0], where) for index in indices]
        rows = [numbers(row, where) for row in group.complex.get("values", [])]
        if not rows:
            raise CheckError(f"{where}: empty table")
        shape = [len(index) for index in self.indices]
        if len(self.variables) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows)):
            raise CheckError(f"{where}: table of {len(rows)} rows does not match its index {shape}")
        if len(self.variables) < 2 and (len(rows) != 1 or len(rows[0]) != (shape[0] if shape else 1)):
            raise CheckError(f"{where}: table does not match its index {shape}")
        self.values = rows if len(self.variables) == 2 else [rows[0]]

    def lookup(self, conditions):
        for variable in self.variables:
            if variable not in conditions:
                raise CheckError(f"{self.where}: no condition for the axis {variable}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], conditions[self.variables[0]])
        first = self.indices[0]
        column = [interpolate(self.indices[1], row, conditions[self.variables[1]]) for row in self.values]
        return interpolate(first, column, conditions[self.variables[0]])


def interpolate(index, values, point):
    # Linear between the two nearest points, and beyond the ends along the
    # outer pair, as a timer reads a table.
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and point > index[upper]:
        upper += 1
    lower = upper - 1
    fraction = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


def read_model(path):
    library = parse_liberty(path)
    templates = {group.name(): group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells")
    pins = {}

    def collect(group):
        for child in group.groups:
            if child.kind == "pin":
                pins[child.name()] = child
            elif child.kind == "bus":
                collect(child)

    collect(cells[0])
    arcs = {}
    for name, pin in pins.items():
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin", "").strip('"')
            if kind not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            check = kind != "rising_edge"
            for transition, table_kind in (("rise", "rise_constraint" if check else "cell_rise"),
                                           ("fall", "fall_constraint" if check else "cell_fall")):
                for table in timing.find(table_kind):
                    where = f"{path}: {name} {kind} {table_kind}"
                    arcs.setdefault((name, kind, related, transition), []).append(Table(table, templates, where))
    summary = {
        "name": library.name(),
        "voltage": library.attributes.get("nom_voltage", "?"),
        "temperature": library.attributes.get("nom_temperature", "?"),
    }
    return pins, arcs, summary


# TIMER FIGURES
def read_figures(path):
    text = Path(path).read_text().splitlines()
    if not text or not text[0].startswith("corner "):
        raise CheckError(f"{path}: no corner line")
    if text[-1] != "end":
        raise CheckError(f"{path}: ends before its last line")
    figures = {"corner": text[0].split()[1], "clocks": {}, "inputs": {}, "outputs": {},
               "constant": {}, "unclocked": [], "unsupported": []}
    figures.update({figure: {} for figure in FIGURES})
    for number, line in enumerate(text[1:-1], 2):
        fields = line.split()
        try:
            if fields[0] == "clock" and len(fields) == 4:
                figures["clocks"][fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "input" and len(fields) == 4:
                figures["inputs"][fields[1]] = {"rise": float(fields[2]), "fall": float(fields[3])}
            elif fields[0] == "output" and len(fields) == 3:
                figures["outputs"][fields[1]] = float(fields[2])
            elif fields[0] in FIGURES and len(fields) == (6 if fields[0] in INPUT else 5):
                key = (fields[1], fields[2], fields[3])
                if key in figures[fields[0]]:
                    raise ValueError
                figures[fields[0]][key] = float(fields[4])
            elif fields[0] == "constant" and len(fields) == 3:
                figures["constant"][fields[1]] = fields[2]
            elif fields[0] == "unclocked" and len(fields) == 4:
                figures["unclocked"].append(fields[1])
            elif fields[0] == "unsupported":
                figures["unsupported"].append(" ".join(fields[1:]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unreadable line {line!r}") from None
    return figures


def in_interface(port, names):
    return any(port == name or port.startswith(name + "[") for name in names)


# COMPARISON
def compare_port(port, figure, figures, pins, arcs):
    rows, problems = [], []
    if port not in pins:
        return rows, False, False, [f"{port} is missing from the model"]
    kind, choose, _ = FIGURES[figure]
    clocks = figures["clocks"]
    timer = {(clock, transition): value for (name, clock, transition), value in figures[figure].items()
             if name == port}
    clock_ports = {source: clock for clock, (source, slew) in clocks.items()}
    model = {}
    for (name, arc_kind, related, transition), tables in arcs.items():
        if name != port or arc_kind != kind:
            continue
        if related not in clock_ports:
            problems.append(f"{port} has a {kind} arc from {related}, which the layout does not clock")
            continue
        model[(clock_ports[related], transition)] = tables
    for key in sorted(set(timer) | set(model)):
        clock, transition = key
        if key not in model:
            problems.append(f"{port} {transition}: the layout times it against {clock}, the model has no {kind} arc")
            continue
        if key not in timer:
            problems.append(f"{port} {transition}: the model has a {kind} arc from {clock}, the layout no path")
            continue
        clock_slew = clocks[clock][1]
        if figure in INPUT:
            conditions = {"related_pin_transition": clock_slew,
                          "constrained_pin_transition": figures["inputs"][port][transition]}
        else:
            conditions = {"input_net_transition": clock_slew,
                          "total_output_net_capacitance": figures["outputs"][port]}
        value = choose(table.lookup(conditions) for table in model[key])
        rows.append((clock, transition, value, timer[key]))
    untimed = not timer and not model and not problems
    constant = False
    if figure in OUTPUT and port in figures["constant"]:
        stated = pins[port].attributes.get("same_signal", "").strip('"')
        if figure != "delay":
            constant = not model
        elif model:
            problems.append(f"{port} is constant {figures['constant'][port]} on the layout, the model times it")
        elif stated != figures["constant"][port]:
            problems.append(f"{port} is constant {figures['constant'][port]} on the layout, "
                            f"the model states {stated or 'nothing'}")
        else:
            constant = True
        untimed = False
    if untimed and figure == "delay":
        problems.append(f"{port} is neither timed nor constant")
        untimed = False
    return rows, untimed, constant, problems


def compare_interface(ports, compared, required, figures, pins, arcs):
    results = {}
    for figure in compared:
        rows, problems, untimed, constants = [], [], 0, 0
        for port in ports:
            port_rows, port_untimed, port_constant, port_problems = compare_port(port, figure, figures, pins, arcs)
            problems += port_problems
            untimed += port_untimed
            constants += port_constant
            rows += [(port,) + row for row in port_rows]
        results[figure] = {"rows": rows, "problems": problems, "untimed": untimed, "constants": constants}

    # A port that the layout times for setup but not for hold, or late but
    # not early, would otherwise pass on its one figure.
    if len(compared) != 2 or any(figure not in required for figure in compared):
        return results
    first, second = compared
    for port in ports:
        keys = {figure: {(clock, transition) for (name, clock, transition) in figures[figure] if name == port}
                for figure in compared}
        for clock, transition in sorted(keys[first] - keys[second]):
            results[second]["problems"].append(
                f"{port} {transition}: the layout gives a {first} figure against {clock} and no {second} figure")
        for clock, transition in sorted(keys[second] - keys[first]):
            results[first]["problems"].append(
                f"{port} {transition}: the layout gives a {second} figure against {clock} and no {first} figure")
    return results


def check(arguments):
    figures = read_figures(arguments.figures)
    pins, arcs, summary = read_model(arguments.liberty)
    corner = figures["corner"]
    tolerance = arguments.tolerance
    print(f"model {arguments.liberty} ({summary['name']}, {summary['voltage']} V, {summary['temperature']} C) "
          f"against the layout at the {corner} corner, tolerance {tolerance:.3f} ns")
    for problem in figures["unsupported"]:
        print(f"FAIL {corner} unsupported path: {problem}")
    header = (f"{'corner':6s} {'interface':16s} {'figure':6s} {'clock':5s} {'ports':>5s} {'model':>7s} {'timer':>7s} "
              f"{'diff':>7s} {'largest':>7s} {'at':24s} verdict")
    print(header)
    details = [f"{'corner':6s} {'port':20s} {'figure':6s} {'clock':5s} {'edge':4s} {'model':>8s} {'timer':>8s} {'diff':>8s}"]
    unlisted = []
    failed_interfaces = 0
    layout_ports = set(figures["inputs"]) | set(figures["outputs"])
    compared_ports = set()
    interfaces = INTERFACES[arguments.mode]
    print(f"mode {arguments.mode}: {len(interfaces)} interfaces")
    for name, compared, required, members in interfaces:
        expected = "inputs" if compared[0] in INPUT else "outputs"
        ports = sorted(port for port in layout_ports if in_interface(port, members))
        compared_ports.update(ports)
        interface_problems = [f"{member} is missing from the layout" for member in members
                              if not any(in_interface(port, [member]) for port in ports)]
        interface_problems += [f"{port} is not an {expected[:-1]} on the layout" for port in ports
                               if port not in figures[expected]]
        ports = [port for port in ports if port in figures[expected]]
        results = compare_interface(ports, compared, required, figures, pins, arcs)
        failed = bool(interface_problems)
        for problem in interface_problems:
            print(f"FAIL {corner} {name}: {problem}")
        for figure in compared:
            rows, port_problems = results[figure]["rows"], results[figure]["problems"]
            if not rows and not port_problems and figure not in required:
                constants = results[figure]["constants"]
                state = f", {constants} ports constant in both" if constants else ""
                print(f"       {name}: no {figure} figure in the layout or the model{state}")
                continue
            unlisted += [f"FAIL {corner} {name} {figure}: {problem}" for problem in port_problems[LISTED_FAILURES:]]
            problems = port_problems[:LISTED_FAILURES]
            if len(port_problems) > LISTED_FAILURES:
                problems.append(f"{len(port_problems) - LISTED_FAILURES} more problems, listed in the details file")
            if not rows:
                problems.append("no figure compared")
            clocks = ",".join(sorted({row[1] for row in rows})) or "-"
            for port, clock, transition, model, timer in rows:
                details.append(f"{corner:6s} {port:20s} {figure:6s} {clock:5s} {transition:4s} "
                               f"{model:8.4f} {timer:8.4f} {model - timer:+8.4f}")
            worst = FIGURES[figure][2]
            worst_model = worst((row[3] for row in rows), default=float("nan"))
            worst_timer = worst((row[4] for row in rows), default=float("nan"))
            largest = max(rows, key=lambda row: abs(row[3] - row[4]), default=None)
            over = [row for row in rows if abs(row[3] - row[4]) > tolerance]
            over.sort(key=lambda row: -abs(row[3] - row[4]))
            problems += [f"{port} {transition}: model {model:.4f}, timer {timer:.4f}, difference {model - timer:+.4f} ns"
                         for port, clock, transition, model, timer in over[:LISTED_FAILURES]]
            if len(over) > LISTED_FAILURES:
                problems.append(f"{len(over) - LISTED_FAILURES} more figures over the tolerance")
            verdict = "FAIL" if problems else "PASS"
            failed = failed or bool(problems)
            at = f"{largest[0]} {largest[2]}" if largest else "-"
            difference = largest[3] - largest[4] if largest else float("nan")
            print(f"{corner:6s} {name:16s} {figure:6s} {clocks:5s} {len(ports):5d} {worst_model:7.3f} {worst_timer:7.3f} "
                  f"{worst_model - worst_timer:+7.3f} {difference:+7.3f} {at:24s} {verdict}")
            notes = []
            if figure == "hold" and rows:
                port, clock, transition, model, timer = max(rows, key=lambda row: row[4])
                notes.append(f"largest hold {timer:.3f} ns on the layout at {port} {transition}, {model:.3f} ns in the model")
            if results[figure]["untimed"]:
                notes.append(f"{results[figure]['untimed']} ports untimed in both")
            if results[figure]["constants"]:
                notes.append(f"{results[figure]['constants']} ports constant in both")
            if notes:
                print(f"       {name} {figure}: " + ", ".join(notes))
            for problem in problems:
                print(f"FAIL {corner} {name} {figure}: {problem}")
        failed_interfaces += failed
    left_out = sorted(layout_ports - compared_ports)
    if left_out:
        print(f"not compared: {' '.join(left_out)}")
    if figures["unclocked"]:
        ports = " ".join(sorted(set(figures["unclocked"])))
        print(f"not compared: {len(figures['unclocked'])} path ends with no capturing clock, from {ports}")
    if arguments.details:
        Path(arguments.details).write_text("\n".join(details + unlisted) + "\n")
    print(f"{corner}: {len(interfaces) - failed_interfaces} interfaces passed, {failed_interfaces} failed")
    return failed_interfaces + len(figures["unsupported"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--details")
    parser.add_argument("--mode", choices=sorted(INTERFACES), default="func",
                        help="the mode whose constraints the model and the figures were written from")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS)
    arguments = parser.parse_args()
    try:
        failed = check(arguments)
    except (CheckError, OSError) as error:
        print(f"FAIL cannot compare: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
