"""Flat gate-level Verilog netlists: reading, connectivity by net, and edited copies."""

import collections
import os
import re
import subprocess

# Tokens of the structural Verilog that write_verilog and Yosys emit.
TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<escaped>\\\S+)"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)|(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<mark>[()\[\]{},;.:=])",
    re.S,
)
KEYWORDS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


class NetlistError(Exception):
    """The netlist cannot be read: the check that needs it cannot run."""


def plain(name):
    """A database name without its escapes: 'a\\[1\\]' -> 'a[1]'."""
    return re.sub(r"\\(.)", r"\1", name)


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}  # pin -> list of bit nets, MSB first; [] when open
        self.pin_spans = {}  # pin -> (start, end) of the connection inside the parentheses


class Netlist:
    """One flat module: ports, instances, assigns, and the connectivity of each bit net."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.module = None
        self.ports = {}  # name -> (direction, [bit names])
        self.instances = {}
        self.aliases = {}  # assign: left bit -> right bit
        self._parse()

    # READING
    def _tokens(self):
        position, text = 0, self.text
        while position < len(text):
            match = TOKEN.match(text, position)
            if match is None:
                line = text.count("\n", 0, position) + 1
                raise NetlistError(f"{self.path}:{line}: unreadable text {text[position:position + 40]!r}")
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                value = match.group(kind)
                yield kind, value, match.start(), match.end()
            position = match.end()

    def _parse(self):
        tokens = list(self._tokens())
        self._tok, self._at = tokens, 0
        widths = {}
        self._expect("word", "module")
        self.module = self._name()
        self._skip_to(";")
        while True:
            kind, value, start, _ = self._peek()
            if value == "endmodule":
                break
            if value in KEYWORDS:
                self._declaration(widths)
            elif value == "assign":
                self._assign()
            elif kind in ("word", "escaped"):
                self._instance()
            else:
                self._fail(f"unexpected {value!r}")
        for name, (direction, msb_lsb) in widths.items():
            if direction in ("input", "output", "inout"):
                if msb_lsb is None:
                    bits = [name]
                else:
                    msb, lsb = msb_lsb
                    step = -1 if msb >= lsb else 1
                    bits = [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
                self.ports[name] = (direction, bits)
        del self._tok

    def _peek(self):
        if self._at >= len(self._tok):
            raise NetlistError(f"{self.path}: ends inside module {self.module}")
        return self._tok[self._at]

    def _next(self):
        token = self._peek()
        self._at += 1
        return token

    def _fail(self, what):
        start = self._peek()[2] if self._at < len(self._tok) else len(self.text)
        line = self.text.count("\n", 0, start) + 1
        raise NetlistError(f"{self.path}:{line}: {what}")

    def _expect(self, kind, value=None):
        token = self._next()
        if token[0] != kind or (value is not None and token[1] != value):
            self._at -= 1
            self._fail(f"expected {value or kind}, found {token[1]!r}")
        return token

    def _name(self):
        kind, value, _, _ = self._next()
        if kind == "escaped":
            return value[1:]
        if kind == "word":
            return value
        self._at -= 1
        self._fail(f"expected a name, found {value!r}")

    def _skip_to(self, mark):
        while self._next()[1] != mark:
            pass

    def _range(self):
        if self._peek()[1] != "[":
            return None
        self._next()
        msb = int(self._expect("number")[1])
        self._expect("mark", ":")
        lsb = int(self._expect("number")[1])
        self._expect("mark", "]")
        return msb, lsb

    def _declaration(self, widths):
        direction = self._next()[1]
        msb_lsb = self._range()
        while True:
            name = self._name()
            if direction in ("input", "output", "inout") or name not in widths:
                widths[name] = (direction, msb_lsb)
            mark = self._next()[1]
            if mark == ";":
                return
            if mark != ",":
                self._at -= 1
                self._fail(f"expected , or ; in a declaration, found {mark!r}")

    def _bits(self):
        """A connection: bit nets, MSB first. Constants read as '1'b0', '1'b1', '1'bx'."""
        kind, value, _, _ = self._peek()
        if value == "{":
            self._next()
            bits = []
            while True:
                bits += self._bits()
                mark = self._next()[1]
                if mark == "}":
                    return bits
                if mark != ",":
                    self._at -= 1
                    self._fail(f"expected , or }} in a concatenation, found {mark!r}")
        if kind == "number":
            self._next()
            match = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ_]+)", value)
            if match is None:
                self._at -= 1
                self._fail(f"constant {value!r} is not binary")
            digits = match.group(3).replace("_", "").lower()
            width = int(match.group(1) or len(digits))
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{d}" for d in digits]
        name = self._name()
        if kind == "escaped":
            name = "\\" + name
        if self._peek()[1] == "[":
            self._next()
            index = int(self._expect("number")[1])
            if self._peek()[1] == ":":
                self._fail("part-selects are not read")
            self._expect("mark", "]")
            return [f"{name}[{index}]"]
        return [name]

    def _assign(self):
        self._next()
        left = self._bits()
        self._expect("mark", "=")
        right = self._bits()
        self._expect("mark", ";")
        if len(left) != len(right):
            self._fail("assign of unequal widths")
        for a, b in zip(left, right):
            self.aliases[a] = b

    def _instance(self):
        kind, cell, _, _ = self._next()
        cell = cell[1:] if kind == "escaped" else cell
        name = self._name()
        instance = Instance(cell, name)
        self._expect("mark", "(")
        if self._peek()[1] != ")":
            while True:
                self._expect("mark", ".")
                pin = self._name()
                open_at = self._expect("mark", "(")[3]
                if self._peek()[1] == ")":
                    bits = []
                else:
                    bits = self._bits()
                close_at = self._expect("mark", ")")[2]
                instance.pins[pin] = bits
                instance.pin_spans[pin] = (open_at, close_at)
                mark = self._next()[1]
                if mark == ")":
                    break
                if mark != ",":
                    self._at -= 1
                    self._fail(f"expected , or ) after pin {pin}, found {mark!r}")
        else:
            self._next()
        self._expect("mark", ";")
        if name in self.instances:
            self._fail(f"instance {name} twice")
        self.instances[name] = instance

    # CONNECTIVITY
    def connect(self, outputs):
        """Index drivers and loads of every bit net; outputs maps a cell to its output pins."""
        unknown = sorted({i.cell for i in self.instances.values() if i.cell not in outputs})
        if unknown:
            raise NetlistError(f"{self.path}: cells without a model: {', '.join(unknown)}")
        self.inputs = {bit for direction, bits in self.ports.values() if direction == "input" for bit in bits}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for instance in self.instances.values():
            for pin, bits in instance.pins.items():
                table = self.drivers if pin in outputs[instance.cell] else self.loads
                for position, net in enumerate(bits):
                    table[self.resolve(net)].append((instance, pin, position))

    def resolve(self, net):
        """The net that an assigned port bit stands for."""
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def port_bit(self, name):
        """The net behind a port bit, through assigns."""
        return self.resolve(name)

    # EDITED COPIES
    def write_edited(self, path, edits):
        """Write a copy with (start, end, text) replacements applied."""
        pieces, last = [], 0
        for start, end, text in sorted(edits):
            if start < last:
                raise NetlistError("overlapping edits")
            pieces += [self.text[last:start], text]
            last = end
        pieces.append(self.text[last:])
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write("".join(pieces))


def model_outputs(paths):
    """Output pins of every module in the simulation models, by module."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in MODEL_MODULE.finditer(text)] + [(len(text), None)]
        for (start, module), (end, _) in zip(starts, starts[1:]):
            body = text[start:end]
            pins = set()
            for match in MODEL_PORT.finditer(body):
                if match.group(1) == "output":
                    declared = re.sub(r"\[[^\]]*\]", " ", match.group(2))
                    pins.update(re.findall(r"[A-Za-z_]\w*", declared))
            outputs[module] = pins - {"reg", "wire"}
    return outputs


def from_database(database, verilog):
    """Write a database's gate-level Verilog with openroad; the netlist path is returned."""
    if os.path.exists(verilog) and os.path.getmtime(verilog) >= os.path.getmtime(database):
        return verilog
    os.makedirs(os.path.dirname(os.path.abspath(verilog)), exist_ok=True)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    # Checks run in parallel may write the same netlist: each writes its own part first.
    part = f"{verilog}.{os.getpid()}.part"
    environment = dict(os.environ, GATE_ODB=database, GATE_VERILOG=part)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            env=environment, capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not os.path.exists(part):
        raise NetlistError(f"openroad could not write {verilog} from {database}:\n{result.stdout}{result.stderr}")
    os.replace(part, verilog)
    return verilog
