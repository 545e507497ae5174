#!/usr/bin/env python3
# ==============================================================================
# liberty_table.py              timing model figures of the hand-off views
# ==============================================================================

import argparse
import os
import re
import sys

EPSILON = 1e-9


class ViewError(Exception):
    pass


# ------------------------------------------------------------------------------
# Ports of the interface specification
# ------------------------------------------------------------------------------

def interface_ports():
    """Port name to (direction, width, kind, group)."""
    ports = {
        "clk":        ("input", 1, "clock", "clocks"),
        "ring_clk":   ("input", 1, "clock", "clocks"),
        "rst_n":      ("input", 1, "reset", "resets"),
        "ring_rst_n": ("input", 1, "reset", "resets"),
    }
    streams = {
        "pix_enc": {"tdata": ("input", 128), "tvalid": ("input", 1), "tlast": ("input", 1),
                    "tuser": ("input", 1), "tready": ("output", 1)},
        "lnk_enc": {"tdata": ("output", 128), "tvalid": ("output", 1), "tlast": ("output", 1),
                    "tuser": ("output", 1), "tready": ("input", 1)},
        "lnk_dec": {"tdata": ("input", 128), "tvalid": ("input", 1), "tlast": ("input", 1),
                    "tuser": ("input", 1), "tready": ("output", 1)},
        "pix_dec": {"tdata": ("output", 128), "tvalid": ("output", 1), "tlast": ("output", 1),
                    "tuser": ("output", 1), "underrun": ("output", 1)},
    }
    for prefix, signals in streams.items():
        for lane in (0, 1):
            for signal, (direction, width) in signals.items():
                ports[f"{prefix}{lane}_{signal}"] = (direction, width, "data", f"{prefix}{lane}_*")
    for signal in ("sdata", "shift", "capture", "update"):
        ports[f"ring_in_{signal}"] = ("input", 1, "data", "ring_in_*")
        ports[f"ring_out_{signal}"] = ("output", 1, "data", "ring_out_*")

    # scan_en is held by case analysis in every mode, so it may have no arc.
    ports["scan_en"] = ("input", 1, "static", "scan_*")
    ports["scan_in"] = ("input", 16, "data", "scan_*")
    ports["scan_out"] = ("output", 16, "data", "scan_*")
    ports["scan_ring_in"] = ("input", 1, "data", "scan_*")
    ports["scan_ring_out"] = ("output", 1, "data", "scan_*")
    return ports


PORTS = interface_ports()
GROUP_ORDER = [group for group in dict.fromkeys(port[3] for port in PORTS.values())
               if group not in ("clocks", "resets")] + ["resets"]
CLOCKS = [name for name, port in PORTS.items() if port[2] == "clock"]


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')
COMMENT = re.compile(r"/\*.*?\*/", re.DOTALL)
PUNCTUATION = set("(){}:;,")


class Group:
    __slots__ = ("kind", "args", "attributes", "complex", "groups", "start")

    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []
        self.start = start

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="utf-8", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise ViewError(f"{path}: {error.strerror}")
        if not text.strip():
            raise ViewError(f"{path}: the view is empty")

        # Comments become blanks of the same length, so positions keep their lines
        text = COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)
        if "/*" in text:
            raise ViewError(f"{path}:{text.count(chr(10), 0, text.index('/*')) + 1}: unclosed comment")
        text = re.sub(r"\\(\r?\n)", r" \1", text)
        self.text = text
        self.tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)]
        self.position = 0

    def fail(self, message, index=None):
        index = self.position if index is None else index
        offset = self.tokens[index][1] if index < len(self.tokens) else len(self.text)
        raise ViewError(f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}: {message}")

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file" + (f", expected '{expected}'" if expected else ""))
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    @staticmethod
    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def arguments(self):
        self.take("(")
        args = []
        words = []
        while self.peek() != ")":
            token = self.take()
            if token == ",":
                args.append(" ".join(words))
                words = []
            elif token in PUNCTUATION:
                self.fail(f"unexpected '{token}' in an argument list", self.position - 1)
            else:
                words.append(self.unquote(token))
        self.take(")")
        if words or args:
            args.append(" ".join(words))
        return args

    def statement(self, parent):
        start = self.position
        name = self.take()
        if name in PUNCTUATION:
            self.fail(f"unexpected '{name}'", start)
        token = self.peek()
        if token == ":":
            self.take(":")
            words = []
            while self.peek() != ";":
                if self.peek() in (None, "{", "}"):
                    self.fail(f"attribute '{name}' is not closed by ';'", start)
                words.append(self.unquote(self.take()))
            self.take(";")
            parent.attributes[name] = " ".join(words)
        elif token == "(":
            args = self.arguments()
            if self.peek() == "{":
                group = Group(name, args, start)
                self.take("{")
                while self.peek() != "}":
                    if self.peek() is None:
                        self.fail(f"group '{name}' is not closed", start)
                    self.statement(group)
                self.take("}")
                parent.groups.append(group)
            else:
                if self.peek() == ";":
                    self.take(";")
                parent.complex.setdefault(name, []).append(args)
        else:
            self.fail(f"expected ':' or '(' after '{name}'", start)

    def library(self):
        root = Group("", [], 0)
        while self.peek() is not None:
            self.statement(root)
        libraries = root.children("library")
        if len(libraries) != 1 or root.attributes or root.complex or len(root.groups) != 1:
            raise ViewError(f"{self.path}: expected exactly one library group")
        return libraries[0]


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def numbers(text, reader, group):
    try:
        return [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        reader.fail(f"a value of table '{group.kind}' is not a number: '{text}'", group.start)


def interpolate(index, values, x, reader, group, variable):
    if len(index) == 1:
        return values[0]
    if any(second <= first for first, second in zip(index, index[1:])):
        reader.fail(f"index of '{variable}' in table '{group.kind}' does not rise", group.start)
    if x < index[0] - EPSILON or x > index[-1] + EPSILON:
        reader.fail(f"{variable} {x:g} lies outside the index {index[0]:g} to {index[-1]:g} "
                    f"of table '{group.kind}'", group.start)
    for k in range(len(index) - 1):
        if x <= index[k + 1] + EPSILON:
            weight = (x - index[k]) / (index[k + 1] - index[k])
            return values[k] + weight * (values[k + 1] - values[k])
    return values[-1]


def table_value(group, view, point):
    """Value of a lookup table at the reading point, in library units."""
    reader = view.reader
    values = group.complex.get("values")
    if not values or len(values) != 1:
        reader.fail(f"table '{group.kind}' has no single values attribute", group.start)
    rows = [numbers(text, reader, group) for text in values[0]]
    name = group.args[0] if group.args else ""
    if name == "scalar":
        flat = [value for row in rows for value in row]
        if len(flat) != 1:
            reader.fail(f"scalar table '{group.kind}' holds {len(flat)} values", group.start)
        return flat[0]

    template = view.templates.get(name)
    if template is None:
        reader.fail(f"table '{group.kind}' names no known template ('{name}')", group.start)
    variables = []
    for number in (1, 2, 3):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        source = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
        if not source or len(source[-1]) != 1:
            reader.fail(f"table '{group.kind}' has no index_{number}", group.start)
        if variable not in point:
            reader.fail(f"table '{group.kind}' varies with {variable}, which this script does not read",
                        group.start)
        variables.append((variable, numbers(source[-1][0], reader, group)))
    if not variables:
        reader.fail(f"template '{name}' has no variable_1", template.start)
    if len(variables) > 2:
        reader.fail(f"table '{group.kind}' has three dimensions, which this script does not read", group.start)

    (first, first_index), *rest = variables
    if not rest:
        flat = [value for row in rows for value in row]
        if len(flat) != len(first_index):
            reader.fail(f"table '{group.kind}' holds {len(flat)} values for an index of {len(first_index)}",
                        group.start)
        return interpolate(first_index, flat, point[first], reader, group, first)
    second, second_index = rest[0]
    if len(rows) != len(first_index) or any(len(row) != len(second_index) for row in rows):
        reader.fail(f"table '{group.kind}' is not {len(first_index)} rows of {len(second_index)} values",
                    group.start)
    column = [interpolate(second_index, row, point[second], reader, group, second) for row in rows]
    return interpolate(first_index, column, point[first], reader, group, first)


# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

ARC_KINDS = {
    "setup_rising": "setup", "setup_falling": "setup", "recovery_rising": "setup", "recovery_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold", "removal_rising": "hold", "removal_falling": "hold",
    "rising_edge": "output", "falling_edge": "output",
    "max_clock_tree_path": "insertion_max", "min_clock_tree_path": "insertion_min",
    "minimum_period": "period", "min_pulse_width": "pulse",
}
ARC_TABLES = {
    "setup": ("rise_constraint", "fall_constraint"),
    "hold": ("rise_constraint", "fall_constraint"),
    "output": ("cell_rise", "cell_fall"),
    "insertion_max": ("cell_rise", "cell_fall"),
    "insertion_min": ("cell_rise", "cell_fall"),
    "period": ("rise_constraint", "fall_constraint"),
    "pulse": ("rise_constraint", "fall_constraint"),
}
TRANSITION_TABLES = ("rise_transition", "fall_transition")
UNITS_TIME = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
UNITS_CAPACITANCE = {"ff": 1.0, "pf": 1000.0}


class View:
    def __init__(self, corner, path, cell_name, reading):
        self.corner = corner
        self.path = path
        self.reader = Reader(path)
        library = self.reader.library()
        self.library = library.args[0] if library.args else ""

        # Units
        time_unit = library.attributes.get("time_unit", "").replace(" ", "").lower()
        if time_unit not in UNITS_TIME:
            raise ViewError(f"{path}: time_unit '{time_unit}' is not read by this script")
        self.time_scale = UNITS_TIME[time_unit]
        load_unit = library.complex.get("capacitive_load_unit")
        if not load_unit or len(load_unit[-1]) != 2 or load_unit[-1][1].lower() not in UNITS_CAPACITANCE:
            raise ViewError(f"{path}: no capacitive_load_unit in fF or pF")
        try:
            self.capacitance_scale = float(load_unit[-1][0]) * UNITS_CAPACITANCE[load_unit[-1][1].lower()]
        except ValueError:
            raise ViewError(f"{path}: capacitive_load_unit '{load_unit[-1][0]}' is not a number")
        self.voltage = library.attributes.get("nom_voltage", "none")
        self.temperature = library.attributes.get("nom_temperature", "none")

        self.templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
        cells = [group for group in library.children("cell") if group.args and group.args[0] == cell_name]
        if len(cells) != 1:
            raise ViewError(f"{path}: no cell '{cell_name}'")
        self.cell = cells[0]

        clock_transition = reading["clock_transition"] / self.time_scale
        self.point = {
            "related_pin_transition": clock_transition,
            "constrained_pin_transition": reading["input_transition"] / self.time_scale,
            "input_net_transition": clock_transition,
            "total_output_net_capacitance": reading["load"] / self.capacitance_scale,
        }
        self.pins = self.read_pins()

    # Pins
    def read_pins(self):
        pins = {}

        def add(group, bus):
            direction = group.attributes.get("direction") or (bus.attributes.get("direction") if bus else None)
            for name in group.args:
                if name in pins:
                    self.reader.fail(f"pin '{name}' is given twice", group.start)
                pins[name] = (direction, group)

        for group in self.cell.groups:
            if group.kind == "pin":
                add(group, None)
            elif group.kind == "bus":
                bits = group.children("pin")
                if not bits:
                    self.reader.fail(f"bus '{group.args[0] if group.args else ''}' has no bit pins, "
                                     f"which this script needs", group.start)
                for bit in bits:
                    add(bit, group)

        found = {}
        for name, (direction, group) in pins.items():
            match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", name)
            base = match.group(1) if match else name
            if not match or base not in PORTS:
                self.reader.fail(f"pin '{name}' is not a port of the interface", group.start)
            expected = PORTS[base][0]
            if direction != expected:
                self.reader.fail(f"pin '{name}' has direction '{direction}', expected '{expected}'", group.start)
            index = int(match.group(2)) if match.group(2) is not None else None
            found.setdefault(base, {})[index] = group

        for base, (direction, width, kind, label) in PORTS.items():
            bits = found.get(base, {})
            expected = {None} if width == 1 else set(range(width))
            missing = sorted(expected - set(bits), key=lambda index: -1 if index is None else index)
            extra = sorted(set(bits) - expected, key=lambda index: -1 if index is None else index)
            if missing:
                names = ", ".join(base if index is None else f"{base}[{index}]" for index in missing[:4])
                raise ViewError(f"{self.path}: cell '{self.cell.args[0]}' lacks pin {names}"
                                + (f" and {len(missing) - 4} more" if len(missing) > 4 else ""))
            if extra:
                raise ViewError(f"{self.path}: port '{base}' of width {width} has pins {extra[:4]}")
        return {(base if index is None else f"{base}[{index}]"): (base, group)
                for base, bits in found.items() for index, group in bits.items()}

    # Arcs
    def arcs(self, name, group, direction, is_clock):
        """(kind, clock, values of the delay tables, values of the transition tables)"""
        # A view written with parasitics gives an output the capacitance of
        # its wire inside the block, and its load index starts there, so the
        # external load is read on top of the pin's own capacitance.
        point = dict(self.point)
        if direction == "output":
            point["total_output_net_capacitance"] += self.number(group, "capacitance", name) or 0.0
        result = []
        for timing in group.children("timing"):
            timing_type = timing.attributes.get("timing_type", "combinational")
            kind = ARC_KINDS.get(timing_type)
            if kind is None:
                self.reader.fail(f"timing type '{timing_type}' on pin '{name}' is not read by this script",
                                 timing.start)
            clock = timing.attributes.get("related_pin", name if is_clock else None)
            if clock not in CLOCKS:
                self.reader.fail(f"arc of pin '{name}' is related to '{clock}', which is no clock port",
                                 timing.start)
            tables = [table for table in timing.groups if table.kind in ARC_TABLES[kind]]
            if not tables:
                self.reader.fail(f"{timing_type} arc of pin '{name}' has no {' or '.join(ARC_TABLES[kind])} table",
                                 timing.start)
            values = [table_value(table, self, point) * self.time_scale for table in tables]
            transitions = [table_value(table, self, point) * self.time_scale
                           for table in timing.groups if table.kind in TRANSITION_TABLES]
            result.append((kind, clock, values, transitions))
        return result

    def number(self, group, attribute, name):
        text = group.attributes.get(attribute)
        if text is None:
            return None
        try:
            return float(text)
        except ValueError:
            self.reader.fail(f"{attribute} of pin '{name}' is not a number: '{text}'", group.start)


# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

REQUIRED_ARCS = {
    ("input", "data"):   {"setup", "hold"},
    ("input", "reset"):  {"setup"},
    ("input", "clock"):  {"insertion_max", "insertion_min"},
    ("output", "data"):  {"output"},
}


def small_outputs(view, floor):
    """Output pins whose max_capacitance is under floor fF, or has none."""
    small = []
    for name, (base, group) in sorted(view.pins.items()):
        if PORTS[base][0] != "output":
            continue
        limit = view.number(group, "max_capacitance", name)
        if limit is None or limit * view.capacitance_scale < floor - 1e-6:
            small.append((name, None if limit is None else limit * view.capacitance_scale))
    return small


def worst(figures, key, value, port, larger=True):
    if key not in figures or (value > figures[key][0] if larger else value < figures[key][0]):
        figures[key] = (value, port)


def figures_of(view):
    figures = {"setup": {}, "hold": {}, "output_max": {}, "output_min": {}, "clock": {}, "electrical": {}}
    limits = {"capacitance": [], "max_transition": [], "transition": [], "max_capacitance": []}
    for name, (base, group) in sorted(view.pins.items()):
        direction, width, kind, label = PORTS[base]
        arcs = view.arcs(name, group, direction, kind == "clock")
        lacking = REQUIRED_ARCS.get((direction, kind), set()) - {arc[0] for arc in arcs}
        if lacking:
            raise ViewError(f"{view.path}: pin '{name}' has no {' or '.join(sorted(lacking))} arc")

        for arc_kind, clock, values, transitions in arcs:
            if arc_kind in ("setup", "hold"):
                worst(figures[arc_kind], (label, clock), max(values), name)
            elif arc_kind == "output":
                worst(figures["output_max"], (label, clock), max(values), name)
                worst(figures["output_min"], (label, clock), min(values), name, larger=False)
                for transition in transitions:
                    limits["transition"].append((transition, name))
            elif arc_kind == "insertion_min":
                worst(figures["clock"], (name, arc_kind), min(values), name, larger=False)
            else:
                worst(figures["clock"], (name, arc_kind), max(values), name)

        capacitance = view.number(group, "capacitance", name)
        if direction == "input":
            if capacitance is None:
                view.reader.fail(f"input pin '{name}' has no capacitance", group.start)
            capacitance *= view.capacitance_scale
            if kind == "clock":
                worst(figures["clock"], (name, "capacitance"), capacitance, name)
            else:
                limits["capacitance"].append((capacitance, name))
            limit = view.number(group, "max_transition", name)
            if limit is not None:
                limits["max_transition"].append((limit * view.time_scale, name))
        else:
            limit = view.number(group, "max_capacitance", name)
            if limit is not None:
                limits["max_capacitance"].append((limit * view.capacitance_scale, name))
    if not limits["transition"]:
        raise ViewError(f"{view.path}: no output arc has a transition table")

    # A limit that every pin shares is set by no single port
    for item, entries in limits.items():
        if not entries:
            continue
        pick = max if item in ("capacitance", "transition") else min
        value = pick(entry[0] for entry in entries)
        ports = sorted({port for entry_value, port in entries if abs(entry_value - value) < 1e-6})
        if len(ports) == len({port for _, port in entries}) and len(ports) > 1:
            port = "every input" if item in ("capacitance", "max_transition") else "every output"
        elif len(ports) > 1:
            port = f"{literal(ports[0])} and {len(ports) - 1} more"
        else:
            port = literal(ports[0])
        figures["electrical"][item] = (value, port)
    return figures


# ------------------------------------------------------------------------------
# reStructuredText
# ------------------------------------------------------------------------------

NUMBER = re.compile(r"-?\d+(\.\d+)?")


def literal(text):
    return f"``{text}``"


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]

    def line(cells):
        text = []
        for cell, width in zip(cells, widths):
            text.append(cell.rjust(width) if NUMBER.fullmatch(cell) or cell == "none" else cell.ljust(width))
        return "  ".join(text).rstrip()

    border = "  ".join("=" * width for width in widths)
    return "\n".join([border, line(header), border] + [line(row) for row in rows] + [border])


def ps(value):
    return "none" if value is None else f"{value:.1f}"


def ff(value):
    return "none" if value is None else f"{value:.2f}"


def report(views, reading):
    corners = [view.corner for view in views]
    figures = [figures_of(view) for view in views]
    out = []

    def same_keys(section):
        keys = [set(figure[section]) for figure in figures]
        for view, found in zip(views, keys):
            for key in sorted(set().union(*keys) - found, key=str):
                raise ViewError(f"{view.path}: the views differ, {section} {key} is missing at corner {view.corner}")
        return keys[0]

    def group_rows(sections):
        keys = set()
        for section in sections:
            keys |= same_keys(section)
        order = {label: position for position, label in enumerate(GROUP_ORDER)}
        return sorted(keys, key=lambda key: (order[key[0]], CLOCKS.index(key[1])))

    # Corners
    out.append("The figures are read from the views below.")
    out.append("")
    rows = [[view.corner, literal(view.library), view.voltage, view.temperature, os.path.basename(view.path)]
            for view in views]
    out.append(simple_table(["Corner", "Library", "Voltage (V)", "Temperature (C)", "File"], rows))
    out.append("")

    # Inputs and outputs
    sections = [
        ("setup", f"Input setup is read at a clock transition of {reading['clock_transition']:g} ps and an "
                  f"input transition of {reading['input_transition']:g} ps. Each figure is the worst pin of "
                  f"its group."),
        ("hold", "Input hold is read at the same transitions. The resets have no hold check."),
        ("output_max", f"The latest clock to output is read at a clock transition of "
                       f"{reading['clock_transition']:g} ps and an output load of {reading['load']:g} fF on top "
                       f"of the pin's own capacitance."),
        ("output_min", "The earliest clock to output is read at the same transition and load."),
    ]
    headers = {"setup": "Setup (ps)", "hold": "Hold (ps)", "output_max": "Max (ps)", "output_min": "Min (ps)"}
    for section, sentence in sections:
        out.append(sentence)
        out.append("")
        rows = [[literal(key[0]) if "*" in key[0] else key[0], key[1]]
                + [ps(figure[section][key][0]) for figure in figures]
                for key in group_rows((section,))]
        out.append(simple_table(["Group", "Clock"] + corners, rows))
        out.append("")

    # Clocks
    same_keys("clock")
    out.append(f"The clock pins are listed below, read at a clock transition of "
               f"{reading['clock_transition']:g} ps.")
    out.append("")
    items = [("insertion_max", "insertion, max (ps)", ps), ("insertion_min", "insertion, min (ps)", ps),
             ("period", "minimum period (ps)", ps), ("pulse", "minimum pulse width (ps)", ps),
             ("capacitance", "pin capacitance (fF)", ff)]
    rows = []
    for clock in CLOCKS:
        for item, text, form in items:
            key = (clock, item)
            rows.append([f"{literal(clock)} {text}"]
                        + [form(figure["clock"][key][0]) if key in figure["clock"] else "none"
                           for figure in figures])
    out.append(simple_table(["Figure"] + corners, rows))
    out.append("")

    # Electrical
    out.append(f"The pin limits and loads are listed below, with the port that sets each. The output "
               f"transition is read at the same load as the delays.")
    out.append("")
    items = [("capacitance", "Largest data input capacitance (fF)", ff),
             ("max_transition", "Smallest input max transition (ps)", ps),
             ("transition", "Largest output transition (ps)", ps),
             ("max_capacitance", "Smallest output max capacitance (fF)", ff)]
    rows = []
    for view, figure in zip(views, figures):
        for item, text, form in items:
            value, port = figure["electrical"].get(item, (None, None))
            rows.append([view.corner, text, form(value), port or "none"])
    out.append(simple_table(["Corner", "Figure", "Value", "Port"], rows))
    return "\n".join(out)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Figures of the block's Liberty timing models as tables")
    parser.add_argument("--view", action="append", required=True, metavar="CORNER=FILE",
                        help="Liberty view of one corner, in the order of the table columns")
    parser.add_argument("--cell", default="rlc_slice", help="cell of the block in the views")
    parser.add_argument("--clock-transition", type=float, default=20.0, help="clock transition in ps")
    parser.add_argument("--input-transition", type=float, default=20.0, help="data input transition in ps")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF")
    parser.add_argument("--output-capacitance", type=float, metavar="FF",
                        help="fail unless every output allows at least this load in fF")
    args = parser.parse_args()
    reading = {"clock_transition": args.clock_transition, "input_transition": args.input_transition,
               "load": args.load}

    try:
        views = []
        for entry in args.view:
            corner, separator, path = entry.partition("=")
            if not separator or not corner or not path:
                raise ViewError(f"--view '{entry}' is not CORNER=FILE")
            if corner in (view.corner for view in views):
                raise ViewError(f"corner '{corner}' is given twice")
            views.append(View(corner, path, args.cell, reading))
        text = report(views, reading)
    except ViewError as error:
        print(f"liberty_table: {error}", file=sys.stderr)
        return 1
    print(text)

    if args.output_capacitance is not None:
        failed = False
        for view in views:
            small = small_outputs(view, args.output_capacitance)
            for name, limit in small:
                shown = "none" if limit is None else f"{limit:.2f} fF"
                print(f"liberty_table: {view.corner}: output {name} allows {shown}, "
                      f"under {args.output_capacitance:.2f} fF", file=sys.stderr)
            failed = failed or bool(small)
            print(f"{view.corner}: {len(small)} outputs under {args.output_capacitance:.2f} fF")
        if failed:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
