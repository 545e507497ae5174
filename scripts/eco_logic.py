# ==============================================================================
# eco_logic.py                  cell functions and bit-parallel netlist simulation
# ==============================================================================

import gzip
import random
import re

from design_files import FileError, Netlist, bit_name

# ------------------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------------------

CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", re.M)
GROUP_START = re.compile(r"^\s*(pin|bus|ff|latch|statetable)\s*\(([^)]*)\)\s*\{", re.M)
ATTRIBUTE = re.compile(r"^\s*(direction|function|next_state|clocked_on)\s*:\s*\"?([^\";]*)\"?\s*;", re.M)
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


class Cell:
    """Pins and functions of one Liberty cell."""

    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.opaque = False

    @property
    def register(self):
        return self.state is not None

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def open_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise FileError(f"{path}: {error}")


def read_liberty(paths):
    """Cells of the Liberty files, the first file that names a cell wins."""
    cells = {}
    for path in paths:
        text = open_text(path)
        starts = [(match.start(), match.group(1)) for match in CELL_START.finditer(text)]
        if not starts:
            raise FileError(f"{path}: no cell groups")
        for index, (start, name) in enumerate(starts):
            if name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[start:end])
    return cells


def parse_cell(name, text):
    cell = Cell(name)
    groups = list(GROUP_START.finditer(text))
    for index, group in enumerate(groups):
        end = groups[index + 1].start() if index + 1 < len(groups) else len(text)
        body = text[group.end():end]
        attributes = {key: value.strip() for key, value in ATTRIBUTE.findall(body)}
        kind = group.group(1)
        if kind in ("pin", "bus"):
            pin = group.group(2).strip().strip('"')
            if "direction" in attributes:
                cell.directions[pin] = attributes["direction"]
            if "function" in attributes:
                cell.functions[pin] = attributes["function"]
        elif kind == "ff":
            cell.state = [word.strip() for word in group.group(2).split(",")]
            cell.next_state = attributes.get("next_state")
            cell.clocked_on = attributes.get("clocked_on")
        else:
            cell.opaque = True
    # A cell with outputs but no functions is a macro or a clock gate.
    if any(cell.directions[pin] == "output" and pin not in cell.functions for pin in cell.outputs):
        cell.opaque = True
    return cell


def python_expression(function, mask_name="M"):
    """Liberty function text as a Python expression over integers."""
    tokens = [match for match in FUNCTION_TOKEN.finditer(function) if match.group(0).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def symbol(token):
        return token.group(3) if token is not None else None

    def primary():
        nonlocal position
        token = peek()
        if token is None:
            raise FileError(f"function '{function}' ends early")
        position += 1
        if symbol(token) == "!":
            return f"({mask_name} ^ {primary()})"
        if symbol(token) == "(":
            inner = disjunction()
            if symbol(peek()) != ")":
                raise FileError(f"function '{function}' has an open parenthesis")
            position += 1
            text = f"({inner})"
        elif token.group(1):
            text = token.group(1)
        elif token.group(2):
            text = mask_name if token.group(2) == "1" else "0"
        else:
            raise FileError(f"function '{function}' not understood at '{token.group(0)}'")
        while symbol(peek()) == "'":
            position += 1
            text = f"({mask_name} ^ {text})"
        return text

    def conjunction():
        nonlocal position
        terms = [primary()]
        while True:
            token = peek()
            if symbol(token) in ("*", "&"):
                position += 1
                terms.append(primary())
            elif token is not None and (token.group(1) or token.group(2) or symbol(token) in ("!", "(")):
                terms.append(primary())
            else:
                return " & ".join(terms)

    def exclusive():
        nonlocal position
        terms = [conjunction()]
        while symbol(peek()) == "^":
            position += 1
            terms.append(f"({conjunction()})")
        return " ^ ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    def disjunction():
        nonlocal position
        terms = [exclusive()]
        while symbol(peek()) in ("+", "|"):
            position += 1
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms) if len(terms) > 1 else terms[0]

    text = disjunction()
    if position != len(tokens):
        raise FileError(f"function '{function}' not understood")
    return text


def verilog_expression(function, names):
    """Liberty function text as a Verilog expression, pins renamed."""
    text = python_expression(function, "ONE")
    text = re.sub(r"\(ONE \^ ", "(~", text)
    text = re.sub(r"\bONE\b", "1'b1", text)
    text = re.sub(r"(?<![\w'])0\b", "1'b0", text)
    return re.sub(r"[A-Za-z_][A-Za-z0-9_\[\]]*",
                  lambda match: names.get(match.group(0), match.group(0)), text)


def support(function):
    return sorted({match.group(1) for match in FUNCTION_TOKEN.finditer(function) if match.group(1)})


# ------------------------------------------------------------------------------
# Netlist with functions
# ------------------------------------------------------------------------------

REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*_$")


def register_name(instance_name):
    """Register name without the suffix that synthesis gives its kind of flop."""
    return REGISTER_SUFFIX.sub("", instance_name)


class Design:
    """A flat netlist whose cells have functions, ready to simulate.

    Nets are named as bit_name gives them. Registers, input ports and macro
    outputs are the variables. A register's variable is the value that its
    D pin held at the last edge, with scan enable at 0.
    """

    def __init__(self, path, cells, constants=None):
        self.path = path
        self.netlist = Netlist(path)
        self.cells = cells
        self.constants = dict(constants or {})
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.opaque = {}
        self.inputs = []
        self.outputs = []
        self._build()

    def _net(self, bit):
        return bit_name(bit) if not isinstance(bit, str) else bit

    def _build(self):
        netlist = self.netlist
        for port, direction in netlist.ports.items():
            bits = [bit_name(bit) for bit in netlist._bits(port)]
            if direction == "input":
                self.inputs += bits
                for bit in bits:
                    self.driver[bit] = ("port", bit)
            elif direction == "output":
                self.outputs += bits
        for instance in netlist.instances:
            cell = self.cells.get(instance.master)
            if cell is None:
                raise FileError(f"{self.path}: cell {instance.master} of {instance.name} has no Liberty view")
            pins = {}
            for pin, bits in instance.pins.items():
                width = len(bits)
                for offset, bit in enumerate(bits):
                    name = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    pins[name] = self._net(bit)
            self.instances[instance.name] = (instance.master, pins)
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                direction = cell.directions.get(base_pin, cell.directions.get(pin))
                if direction == "output":
                    if net in self.driver:
                        raise FileError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((instance.name, pin))
            if cell.register:
                self.registers[register_name(instance.name)] = instance.name
            elif cell.opaque:
                self.opaque[instance.name] = cell
        for left, right in netlist.assigns:
            net = self._net(left)
            source = self._net(right)
            if net in self.driver:
                raise FileError(f"{self.path}: net {net} has two drivers")
            self.driver[net] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", net))

    # --------------------------------------------------------------------------
    # Variables and simulation
    # --------------------------------------------------------------------------

    def simulate(self, values, mask, fill, overrides=None):
        """Signatures of every net. values: variable -> integer; fill(name)
        gives a value for a variable that values lacks. overrides: value read
        by an (instance, pin) in place of its net's."""
        overrides = overrides or {}
        signatures = {"0": 0, "1": mask, "x": 0, "z": 0}

        def variable(name):
            if name not in values:
                values[name] = fill(name)
            return values[name]

        for net in self.inputs:
            if net in self.constants:
                signatures[net] = mask if self.constants[net] else 0
            else:
                signatures[net] = variable(net)
        compiled = {}
        state = {}
        for name, instance_name in self.registers.items():
            master, pins = self.instances[instance_name]
            cell = self.cells[master]
            stored = variable(name)
            scope = {"M": mask, "D": stored, "SE": 0, "SI": 0, "CLK": 0}
            first = eval(compile(python_expression(cell.next_state), "<next_state>", "eval"), {}, scope)
            state[instance_name] = {cell.state[0]: first, cell.state[1]: mask ^ first}
        for instance_name, cell in self.opaque.items():
            master, pins = self.instances[instance_name]
            for pin, net in pins.items():
                base_pin = pin.split("[")[0]
                if cell.directions.get(base_pin) == "output" and base_pin not in cell.functions:
                    signatures[net] = variable(f"{instance_name}/{pin}")

        order = [("cell", name) for name in self.registers.values()] + self.topological_order()
        for kind, name in order:
            if kind == "assign":
                source, net = name
                if source in signatures:
                    signatures[net] = signatures[source]
                continue
            master, pins = self.instances[name]
            cell = self.cells[master]
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is None or pin not in cell.functions:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = (compile(python_expression(cell.functions[pin]), "<function>", "eval"),
                                     support(cell.functions[pin]))
                code, names = compiled[key]
                scope = {"M": mask}
                known = True
                for input_name in names:
                    if cell.register and input_name in state[name]:
                        scope[input_name] = state[name][input_name]
                    elif (name, input_name) in overrides:
                        scope[input_name] = overrides[(name, input_name)]
                    elif input_name in pins and pins[input_name] in signatures:
                        scope[input_name] = signatures[pins[input_name]]
                    elif input_name in pins:
                        known = False
                    else:
                        scope[input_name] = 0
                if known:
                    signatures[net] = eval(code, {}, scope)
        return signatures

    def topological_order(self):
        """Cells with functions and assignments, each after its inputs."""
        nodes = []
        waiting = {}
        users = {}
        ready = []
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if cell.opaque:
                continue
            if cell.register:
                continue
            inputs = {pins[pin] for pin in pins if cell.directions.get(pin) == "input"}
            inputs = {net for net in inputs if self._driven_by_logic(net)}
            waiting[("cell", name)] = len(inputs)
            for net in inputs:
                users.setdefault(net, []).append(("cell", name))
            if not inputs:
                ready.append(("cell", name))
        for left, right in self.netlist.assigns:
            node = ("assign", (self._net(right), self._net(left)))
            source = self._net(right)
            if self._driven_by_logic(source):
                waiting[node] = 1
                users.setdefault(source, []).append(node)
            else:
                ready.append(node)
        while ready:
            node = ready.pop()
            nodes.append(node)
            for net in self._node_outputs(node):
                for user in users.get(net, []):
                    waiting[user] -= 1
                    if waiting[user] == 0:
                        ready.append(user)
        left = [node for node, count in waiting.items() if count > 0]
        if left:
            raise FileError(f"{self.path}: combinational loop through {len(left)} cells, such as {left[0][1]}")
        return nodes

    def _driven_by_logic(self, net):
        kind, pin = self.driver.get(net, (None, None))
        if kind == "assign":
            return True
        if kind in self.instances:
            cell = self.cells[self.instances[kind][0]]
            return not cell.opaque and not cell.register
        return False

    def _node_outputs(self, node):
        kind, name = node
        if kind == "assign":
            return [name[1]]
        master, pins = self.instances[name]
        cell = self.cells[master]
        return [pins[pin] for pin in cell.outputs if pin in pins]

    # --------------------------------------------------------------------------
    # Structure
    # --------------------------------------------------------------------------

    def fanin_nets(self, net):
        """Input nets of the cell or assignment that drives net, or None at a
        register, port, macro or constant."""
        kind, pin = self.driver.get(net, (None, None))
        if kind == "assign":
            return [pin]
        if kind in self.instances:
            master, pins = self.instances[kind]
            cell = self.cells[master]
            if cell.opaque or cell.register:
                return None
            function = cell.functions[pin]
            return [pins[name] for name in support(function) if name in pins]
        return None

    def forward_closure(self, nets):
        """Every net that the given nets reach through logic."""
        seen = set(nets)
        stack = list(nets)
        while stack:
            net = stack.pop()
            for instance_name, pin in self.loads.get(net, []):
                if instance_name == "assign":
                    targets = [pin]
                else:
                    master, pins = self.instances[instance_name]
                    cell = self.cells[master]
                    if cell.opaque or cell.register:
                        continue
                    targets = [pins[output] for output in cell.outputs if output in pins]
                for target in targets:
                    if target not in seen:
                        seen.add(target)
                        stack.append(target)
        return seen

    def register_pins(self, name):
        instance_name = self.registers[name]
        return instance_name, self.instances[instance_name][1]


def stable_fill(seed, width):
    """Random values that depend on the variable's name only, so that two
    designs read the same value for the same variable."""
    def fill(name):
        return random.Random(f"{seed}:{name}").getrandbits(width)

    return fill
