"""Liberty groups and attributes, read line by line.

A group opens with 'name (args) {' and closes with '}'; a simple attribute
is 'name : value ;' (the ';' may be missing at the end of a line, as in the
timing models that write_timing_model writes); a complex attribute is
'name (args) ;'. Lines that end in a backslash continue on the next.
"""

import re

from rst import Missing, need, read_text

GROUP = re.compile(r'^(?P<kind>\w+)\s*\((?P<args>[^)]*)\)\s*\{$')
SIMPLE = re.compile(r'^(?P<name>\w+)\s*:\s*(?P<value>.*?)\s*;?$')
COMPLEX = re.compile(r'^(?P<name>\w+)\s*\((?P<args>.*)\)\s*;?$')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, name, where):
        need(name in self.attrs, f"{where}: {self.kind}({self.name()}) has no attribute {name}")
        return self.attrs[name]


def words(args):
    return [word.strip().strip('"').strip() for word in args.split(",") if word.strip()]


def read(path):
    """The top 'library' group of a Liberty file."""
    text = read_text(path, "Liberty")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    stack = []
    top = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        where = f"{path}:{number}"
        match = GROUP.match(line)
        if match:
            group = Group(match["kind"], words(match["args"]))
            if stack:
                stack[-1].groups.append(group)
            elif top is None:
                top = group
            else:
                raise Missing(f"{where}: a second top-level group")
            stack.append(group)
            continue
        if line == "}":
            need(stack, f"{where}: '}}' closes no group")
            stack.pop()
            continue
        need(stack, f"{where}: text outside the library group: {line}")
        match = SIMPLE.match(line)
        if match:
            stack[-1].attrs[match["name"]] = match["value"].strip('"')
            continue
        match = COMPLEX.match(line)
        if match:
            stack[-1].attrs.setdefault(match["name"], []).append(words(match["args"]))
            continue
        raise Missing(f"{where}: Liberty line not understood: {line}")
    need(top is not None and top.kind == "library", f"{path}: no library group")
    need(not stack, f"{path}: {len(stack)} groups left open at the end")
    return top


def cells(path):
    """{cell: (area um2, {pin: direction})} of a cell library."""
    library = read(path)
    table = {}
    for cell in library.children("cell"):
        where = f"{path}: cell {cell.name()}"
        try:
            area = float(cell.attr("area", where))
        except ValueError:
            raise Missing(f"{where}: area is not a number: {cell.attrs['area']}") from None
        pins = {}
        for pin in cell.children("pin"):
            pins[pin.name()] = pin.attr("direction", f"{where} pin {pin.name()}")
        for bus in cell.children("bus"):
            for pin in bus.children("pin"):
                pins[pin.name()] = pin.attrs.get("direction") or bus.attr("direction", f"{where} bus {bus.name()}")
        table[cell.name()] = (area, pins)
    need(table, f"{path}: no cell")
    return table


def clock_tree_paths(path, cell_name):
    """{clock pin: {'min'|'max': {'rise'|'fall': ns}}} of a block's timing model.

    write_timing_model gives each propagated clock's input pin a
    min_clock_tree_path and a max_clock_tree_path timing group, each with a
    scalar cell_rise and cell_fall: the earliest and latest clock arrival at
    the registers, from the pin.
    """
    library = read(path)
    unit = library.attr("time_unit", path)
    need(unit == "1ns", f"{path}: time_unit is {unit}, not 1ns")
    matches = [cell for cell in library.children("cell") if cell.name() == cell_name]
    need(len(matches) == 1, f"{path}: {len(matches)} cells named {cell_name}")
    found = {}
    for pin in matches[0].children("pin"):
        for timing in pin.children("timing"):
            kind = timing.attrs.get("timing_type", "")
            if kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            side = kind.split("_")[0]
            where = f"{path}: pin {pin.name()} {kind}"
            for edge in ("rise", "fall"):
                tables = timing.children(f"cell_{edge}")
                need(len(tables) == 1, f"{where}: {len(tables)} cell_{edge} tables")
                values = tables[0].attrs.get("values", [])
                need(len(values) == 1 and len(values[0]) == 1,
                     f"{where}: cell_{edge} is not one scalar value: {values}")
                value = float(values[0][0])
                entry = found.setdefault(pin.name(), {}).setdefault(side, {})
                need(edge not in entry, f"{where}: two cell_{edge} values")
                entry[edge] = value
    return found
