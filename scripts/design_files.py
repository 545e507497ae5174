# ==============================================================================
# design_files.py               readers of netlist, DEF, LEF and SAIF files
# ==============================================================================

import fnmatch
import glob
import os
import re


class FileError(Exception):
    """A file that is missing, empty or not understood."""


def read_text(path):
    if not os.path.isfile(path):
        raise FileError(f"{path}: no such file")
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    if not text.strip():
        raise FileError(f"{path}: empty file")
    return text


# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------

def bit_name(bit):
    """Printable name of a net bit (name, index) or a constant."""
    if isinstance(bit, str):
        return bit
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def name_parts(name):
    """Levels of a flat instance name joined by '.' or '/'."""
    return [part for part in re.split(r"[./]", name) if part]


def matches_level(name, pattern):
    """True when one level of the instance name matches the glob."""
    return any(fnmatch.fnmatchcase(part, pattern) for part in name_parts(name))


# ------------------------------------------------------------------------------
# Flat Verilog netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"\n]*")
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}


class Instance:
    __slots__ = ("name", "master", "pins", "line")

    def __init__(self, name, master, line):
        self.name = name
        self.master = master
        self.pins = {}
        self.line = line


class Netlist:
    """One flat module: its ports, nets, instances and assignments.

    A net bit is (name, index), with index None for a scalar. Constants are
    the strings '0', '1', 'x' and 'z'.
    """

    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self._parse(read_text(path))
        if self.module is None:
            raise FileError(f"{path}: no module")
        if not self.instances:
            raise FileError(f"{path}: module {self.module} has no instances")

    # Tokens with their line numbers
    def _tokens(self, text):
        tokens = []
        line = 1
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise FileError(f"{self.path}:{line}: cannot read '{text[position:match.start()][:20]}'")
            position = match.end()
            kind = match.lastgroup
            value = match.group()
            if kind not in ("space", "comment", "attribute"):
                tokens.append((kind, value, line))
            line += value.count("\n")
        if position != len(text):
            raise FileError(f"{self.path}:{line}: cannot read '{text[position:position + 20]}'")
        return tokens

    def _parse(self, text):
        tokens = self._tokens(text)
        self._tokens_list = tokens
        self._index = 0
        while self._index < len(tokens):
            kind, value, line = tokens[self._index]
            if value == "module":
                if self.module is not None:
                    raise FileError(f"{self.path}:{line}: a second module; the netlist must be flat")
                self._index += 1
                self.module = self._name()
                self._skip_to(";")
            elif value == "endmodule":
                self._index += 1
            elif value in DECLARATIONS:
                self._declaration()
            elif value == "assign":
                self._assign()
            elif kind in ("identifier", "escaped"):
                self._instance()
            else:
                raise FileError(f"{self.path}:{line}: statement not understood at '{value}'")
        del self._tokens_list

    def _peek(self):
        if self._index >= len(self._tokens_list):
            raise FileError(f"{self.path}: ends inside a statement")
        return self._tokens_list[self._index]

    def _next(self):
        token = self._peek()
        self._index += 1
        return token

    def _expect(self, symbol):
        kind, value, line = self._next()
        if value != symbol:
            raise FileError(f"{self.path}:{line}: expected '{symbol}', found '{value}'")

    def _skip_to(self, symbol):
        while self._next()[1] != symbol:
            pass

    def _name(self):
        kind, value, line = self._next()
        if kind == "escaped":
            return value[1:]
        if kind == "identifier":
            return value
        raise FileError(f"{self.path}:{line}: expected a name, found '{value}'")

    def _integer(self):
        kind, value, line = self._next()
        if kind != "number" or "'" in value:
            raise FileError(f"{self.path}:{line}: expected an index, found '{value}'")
        return int(value)

    def _range(self):
        self._expect("[")
        high = self._integer()
        self._expect(":")
        low = self._integer()
        self._expect("]")
        return high, low

    def _declaration(self):
        kind, keyword, line = self._next()
        bounds = None
        while self._peek()[1] in ("wire", "reg", "logic", "signed"):
            self._index += 1
        if self._peek()[1] == "[":
            bounds = self._range()
        while True:
            name = self._name()
            if bounds is not None:
                self.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                self.ports[name] = keyword
            if keyword in ("supply0", "supply1"):
                self.assigns.append(((name, None), "0" if keyword == "supply0" else "1"))
            separator = self._next()[1]
            if separator == ";":
                return
            if separator != ",":
                raise FileError(f"{self.path}:{line}: declaration not understood")

    def _bits(self, name, bounds=None):
        if bounds is None:
            bounds = self.ranges.get(name)
        if bounds is None:
            return [(name, None)]
        high, low = bounds
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]

    def _constant(self, value, line):
        match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", value)
        if not match:
            return [str(int(value) & 1)] if value.isdigit() else None
        width, base, digits = match.groups()
        digits = digits.replace("_", "").lower()
        bits_per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base.lower()]
        if bits_per_digit == 0:
            if not digits.isdigit():
                raise FileError(f"{self.path}:{line}: constant '{value}' not understood")
            text = bin(int(digits))[2:]
        else:
            text = ""
            for digit in digits:
                if digit in "xz?":
                    text += ("z" if digit == "?" else digit) * bits_per_digit
                else:
                    text += bin(int(digit, 16))[2:].zfill(bits_per_digit)[-bits_per_digit:]
        if width:
            text = text.zfill(int(width))[-int(width):]
        return list(text)

    def _expression(self):
        """Bits of a connection or assignment side, most significant first."""
        kind, value, line = self._peek()
        if value == "{":
            self._index += 1
            bits = []
            while True:
                bits += self._expression()
                separator = self._next()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise FileError(f"{self.path}:{line}: concatenation not understood")
        if kind == "number":
            self._index += 1
            bits = self._constant(value, line)
            if bits is None:
                raise FileError(f"{self.path}:{line}: constant '{value}' not understood")
            return bits
        if kind in ("identifier", "escaped"):
            name = self._name()
            if self._peek()[1] == "[":
                self._index += 1
                high = self._integer()
                if self._peek()[1] == ":":
                    self._index += 1
                    low = self._integer()
                    self._expect("]")
                    return self._bits(name, (high, low))
                self._expect("]")
                return [(name, high)]
            return self._bits(name)
        raise FileError(f"{self.path}:{line}: expression not understood at '{value}'")

    def _assign(self):
        self._next()
        line = self._peek()[2]
        while True:
            left = self._expression()
            self._expect("=")
            right = self._expression()
            if len(left) != len(right):
                if len(right) == 1 and isinstance(right[0], str):
                    right = right * len(left)
                else:
                    raise FileError(f"{self.path}:{line}: assignment of {len(right)} bits to {len(left)}")
            self.assigns += list(zip(left, right))
            separator = self._next()[1]
            if separator == ";":
                return
            if separator != ",":
                raise FileError(f"{self.path}:{line}: assignment not understood")

    def _instance(self):
        kind, master, line = self._peek()
        master = self._name()
        if self._peek()[1] == "#":
            self._index += 1
            self._expect("(")
            depth = 1
            while depth:
                symbol = self._next()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        instance = Instance(self._name(), master, line)
        self._expect("(")
        if self._peek()[1] != ")":
            while True:
                if self._peek()[1] != ".":
                    raise FileError(f"{self.path}:{line}: instance {instance.name} connects by position")
                self._index += 1
                pin = self._name()
                self._expect("(")
                bits = [] if self._peek()[1] == ")" else self._expression()
                self._expect(")")
                instance.pins[pin] = bits
                separator = self._next()[1]
                if separator == ")":
                    break
                if separator != ",":
                    raise FileError(f"{self.path}:{line}: connections of {instance.name} not understood")
        else:
            self._index += 1
        self._expect(";")
        self.instances.append(instance)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

class Master:
    __slots__ = ("name", "cell_class", "width", "height", "pins")

    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


class Library:
    """Masters and sites of a set of LEF files."""

    def __init__(self, paths):
        if not paths:
            raise FileError("no LEF files given")
        self.masters = {}
        self.sites = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        master = None
        site = None
        pin = None
        pin_direction = ""
        pin_use = ""
        skipping = None
        for number, raw in enumerate(read_text(path).splitlines(), 1):
            words = raw.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if skipping:
                if keyword == "END" and len(words) > 1 and words[1] == skipping:
                    skipping = None
                continue
            if keyword == "PROPERTYDEFINITIONS" and master is None:
                skipping = keyword
                continue
            if master is None and site is None:
                if keyword == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                elif keyword == "SITE" and len(words) > 1:
                    site = [words[1], 0.0, 0.0]
                continue
            if site is not None:
                if keyword == "SIZE":
                    site[1], site[2] = float(words[1]), float(words[3])
                elif keyword == "END" and len(words) > 1 and words[1] == site[0]:
                    self.sites[site[0]] = (site[1], site[2])
                    site = None
                continue
            if pin is not None:
                if keyword == "DIRECTION":
                    pin_direction = words[1].lower()
                elif keyword == "USE":
                    pin_use = words[1].lower()
                elif keyword == "END" and len(words) > 1 and words[1] == pin:
                    master.pins[pin] = (pin_direction, pin_use)
                    bus = re.fullmatch(r"(.+)\[\d+\]", pin)
                    if bus:
                        master.pins[bus.group(1)] = (pin_direction, pin_use)
                    pin = None
                continue
            if keyword == "CLASS":
                master.cell_class = " ".join(word for word in words[1:] if word != ";").upper()
            elif keyword == "SIZE":
                try:
                    master.width, master.height = float(words[1]), float(words[3])
                except (IndexError, ValueError):
                    raise FileError(f"{path}:{number}: SIZE not understood")
            elif keyword == "PIN" and len(words) > 1:
                pin = words[1]
                pin_direction = ""
                pin_use = "signal"
            elif keyword == "END" and len(words) > 1 and words[1] == master.name:
                self.masters[master.name] = master
                master = None
        if master is not None or site is not None:
            raise FileError(f"{path}: ends inside a MACRO or SITE")

    def master(self, name):
        if name not in self.masters:
            raise FileError(f"cell {name} has no LEF view")
        return self.masters[name]


def platform_lefs():
    """The kit's technology, standard-cell and macro LEFs used by the block."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise FileError("FLOW_HOME is not set and no LEF files are given")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    paths = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    for vt in ("L", "R", "SL"):
        paths += sorted(glob.glob(os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_*.lef")))
    paths += [os.path.join(lef_dir, name + ".lef") for name in ("fakeregfile_64x64", "fakeram_256x128")]
    return paths


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

class Def:
    """Units, die, rows and components of a DEF file."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.components = []
        self._read()
        if self.units is None:
            raise FileError(f"{path}: no UNITS DISTANCE MICRONS")
        if not self.components:
            raise FileError(f"{path}: no COMPONENTS")

    def _read(self):
        if not os.path.isfile(self.path):
            raise FileError(f"{self.path}: no such file")
        section = None
        statement = []
        with open(self.path, encoding="utf-8", errors="replace") as handle:
            for number, raw in enumerate(handle, 1):
                words = raw.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] == "ROW":
                        self._row(words, number)
                    elif words[0] == "COMPONENTS":
                        section = "COMPONENTS"
                    elif words[0] in ("NETS", "SPECIALNETS", "PINS", "VIAS", "BLOCKAGES",
                                      "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES", "SCANCHAINS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section != "COMPONENTS":
                    continue
                statement += words
                if statement[-1] == ";" or statement[-1].endswith(";"):
                    self._component(statement, number)
                    statement = []

    def _row(self, words, number):
        try:
            x, y = float(words[3]), float(words[4])
            count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
            if "DO" in words:
                at = words.index("DO")
                count_x, count_y = int(words[at + 1]), int(words[at + 3])
                if "STEP" in words:
                    at = words.index("STEP")
                    step_x, step_y = float(words[at + 1]), float(words[at + 2])
        except (IndexError, ValueError):
            raise FileError(f"{self.path}:{number}: ROW not understood")
        self.rows.append((words[2], x, y, count_x, count_y, step_x, step_y))

    def _component(self, words, number):
        if words[0] != "-" or len(words) < 3:
            raise FileError(f"{self.path}:{number}: component not understood")
        status = "UNPLACED"
        for status_word in ("PLACED", "FIXED", "COVER"):
            if status_word in words:
                status = status_word
        self.components.append((words[1], words[2], status))

    def core(self, library):
        """Bounding box of the rows, in um."""
        if not self.rows:
            raise FileError(f"{self.path}: no ROW statements, so no core area")
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            if site not in library.sites:
                raise FileError(f"{self.path}: site {site} has no LEF SITE")
            width, height = library.sites[site]
            x1 = x / self.units + (count_x - 1) * step_x / self.units + width
            y1 = y / self.units + (count_y - 1) * step_y / self.units + height
            boxes.append((x / self.units, y / self.units, x1, y1))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


# ------------------------------------------------------------------------------
# SAIF
# ------------------------------------------------------------------------------

SAIF_NET = re.compile(r"\((\S+)((?:\s+\((?:T0|T1|TX|TZ|TC|IG)\s+\d+\))+)\)")
SAIF_STATE = re.compile(r"\((T0|T1|TX|TZ|TC|IG)\s+(\d+)\)")
SAIF_HEADER = re.compile(r"\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)(\s|\)|$)")


def saif_unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Saif:
    """Net states of one instance scope of a SAIF file, by unescaped name."""

    def __init__(self, path, scope):
        self.path = path
        self.scope = [part for part in scope.split("/") if part]
        self.duration = 0
        self.unit = None
        self.nets = {}
        self._read()
        if self.duration == 0 or self.unit is None:
            raise FileError(f"{path}: no DURATION or TIMESCALE")
        if not self.nets:
            raise FileError(f"{path}: no nets under scope {scope}")

    def _read(self):
        path = []
        blocks = []
        for number, raw in enumerate(read_text(self.path).splitlines(), 1):
            line = raw.strip()
            if not line:
                continue
            match = re.fullmatch(r"\(INSTANCE\s+(\S+)", line)
            if match:
                path.append(saif_unescape(match.group(1)))
                blocks.append("instance")
                continue
            if line in ("(NET", "(PORT", "(SAIFILE"):
                blocks.append("list")
                continue
            if line == ")":
                if not blocks:
                    raise FileError(f"{self.path}:{number}: unbalanced ')'")
                if blocks.pop() == "instance":
                    path.pop()
                continue
            match = re.fullmatch(r"\(DURATION\s+(\d+)\)", line)
            if match:
                self.duration = int(match.group(1))
                continue
            match = re.fullmatch(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", line)
            if match:
                scale = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}[match.group(2)]
                self.unit = int(match.group(1)) * scale
                continue
            match = SAIF_NET.fullmatch(line)
            if match:
                if path == self.scope:
                    states = {"T0": 0, "T1": 0, "TX": 0, "TC": 0}
                    states.update((key, int(value)) for key, value in SAIF_STATE.findall(match.group(2)))
                    self.nets[saif_unescape(match.group(1))] = states
                continue
            if SAIF_HEADER.match(line):
                continue
            raise FileError(f"{self.path}:{number}: line not understood: {line[:60]}")
        if blocks:
            raise FileError(f"{self.path}: ends inside a block")
