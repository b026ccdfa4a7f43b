#!/usr/bin/env python3
"""Compares a hardened level's Liberty view with flat timing of its layout at one corner."""

import argparse
import math
import re
import sys
from pathlib import Path

RELATIVE_LIMIT = 0.02
ABSOLUTE_LIMIT = 5.0  # ps

CONSTRAINT_TYPES = {
    "setup_rising": ("max", "^"), "setup_falling": ("max", "v"),
    "recovery_rising": ("max", "^"), "recovery_falling": ("max", "v"),
    "hold_rising": ("min", "^"), "hold_falling": ("min", "v"),
    "removal_rising": ("min", "^"), "removal_falling": ("min", "v"),
}
LAUNCH_TYPES = {"rising_edge": "^", "falling_edge": "v"}
INSERTION_TYPES = {"max_clock_tree_path": "max", "min_clock_tree_path": "min"}
UNCOMPARED_TYPES = {"min_pulse_width", "minimum_period"}

DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
CONSTRAINT_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
SLEW_TABLES = {"rise_transition", "fall_transition"}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense", "sdf_cond"}

EDGE_TRANSITION = {"^": "rise", "v": "fall"}
EDGE_NAME = {"^": "rising_edge", "v": "falling_edge"}
SIDE_NAME = {"max": "late", "min": "early"}
TIME_UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}


class Unreadable(Exception):
    pass


# Liberty reader

TOKEN = re.compile(r'(\s+)|(/\*.*?\*/)|(\\\r?\n)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"\\]+)', re.S)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1] if values else default


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        string, mark, word = match.group(4, 5, 6)
        if string is not None:
            tokens.append(("string", string[1:-1], line))
        elif mark is not None:
            tokens.append((mark, mark, line))
        elif word is not None:
            tokens.append(("word", word, line))
        line += match.group(0).count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read the view {path}: {error.strerror}") from None
    tokens = tokenize(text, path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: the file ends inside a group")
        token = tokens[position]
        if expected and token[0] not in expected:
            raise Unreadable(f"{path}:{token[2]}: expected {' or '.join(expected)}, found {token[1]!r}")
        position += 1
        return token

    def body(group):
        while True:
            token = take(("word", "}"))
            if token[0] == "}":
                return
            name, line = token[1], token[2]
            mark = take((":", "("))
            if mark[0] == ":":
                words = []
                while position < len(tokens) and tokens[position][0] != ";":
                    words.append(take(("word", "string"))[1])
                take((";",))
                if not words:
                    raise Unreadable(f"{path}:{line}: {name} has no value")
                group.attributes.setdefault(name, []).append(" ".join(words))
                continue
            args = []
            while True:
                token = take(("word", "string", ")", ","))
                if token[0] == ")":
                    break
                if token[0] != ",":
                    args.append(token[1])
            token = take((";", "{"))
            if token[0] == ";":
                group.complex.append((name, args, line))
            else:
                child = Group(name, args, line)
                body(child)
                group.groups.append(child)

    token = take(("word",))
    if token[1] != "library":
        raise Unreadable(f"{path}:{token[2]}: the file does not begin with a library group")
    take(("(",))
    name = take(("word", "string"))[1]
    take((")",))
    take(("{",))
    library = Group("library", [name], token[2])
    body(library)
    if position != len(tokens):
        raise Unreadable(f"{path}:{tokens[position][2]}: text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]
    except ValueError:
        raise Unreadable(f"{where}: not a list of numbers: {text!r}") from None


def unit_scale(text, units, where):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise Unreadable(f"{where}: unit {text!r} is not read by the check")
    return float(match.group(1)) * units[match.group(2).lower()]


class Table:
    def __init__(self, group, templates, path):
        where = f"{path}:{group.line}"
        self.line = group.line
        name = group.args[0] if group.args else "scalar"
        indices = {}
        values = None
        for attribute, args, line in group.complex:
            if attribute in ("index_1", "index_2"):
                indices[attribute] = numbers(",".join(args), f"{path}:{line}")
            elif attribute == "values":
                values = [numbers(row, f"{path}:{line}") for row in args]
            else:
                raise Unreadable(f"{path}:{line}: {attribute} in a table is not read by the check")
        if group.attributes or group.groups:
            raise Unreadable(f"{where}: table {group.kind} holds more than indices and values")
        if values is None:
            raise Unreadable(f"{where}: table {group.kind} has no values")
        if name == "scalar":
            self.variables = []
        elif name in templates:
            self.variables, template_indices = templates[name]
            indices = {**template_indices, **indices}
        else:
            raise Unreadable(f"{where}: table template {name} is not defined")
        self.indices = [indices.get(f"index_{number}") for number in range(1, len(self.variables) + 1)]
        if any(index is None for index in self.indices):
            raise Unreadable(f"{where}: table {group.kind} lacks an index")
        shape = [len(index) for index in self.indices]
        if not shape:
            ok = len(values) == 1 and len(values[0]) == 1
        elif len(shape) == 1:
            ok = len(values) == 1 and len(values[0]) == shape[0]
        else:
            ok = len(values) == shape[0] and all(len(row) == shape[1] for row in values)
        if not ok:
            raise Unreadable(f"{where}: table {group.kind} does not fit its indices {shape}")
        self.values = values

    def lookup(self, inputs):
        if not self.variables:
            return self.values[0][0]
        points = []
        for variable in self.variables:
            if variable not in inputs:
                raise Unreadable(f"table variable {variable} is not read by the check")
            points.append(inputs[variable])
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], points[0])
        column = [interpolate(self.indices[1], row, points[1]) for row in self.values]
        return interpolate(self.indices[0], column, points[0])


# linear between the two nearest points, and on past the ends as the timer does
def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = 1
    while upper < len(index) - 1 and point > index[upper]:
        upper += 1
    low, high = index[upper - 1], index[upper]
    fraction = (point - low) / (high - low)
    return values[upper - 1] + fraction * (values[upper] - values[upper - 1])


class Arc:
    def __init__(self, pin, related, kind, side, edge, transition, table, detail):
        self.pin = pin
        self.related = related
        self.kind = kind
        self.side = side
        self.edge = edge
        self.transition = transition
        self.table = table
        self.detail = detail

    @property
    def name(self):
        if self.kind == "insertion":
            return f"clock tree {SIDE_NAME[self.side]} {self.transition}"
        return f"{self.related} {self.detail} {SIDE_NAME[self.side]} {self.transition}"


class View:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        self.time_scale = unit_scale(library.attribute("time_unit", "1ns").strip('"'), TIME_UNITS, path)
        load_units = [args for name, args, line in library.complex if name == "capacitive_load_unit"]
        if len(load_units) != 1 or len(load_units[0]) != 2:
            raise Unreadable(f"{path}: no single capacitive_load_unit")
        self.capacitance_scale = unit_scale("".join(load_units[0]), CAPACITANCE_UNITS, path)
        templates = {}
        cells = []
        for group in library.groups:
            if group.kind == "lu_table_template":
                variables = [group.attribute(f"variable_{number}") for number in (1, 2, 3)]
                variables = [variable for variable in variables if variable]
                if len(variables) > 2:
                    raise Unreadable(f"{path}:{group.line}: template {group.args[0]} has more than two variables")
                indices = {name: numbers(",".join(args), f"{path}:{line}") for name, args, line in group.complex}
                templates[group.args[0]] = (variables, indices)
            elif group.kind == "cell":
                cells.append(group)
            elif group.kind != "type":
                raise Unreadable(f"{path}:{group.line}: group {group.kind} is not read by the check")
        if len(cells) != 1:
            raise Unreadable(f"{path}: {len(cells)} cells, where the view of a level has one")
        self.cell = cells[0].args[0]
        self.pins = {}
        self.arcs = []
        self.uncompared = []
        self.slew_tables = 0
        for group in cells[0].groups:
            if group.kind == "pin":
                self.read_pin(group, templates)
            elif group.kind in ("bus", "bundle"):
                for member in group.groups:
                    if member.kind != "pin":
                        raise Unreadable(f"{path}:{member.line}: group {member.kind} in a {group.kind} "
                                         "is not read by the check")
                    self.read_pin(member, templates)
            elif group.kind != "pg_pin":
                raise Unreadable(f"{path}:{group.line}: group {group.kind} in the cell is not read by the check")

    def read_pin(self, group, templates):
        for name in group.args:
            self.pins[name] = group.attribute("direction", "")
        timings = []
        for timing in group.groups:
            if timing.kind != "timing":
                raise Unreadable(f"{self.path}:{timing.line}: group {timing.kind} in pin {group.args[0]} "
                                 "is not read by the check")
            unknown = set(timing.attributes) - TIMING_ATTRIBUTES
            if unknown or timing.complex:
                names = sorted(unknown) + [name for name, args, line in timing.complex]
                raise Unreadable(f"{self.path}:{timing.line}: {', '.join(names)} in a timing group of {group.args[0]} "
                                 "is not read by the check")
            timings.append(timing)

        # the view writer keeps an arc's early figures in a copy marked with an sdf_cond
        copies = {}
        for timing in timings:
            key = (timing.attribute("related_pin", ""), timing.attribute("timing_type", "combinational"))
            copies.setdefault(key, []).append(timing)
        for (related, kind), groups in copies.items():
            if kind in LAUNCH_TYPES or kind == "combinational":
                marked = [timing for timing in groups if timing.attribute("sdf_cond")]
                plain = [timing for timing in groups if not timing.attribute("sdf_cond")]
                if len(groups) == 1:
                    sides = [(groups[0], ("max", "min"))]
                elif len(marked) == 1 and len(plain) == 1:
                    sides = [(plain[0], ("max",)), (marked[0], ("min",))]
                else:
                    raise Unreadable(f"{self.path}:{groups[0].line}: {len(groups)} {kind} groups of "
                                     f"{group.args[0]} from {related}")
            else:
                if len(groups) != 1:
                    raise Unreadable(f"{self.path}:{groups[1].line}: {len(groups)} {kind} groups of "
                                     f"{group.args[0]} from {related}")
                sides = [(groups[0], None)]
            for timing, timing_sides in sides:
                for pin in group.args:
                    self.read_timing(pin, timing, kind, timing_sides, templates)

    def read_timing(self, pin, timing, kind, sides, templates):
        related_pins = timing.attribute("related_pin", "").split()
        sense = timing.attribute("timing_sense", "")
        tables = {}
        for table in timing.groups:
            if table.kind in DELAY_TABLES or table.kind in CONSTRAINT_TABLES or table.kind in SLEW_TABLES:
                tables[table.kind] = Table(table, templates, self.path)
                self.slew_tables += table.kind in SLEW_TABLES
            else:
                raise Unreadable(f"{self.path}:{table.line}: group {table.kind} in a timing group of {pin} "
                                 "is not read by the check")
        where = f"{self.path}:{timing.line}"
        if kind in UNCOMPARED_TYPES:
            self.uncompared.append((pin, kind))
            return
        count = len(self.arcs)
        if kind in INSERTION_TYPES:
            for table_name, transition in DELAY_TABLES.items():
                if table_name in tables:
                    edge = "^" if transition == "rise" else "v"
                    self.arcs.append(Arc(pin, pin, "insertion", INSERTION_TYPES[kind], edge, transition,
                                         tables[table_name], kind))
            related_pins = []
        elif not related_pins:
            raise Unreadable(f"{where}: {kind} arc of {pin} names no related pin")
        for related in related_pins:
            if kind in CONSTRAINT_TYPES:
                side, edge = CONSTRAINT_TYPES[kind]
                for table_name, transition in CONSTRAINT_TABLES.items():
                    if table_name in tables:
                        self.arcs.append(Arc(pin, related, "constraint", side, edge, transition,
                                             tables[table_name], kind))
            elif kind in LAUNCH_TYPES:
                for side in sides:
                    for table_name, transition in DELAY_TABLES.items():
                        if table_name in tables:
                            self.arcs.append(Arc(pin, related, "launch", side, LAUNCH_TYPES[kind], transition,
                                                 tables[table_name], kind))
            elif kind == "combinational":
                if sense not in ("positive_unate", "negative_unate", "non_unate"):
                    raise Unreadable(f"{where}: combinational arc of {pin} with timing_sense {sense!r}")
                for side in sides:
                    for table_name, transition in DELAY_TABLES.items():
                        if table_name in tables:
                            self.arcs.append(Arc(pin, related, "combinational", side, sense, transition,
                                                 tables[table_name], f"combinational {sense}"))
            else:
                raise Unreadable(f"{where}: timing_type {kind} of {pin} is not read by the check")
        if len(self.arcs) == count:
            raise Unreadable(f"{where}: {kind} arc of {pin} has no table that the check compares")


# flat session

FLAT_ROWS = {"level": 1, "corner": 1, "units": 2, "library": 1, "netlist": 1, "parasitics": None, "constraints": 1,
             "clock": 6, "port": 7, "arrival": 8, "insertion": 5, "check": 12, "through": 6, "unclocked": 4}


def value(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: not a number: {text!r}") from None


class Flat:
    def __init__(self, path):
        self.path = path
        if not Path(path).is_file():
            raise Unreadable(f"missing flat timing {path}")
        rows = [line.split("\t") for line in Path(path).read_text().splitlines() if line.strip()]
        if not rows or rows[-1] != ["end"]:
            raise Unreadable(f"{path} ends early (no end row), so the timing session did not finish")
        self.fields = {}
        for number, row in enumerate(rows[:-1], 1):
            if row[0] not in FLAT_ROWS:
                raise Unreadable(f"{path}:{number}: unknown row {row[0]!r}")
            if FLAT_ROWS[row[0]] is not None and len(row) - 1 != FLAT_ROWS[row[0]]:
                raise Unreadable(f"{path}:{number}: {row[0]} row with {len(row) - 1} fields")
            self.fields.setdefault(row[0], []).append((f"{path}:{number}", row[1:]))
        for key in ("level", "corner", "units"):
            if key not in self.fields:
                raise Unreadable(f"{path} has no {key} row")
        self.level = self.fields["level"][0][1][0]
        self.corner = self.fields["corner"][0][1][0]
        where, (time_unit, capacitance_unit) = self.fields["units"][0]
        self.to_ps = value(time_unit, where) / 1e-12
        self.to_femtofarads = value(capacitance_unit, where) / 1e-15

        self.clocks = {}
        self.clock_ports = {}
        for where, (name, sources, rise, fall, generated, origins) in self.fields.get("clock", []):
            sources = [source for source in sources.split(",") if source]
            self.clocks[name] = {"sources": sources, "generated": generated == "1",
                                 "origins": [origin for origin in origins.split(",") if origin]}
            for source in sources:
                self.clock_ports.setdefault(source, []).append(name)

        self.ports = {}
        for where, (name, direction, *figures) in self.fields.get("port", []):
            max_rise, max_fall, min_rise, min_fall, load = (value(figure, where) for figure in figures)
            self.ports[name] = {"direction": direction, "load": load * self.to_femtofarads,
                                ("max", "rise"): max_rise * self.to_ps, ("max", "fall"): max_fall * self.to_ps,
                                ("min", "rise"): min_rise * self.to_ps, ("min", "fall"): min_fall * self.to_ps}

        # figures by pin and clock port, the largest of several ends
        self.checks = {}
        for where, (pin, clock, edge, side, transition, figure, required, reference, clock_delay, latency, kind,
                    endpoint) in self.fields.get("check", []):
            record = {"value": value(figure, where) * self.to_ps, "required": value(required, where) * self.to_ps,
                      "clock_delay": value(clock_delay, where) * self.to_ps,
                      "latency": value(latency, where) * self.to_ps, "kind": kind, "endpoint": endpoint}
            for port in self.clock_sources(clock, where):
                key = (pin, port, edge, side, transition)
                if key not in self.checks or record["value"] > self.checks[key]["value"]:
                    self.checks[key] = record

        # a generated clock defined on an output stands for the arc from the port of its master
        self.arrivals = {}
        self.generated = {}
        self.unmapped = []
        for where, (pin, clock, edge, transition, early, late, *absolute) in self.fields.get("arrival", []):
            times = (value(early, where) * self.to_ps, value(late, where) * self.to_ps)
            if self.clocks.get(clock, {}).get("generated"):
                if pin in self.clocks[clock]["sources"] and self.clocks[clock]["origins"]:
                    for origin in self.clocks[clock]["origins"]:
                        merge(self.generated, (pin, origin, transition), times)
                else:
                    self.unmapped.append((pin, clock, edge, transition))
                continue
            for port in self.clock_sources(clock, where):
                merge(self.arrivals, (pin, port, edge, transition), times)

        self.insertions = {}
        self.sinks = {}
        for where, (clock, edge, early, late, sinks) in self.fields.get("insertion", []):
            times = (value(early, where) * self.to_ps, value(late, where) * self.to_ps)
            for port in self.clock_sources(clock, where):
                merge(self.insertions, (port, edge), times)
                self.sinks[(port, edge)] = self.sinks.get((port, edge), 0) + int(value(sinks, where))

        self.throughs = {}
        for where, (start, end, side, transition, end_edge, delay) in self.fields.get("through", []):
            key = (start, end, side, EDGE_TRANSITION.get(end_edge, end_edge))
            delay = value(delay, where) * self.to_ps
            pick = max if side == "max" else min
            self.throughs[key] = pick(delay, self.throughs.get(key, delay))
        self.unclocked = [row for where, row in self.fields.get("unclocked", [])]

    def clock_sources(self, clock, where):
        if clock not in self.clocks:
            raise Unreadable(f"{where}: clock {clock} is not listed")
        return self.clocks[clock]["sources"]

    def port(self, name):
        if name not in self.ports:
            raise KeyError(name)
        return self.ports[name]

    def slew(self, name, side, transition):
        return self.port(name)[(side, transition)]

    def load(self, name):
        return self.port(name)["load"]


def merge(found, key, times):
    if key in found:
        times = (min(found[key][0], times[0]), max(found[key][1], times[1]))
    found[key] = times


# comparison

class Result:
    def __init__(self, pin, arc, view, flat, note=""):
        self.pin = pin
        self.arc = arc
        self.view = view
        self.flat = flat
        self.note = note
        if view is None or flat is None:
            self.difference = None
            self.limit = None
            self.passed = False
        else:
            self.difference = view - flat
            self.limit = max(RELATIVE_LIMIT * abs(flat), ABSOLUTE_LIMIT)
            self.passed = abs(self.difference) <= self.limit

    @property
    def badness(self):
        if self.difference is None:
            return math.inf
        return abs(self.difference) / self.limit


def input_edges(sense, transition):
    if sense == "positive_unate":
        return ["^" if transition == "rise" else "v"]
    if sense == "negative_unate":
        return ["v" if transition == "rise" else "^"]
    return ["^", "v"]


def side_time(times, side):
    return times[1] if side == "max" else times[0]


def flat_figure(arc, flat, used):
    """The flat figure for the arc, the flat values of the table's variables, and a note."""
    note = ""
    figure = None
    if arc.kind == "constraint":
        key = (arc.pin, arc.related, arc.edge, arc.side, arc.transition)
        inputs = {"related_pin_transition": flat.slew(arc.related, arc.side, EDGE_TRANSITION[arc.edge]),
                  "constrained_pin_transition": flat.slew(arc.pin, arc.side, arc.transition)}
        record = flat.checks.get(key)
        if record:
            used.add(("check",) + key)
            figure = record["value"]
            note = f"required {record['required']:.1f} at the pin, {record['kind']} at {record['endpoint']}"
            # a Liberty check counts from the clock at the pin and cannot leave the clock latency out, as a bound
            # with -ignore_clock_latency does; such a pin is compared with the latency taken back, and the bound
            # itself is held by the flat timing across the levels
            if record["kind"] == "bound" and record["clock_delay"] == 0 and record["latency"] > 0:
                note += (f"; compared with the {record['latency']:.1f} ps of clock latency that the bound leaves out "
                         f"taken back, from {figure:.1f}")
                figure -= record["latency"]
    elif arc.kind == "launch":
        key = (arc.pin, arc.related, arc.edge, arc.transition)
        inputs = {"input_net_transition": flat.slew(arc.related, arc.side, EDGE_TRANSITION[arc.edge]),
                  "total_output_net_capacitance": flat.load(arc.pin)}
        if key in flat.arrivals:
            used.add(("arrival",) + key + (arc.side,))
            figure = side_time(flat.arrivals[key], arc.side)
    elif arc.kind == "combinational":
        edges = input_edges(arc.edge, arc.transition)
        pick = max if arc.side == "max" else min
        inputs = {"input_net_transition": pick(flat.slew(arc.related, arc.side, EDGE_TRANSITION[edge])
                                               for edge in edges),
                  "total_output_net_capacitance": flat.load(arc.pin)}
        generated = (arc.pin, arc.related, arc.transition)
        if generated in flat.generated:
            used.add(("generated",) + generated + (arc.side,))
            figure = side_time(flat.generated[generated], arc.side)
            note = "through the generated clock at the pin"
        elif arc.related in flat.clock_ports:
            figures = []
            for edge in edges:
                key = (arc.pin, arc.related, edge, arc.transition)
                if key in flat.arrivals:
                    used.add(("arrival",) + key + (arc.side,))
                    figures.append(side_time(flat.arrivals[key], arc.side))
            figure = pick(figures) if figures else None
        else:
            key = (arc.related, arc.pin, arc.side, arc.transition)
            if key in flat.throughs:
                used.add(("through",) + key)
                figure = flat.throughs[key]
    else:
        key = (arc.pin, arc.edge)
        inputs = {"input_net_transition": flat.slew(arc.pin, arc.side, arc.transition)}
        if key in flat.insertions:
            used.add(("insertion",) + key + (arc.side,))
            figure = side_time(flat.insertions[key], arc.side)
            note = f"over {flat.sinks[key]} register clock pins"
    return figure, inputs, note


def compare(view, flat):
    results = []
    used = set()
    for arc in view.arcs:
        try:
            figure, inputs, note = flat_figure(arc, flat, used)
        except KeyError as missing:
            results.append(Result(arc.pin, arc.name, None, None, f"port {missing.args[0]} is not in the flat design"))
            continue
        scales = {variable: 1e-15 / view.capacitance_scale if variable == "total_output_net_capacitance"
                  else 1e-12 / view.time_scale for variable in inputs}
        try:
            view_figure = arc.table.lookup({variable: inputs[variable] * scales[variable] for variable in inputs})
        except Unreadable as error:
            raise Unreadable(f"{view.path}:{arc.table.line}: {error}") from None
        results.append(Result(arc.pin, arc.name, view_figure * view.time_scale / 1e-12, figure,
                              note if figure is not None else "no flat path"))

    # flat paths that the view does not carry
    for (pin, port, edge, side, transition), record in flat.checks.items():
        if ("check", pin, port, edge, side, transition) not in used:
            results.append(Result(pin, f"{port} {record['kind']} {SIDE_NAME[side]} {transition}", None,
                                  record["value"], f"no view arc for the path to {record['endpoint']}"))
    for side in ("max", "min"):
        for (pin, port, edge, transition), times in flat.arrivals.items():
            if ("arrival", pin, port, edge, transition, side) not in used:
                results.append(Result(pin, f"{port} {EDGE_NAME[edge]} {SIDE_NAME[side]} {transition}", None,
                                      side_time(times, side), "no view arc for this arrival"))
        for (pin, port, transition), times in flat.generated.items():
            if ("generated", pin, port, transition, side) not in used:
                results.append(Result(pin, f"{port} generated clock {SIDE_NAME[side]} {transition}", None,
                                      side_time(times, side), "no view arc for this clock output"))
        for (port, edge), times in flat.insertions.items():
            if ("insertion", port, edge, side) not in used:
                results.append(Result(port, f"clock tree {SIDE_NAME[side]} {EDGE_TRANSITION[edge]}", None,
                                      side_time(times, side), "no view arc for this clock insertion"))
    for (start, end, side, transition), delay in flat.throughs.items():
        if ("through", start, end, side, transition) not in used:
            results.append(Result(end, f"{start} combinational {SIDE_NAME[side]} {transition}", None, delay,
                                  "no view arc for this path"))
    for pin, clock, edge, transition in flat.unmapped:
        results.append(Result(pin, f"{clock} {EDGE_NAME[edge]} {transition}", None, None,
                              "arrival of a generated clock that the check cannot trace to a port"))
    for pin, endpoint, side, transition in flat.unclocked:
        results.append(Result(pin, f"{SIDE_NAME[side]} {transition}", None, None,
                              f"path to {endpoint} with no capture clock"))
    return results


# report

def ps(amount, sign=False):
    if amount is None:
        return "-"
    return f"{amount:+.1f}" if sign else f"{amount:.1f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip()
            for line in [header, ["-" * width for width in widths], *rows]]


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def kind_of(result):
    if result.arc.startswith("clock tree"):
        return "clock tree"
    return " ".join(result.arc.split()[1:-2])


def pin_line(results):
    worst = max(results, key=lambda result: result.badness)
    failing = [result for result in results if not result.passed]
    if worst.difference is None:
        text = f"{worst.arc}: {worst.note}"
        if worst.view is not None:
            text += f" (view {ps(worst.view)} ps)"
        elif worst.flat is not None:
            text += f" (flat {ps(worst.flat)} ps)"
    else:
        text = (f"{worst.arc}: view {ps(worst.view)} ps, flat {ps(worst.flat)} ps, off by "
                f"{ps(worst.difference, True)} ps (limit {ps(worst.limit)})")
        if worst.note:
            text += f"; {worst.note}"
    if len(failing) > 1:
        text += f"; {len(failing) - 1} more arcs fail"
    return f"FAIL {worst.pin}  {text}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="Liberty view of the level at the corner")
    parser.add_argument("--flat", required=True, help="figures of the flat timing session")
    parser.add_argument("--report", required=True, help="report file to write")
    arguments = parser.parse_args()
    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)

    try:
        flat = Flat(arguments.flat)
        view = View(arguments.view)
        if view.cell != flat.level:
            raise Unreadable(f"the view is of {view.cell}, the flat timing of {flat.level}")
        results = compare(view, flat)
    except Unreadable as error:
        message = f"view check: {error}"
        report.write_text(f"{message}\nview check: FAIL, the check could not run\n")
        print(message)
        print("view check: FAIL, the check could not run")
        return 2

    by_pin = {}
    for result in results:
        by_pin.setdefault(result.pin, []).append(result)
    failing_pins = [pin for pin, pin_results in by_pin.items() if not all(result.passed for result in pin_results)]
    compared = [result for result in results if result.difference is not None]
    worst = max(compared, key=lambda result: abs(result.difference)) if compared else None
    passed = not failing_pins and bool(compared)
    name = f"{flat.level} {flat.corner}"

    lines = [f"view check of {view.cell} at {flat.corner}", "",
             f"view: {arguments.view}", f"flat timing: {arguments.flat}"]
    for key in ("netlist", "parasitics", "constraints"):
        lines += [f"{key}: {' '.join(row)}" for where, row in flat.fields.get(key, [])]
    lines += ["", f"A figure fails beyond {RELATIVE_LIMIT:.0%} of the flat figure or {ABSOLUTE_LIMIT:.0f} ps, "
              "whichever is larger.",
              "Delays are compared with flat delays taken without the constraints' derates, since the level that",
              "reads the view derates them itself. Setup and hold figures are compared with the derates in place.", ""]
    summary = [f"pins compared: {len({result.pin for result in compared})} of {len(view.pins)} in the view, "
               f"arcs compared: {len(compared)}"]
    if worst:
        summary.append(f"worst difference: {ps(worst.difference, True)} ps at {worst.pin} ({worst.arc}, "
                       f"view {ps(worst.view)}, flat {ps(worst.flat)})")
    summary.append(f"pins failing: {len(failing_pins)}")
    if view.uncompared or view.slew_tables:
        kinds = sorted({kind for pin, kind in view.uncompared})
        summary.append(f"not compared: {len(view.uncompared)} arcs of {', '.join(kinds)}, "
                       f"{view.slew_tables} output slew tables")
    verdict = f"view check {name}: {'PASS' if passed else 'FAIL'}"
    fail_lines = [pin_line(by_pin[pin]) for pin in sorted(failing_pins, key=natural)]
    if not compared:
        fail_lines.append("FAIL no arc of the view could be compared")
    lines += summary + [verdict, ""] + fail_lines
    kinds = {}
    for result in compared:
        kinds.setdefault(kind_of(result), []).append(result)
    rows = []
    for kind, kind_results in sorted(kinds.items()):
        low = min(kind_results, key=lambda result: result.difference)
        high = max(kind_results, key=lambda result: result.difference)
        rows.append([kind, len(kind_results), ps(low.difference, True), ps(high.difference, True),
                     sum(not result.passed for result in kind_results)])
    lines += ["", *table(["arcs", "compared", "lowest difference", "highest difference", "failing"], rows)]
    rows = [[result.pin, result.arc, ps(result.view), ps(result.flat), ps(result.difference, True), ps(result.limit),
             "pass" if result.passed else "FAIL", result.note]
            for result in sorted(results, key=lambda result: (natural(result.pin), result.arc))]
    lines += ["", *table(["pin", "arc", "view", "flat", "difference", "limit", "verdict", "note"], rows)]
    report.write_text("\n".join(lines) + "\n")

    for line in fail_lines:
        print(line)
    for line in summary:
        print(f"view check {name}: {line}")
    print(verdict)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
