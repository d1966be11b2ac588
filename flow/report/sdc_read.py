"""Port constraints of one mode, read from the committed SDC files.

The mode's SDC and the files it sources are read as the small subset of Tcl
that they use: 'set', 'source', 'if' around clock propagation, word lists in
braces, '$variables', '{*}' expansion and the object commands in brackets.
Any other command, option or construct stops the reader, so that a
constraint it does not understand never drops out of the tables unseen.

Sourced files are named from the repository's root. One named in the
constraint folder (flow/sdc/NAME) is read from the folder given to the
reader, so that a copy of that folder reads as a whole; the flight
revision's constraints (eco/flight/) source the base's that way. An absolute
path is accepted only for sign-off's file that defines at_mean_arrival;
'[at_mean_arrival CLOCK]' then stands for '-clock CLOCK' counted from the
registers' mean clock arrival.
"""

import os
import re

from rst import Missing, need, read_text

MEAN_ARRIVAL = "the registers' mean clock arrival"
CONSTRAINT_FOLDER = "flow/sdc/"


class Mode:
    """What one mode's constraints say about each port bit."""

    def __init__(self, name, ports):
        self.name = name
        self.ports = ports  # {bit name: direction 'INPUT'|'OUTPUT'|'INOUT'}
        self.clocks = {}  # clock -> (period ns, [port bits])
        self.input_delays = {}  # bit -> [(clock, reference, 'max'|'min', ns)]
        self.output_delays = {}
        self.drivers = {}  # bit -> (lib cell, pin)
        self.loads = {}  # bit -> pF
        self.cases = {}  # bit -> value
        self.max_delays_from = {}  # bit -> [(ns, options)]
        self.false_paths_from = {}  # bit -> [options]
        self.uncertainty = {}  # 'setup'|'hold' -> ns
        self.max_transition = None
        self.files = []


def split_commands(text, path):
    """(line number, command text) for each command of a Tcl file."""
    commands = []
    current = []
    depth_brace = depth_bracket = 0
    start = None
    quoted = False
    line = 1
    index = 0
    at_start = True
    while index < len(text):
        char = text[index]
        if at_start and depth_brace == 0 and depth_bracket == 0 and not quoted:
            if char in " \t;":
                index += 1
                continue
            if char == "\n":
                line += 1
                index += 1
                continue
            if char == "#":
                # A comment runs to the end of its line (a backslash continues it).
                while index < len(text) and text[index] != "\n":
                    if text[index] == "\\" and index + 1 < len(text) and text[index + 1] == "\n":
                        index += 1
                        line += 1
                    index += 1
                continue
            at_start = False
            start = line
        if char == "\\" and index + 1 < len(text):
            if text[index + 1] == "\n":
                current.append(" ")
                line += 1
                index += 2
                continue
            current.append(text[index:index + 2])
            index += 2
            continue
        if char == '"' and depth_brace == 0:
            quoted = not quoted
        elif not quoted and char == "{":
            depth_brace += 1
        elif not quoted and char == "}":
            depth_brace -= 1
            need(depth_brace >= 0, f"{path}:{line}: '}}' closes nothing")
        elif not quoted and depth_brace == 0 and char == "[":
            depth_bracket += 1
        elif not quoted and depth_brace == 0 and char == "]":
            depth_bracket -= 1
        if char == "\n":
            line += 1
        if char in "\n;" and depth_brace == 0 and depth_bracket == 0 and not quoted:
            commands.append((start, "".join(current).strip()))
            current = []
            at_start = True
            index += 1
            continue
        current.append(char)
        index += 1
    need(depth_brace == 0 and depth_bracket == 0 and not quoted, f"{path}: unbalanced braces, brackets or quotes")
    if "".join(current).strip():
        commands.append((start, "".join(current).strip()))
    return commands


def split_words(command, where):
    """Tcl words: ('brace', text), ('bracket', text), ('expand', word) or ('plain', text)."""
    result = []
    index = 0
    while index < len(command):
        if command[index] in " \t\n":
            index += 1
            continue
        expand = command.startswith("{*}", index)
        if expand:
            index += 3
        char = command[index]
        if char in "{[":
            close = "}" if char == "{" else "]"
            depth = 0
            end = index
            while True:
                need(end < len(command), f"{where}: unclosed '{char}' in: {command}")
                if command[end] == char:
                    depth += 1
                elif command[end] == close:
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            word = ("brace" if char == "{" else "bracket", command[index + 1:end])
            index = end + 1
        elif char == '"':
            end = command.index('"', index + 1)
            word = ("plain", command[index + 1:end])
            index = end + 1
        else:
            end = index
            while end < len(command) and command[end] not in " \t\n":
                end += 1
            word = ("plain", command[index:end])
            index = end
        result.append(("expand", word) if expand else word)
    return result


class Reader:
    def __init__(self, mode, sdc_dir):
        self.mode = mode
        self.sdc_dir = sdc_dir
        self.variables = {}

    # VALUES
    def value(self, word, where):
        kind, text = word
        if kind == "brace":
            return text
        if kind == "bracket":
            return self.substitute(text, where)
        if kind == "expand":
            inner = self.value(text, where)
            need(isinstance(inner, list), f"{where}: {{*}} of a value that is not a list")
            return inner
        if text.startswith("$"):
            name = text[1:].lstrip(":")
            need(name in self.variables, f"{where}: variable {name} is not set")
            return self.variables[name]
        need("$" not in text and "[" not in text, f"{where}: substitution inside a word the reader cannot follow: {text}")
        return text

    def values(self, words, where):
        out = []
        for word in words:
            value = self.value(word, where)
            if word[0] == "expand":
                out.extend(value)
            else:
                out.append(value)
        return out

    def ports(self, patterns, where):
        names = patterns.split() if isinstance(patterns, str) else patterns
        found = []
        for pattern in names:
            # '*' and '?' are wildcards and brackets are literal, as in get_ports;
            # a bus name alone stands for all of its bits.
            glob = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
            regex = re.compile(f"^{glob}$" if "[" in pattern else rf"^{glob}(\[\d+\])?$")
            matches = [port for port in self.mode.ports if regex.match(port)]
            need(matches, f"{where}: get_ports {pattern} matches no port of the LEF")
            found.extend(matches)
        return PortSet(found)

    def substitute(self, text, where):
        words = split_words(text, where)
        need(words, f"{where}: empty brackets")
        name = words[0][1]
        args = self.values(words[1:], where)
        if name == "get_ports":
            need(len(args) == 1, f"{where}: get_ports with options: {text}")
            return self.ports(args[0], where)
        if name == "all_inputs":
            return PortSet(p for p, d in self.mode.ports.items() if d in ("INPUT", "INOUT"))
        if name == "all_outputs":
            return PortSet(p for p, d in self.mode.ports.items() if d in ("OUTPUT", "INOUT"))
        if name == "all_clocks":
            return ClockSet(self.mode.clocks)
        if name == "get_clocks":
            need(len(args) == 1, f"{where}: get_clocks with options: {text}")
            clocks = args[0].split()
            for clock in clocks:
                need(clock in self.mode.clocks, f"{where}: get_clocks {clock}: no such clock")
            return ClockSet(clocks)
        if name == "current_design":
            return Design()
        if name == "at_mean_arrival":
            need(len(args) == 1 and args[0] in self.mode.clocks, f"{where}: at_mean_arrival of an unknown clock: {text}")
            return ["-clock", args[0], "-reference_pin", MEAN_ARRIVAL]
        if name == "info" and args[:1] == ["exists"]:
            return "0"
        raise Missing(f"{where}: command in brackets the reader does not know: [{text}]")

    # OPTIONS
    @staticmethod
    def options(args, flags, valued, where):
        """Split args into {option: value or True} and the positional rest."""
        found = {}
        rest = []
        index = 0
        while index < len(args):
            arg = args[index]
            if isinstance(arg, str) and arg.startswith("-") and not re.fullmatch(r"-?[\d.]+", arg):
                if arg in flags:
                    found[arg] = True
                elif arg in valued:
                    need(index + 1 < len(args), f"{where}: {arg} without a value")
                    found[arg] = args[index + 1]
                    index += 1
                else:
                    raise Missing(f"{where}: option {arg} the reader does not know")
            else:
                rest.append(arg)
            index += 1
        return found, rest

    @staticmethod
    def number(text, where):
        try:
            return float(text)
        except (TypeError, ValueError):
            raise Missing(f"{where}: '{text}' is not a number") from None

    @staticmethod
    def port_set(value, where):
        need(isinstance(value, PortSet), f"{where}: expected ports, got {value!r}")
        return value

    # COMMANDS
    def run_file(self, path):
        self.mode.files.append(path)
        need(len(self.mode.files) < 50, f"{path}: more than 50 files sourced, a loop")
        for line, command in split_commands(read_text(path, "constraint file"), path):
            self.run(command, f"{path}:{line}", path)

    def run(self, command, where, path):
        words = split_words(command, where)
        name = words[0][1]
        if name == "source":
            need(len(words) == 2 and words[1][0] == "plain", f"{where}: source with options: {command}")
            target = words[1][1]
            if target.startswith(CONSTRAINT_FOLDER):
                local = os.path.join(self.sdc_dir, target[len(CONSTRAINT_FOLDER):])
                need(os.path.isfile(local), f"{where}: sourced file {target} is not in {self.sdc_dir}")
                return self.run_file(local)
            if not os.path.isabs(target):
                return self.run_file(target)
            helper = read_text(target, "sourced file")
            need(re.search(r"^proc at_mean_arrival\b", helper, re.M),
                 f"{where}: sourced file {target} lies outside the constraint folder and is not sign-off's mean-arrival procedure file")
            return None
        if name == "if":
            # Only clock propagation may be conditional: it changes no port constraint.
            need(len(words) == 3, f"{where}: 'if' with else branches: {command}")
            for _, body in split_commands(words[2][1], where):
                need(split_words(body, where)[0][1] == "set_propagated_clock",
                     f"{where}: conditional command the reader cannot evaluate: {body}")
            return None
        args = self.values(words[1:], where)
        handler = getattr(self, "cmd_" + name, None)
        need(handler is not None, f"{where}: command the reader does not know: {name}")
        return handler(args, where)

    def cmd_set(self, args, where):
        need(len(args) == 2, f"{where}: set needs a name and a value")
        self.variables[args[0].lstrip(":")] = args[1]

    def cmd_create_clock(self, args, where):
        opts, rest = self.options(args, (), ("-name", "-period", "-waveform"), where)
        need("-name" in opts and "-period" in opts and len(rest) == 1, f"{where}: create_clock needs -name, -period and one port")
        self.mode.clocks[opts["-name"]] = (self.number(opts["-period"], where), sorted(self.port_set(rest[0], where)))

    def cmd_set_case_analysis(self, args, where):
        need(len(args) == 2, f"{where}: set_case_analysis needs a value and ports")
        for port in self.port_set(args[1], where):
            self.mode.cases[port] = args[0]

    def port_delay(self, table, args, where):
        opts, rest = self.options(args, ("-max", "-min", "-add_delay", "-rise", "-fall"), ("-clock", "-reference_pin"), where)
        need(len(rest) == 2 and "-clock" in opts, f"{where}: a port delay needs -clock, a value and ports")
        need(opts["-clock"] in self.mode.clocks, f"{where}: port delay on unknown clock {opts['-clock']}")
        need("-rise" not in opts and "-fall" not in opts, f"{where}: rise- or fall-only port delays are not tabled")
        sides = [side for side in ("max", "min") if f"-{side}" in opts] or ["max", "min"]
        value = self.number(rest[0], where)
        for port in self.port_set(rest[1], where):
            entries = table.setdefault(port, [])
            if "-add_delay" not in opts:
                entries[:] = [entry for entry in entries if entry[2] not in sides]
            for side in sides:
                entries.append((opts["-clock"], opts.get("-reference_pin"), side, value))

    def cmd_set_input_delay(self, args, where):
        self.port_delay(self.mode.input_delays, args, where)

    def cmd_set_output_delay(self, args, where):
        self.port_delay(self.mode.output_delays, args, where)

    def cmd_set_driving_cell(self, args, where):
        opts, rest = self.options(args, (), ("-lib_cell", "-pin"), where)
        need("-lib_cell" in opts and len(rest) == 1, f"{where}: set_driving_cell needs -lib_cell and ports")
        for port in self.port_set(rest[0], where):
            self.mode.drivers[port] = (opts["-lib_cell"], opts.get("-pin"))

    def cmd_set_load(self, args, where):
        opts, rest = self.options(args, ("-pin_load", "-wire_load"), (), where)
        need(len(rest) == 2, f"{where}: set_load needs a value and ports")
        for port in self.port_set(rest[1], where):
            self.mode.loads[port] = self.number(rest[0], where)

    def cmd_set_max_delay(self, args, where):
        opts, rest = self.options(args, ("-ignore_clock_latency",), ("-from", "-to", "-through"), where)
        need(len(rest) == 1, f"{where}: set_max_delay needs one value")
        if isinstance(opts.get("-from"), PortSet):
            for port in opts["-from"]:
                self.mode.max_delays_from.setdefault(port, []).append((self.number(rest[0], where), opts))

    def cmd_set_false_path(self, args, where):
        opts, rest = self.options(args, ("-hold", "-setup"), ("-from", "-to", "-through"), where)
        need(not rest, f"{where}: set_false_path with positional words")
        if isinstance(opts.get("-from"), PortSet):
            for port in opts["-from"]:
                self.mode.false_paths_from.setdefault(port, []).append(opts)

    def cmd_set_clock_uncertainty(self, args, where):
        opts, rest = self.options(args, ("-setup", "-hold"), (), where)
        need(len(rest) == 2, f"{where}: set_clock_uncertainty needs a value and clocks")
        for side in [s for s in ("setup", "hold") if f"-{s}" in opts] or ["setup", "hold"]:
            self.mode.uncertainty[side] = self.number(rest[0], where)

    def cmd_set_max_transition(self, args, where):
        need(len(args) == 2, f"{where}: set_max_transition needs a value and an object")
        self.mode.max_transition = self.number(args[0], where)

    def cmd_set_timing_derate(self, args, where):
        # Derates change no port constraint; the sign-off section gives their effect.
        return None

    def cmd_set_propagated_clock(self, args, where):
        return None


class PortSet(frozenset):
    pass


class ClockSet(frozenset):
    pass


class Design:
    pass


def read_mode(sdc_dir, name, ports, mode_dir=None):
    """The constraints of mode NAME: MODE_DIR/NAME.sdc (MODE_DIR defaults to SDC_DIR) and the files it sources."""
    path = os.path.join(mode_dir or sdc_dir, f"{name}.sdc")
    need(os.path.isfile(path), f"constraints: no {path} for mode {name}")
    mode = Mode(name, ports)
    Reader(mode, sdc_dir).run_file(path)
    need(mode.clocks, f"{path}: no create_clock")
    return mode
