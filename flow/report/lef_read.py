"""Macros of a LEF file: size, and each pin's direction, use and shapes."""

import re

from rst import Missing, need, read_text


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []  # (layer, x0, y0, x1, y1) in um


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None  # (width, height) in um
        self.pins = {}


def read(path):
    """{macro name: Macro} of one LEF file."""
    text = read_text(path, "LEF")
    macros = {}
    macro = pin = layer = None
    in_obs = False
    # LEF statements end with ';' or stand alone (PORT, END, MACRO ... lines).
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        where = f"{path}:{number}"
        if key == "MACRO":
            macro = macros.setdefault(words[1], Macro(words[1]))
        elif macro is None:
            continue
        elif key == "SIZE":
            need(len(words) == 4 and words[2] == "BY", f"{where}: SIZE line not 'SIZE W BY H': {raw.strip()}")
            macro.size = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = macro.pins.setdefault(words[1], Pin(words[1]))
        elif key == "OBS":
            in_obs = True
        elif key == "END":
            if in_obs and len(words) == 1:
                in_obs = False
            elif pin is not None and len(words) == 2 and words[1] == pin.name:
                pin = None
            elif len(words) == 2 and words[1] == macro.name:
                need(macro.size is not None, f"{path}: macro {macro.name} has no SIZE")
                macro = None
        elif in_obs or pin is None:
            continue
        elif key == "DIRECTION":
            pin.direction = words[1]
        elif key == "USE":
            pin.use = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            try:
                x0, y0, x1, y1 = (float(value) for value in values[-4:])
            except ValueError:
                raise Missing(f"{where}: RECT line does not read as four numbers: {raw.strip()}") from None
            need(layer is not None, f"{where}: RECT before any LAYER in pin {pin.name}")
            pin.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    need(macros, f"{path}: no MACRO in the LEF")
    return macros


def block(path, name):
    """The one macro of an abstract LEF, by the design's name."""
    macros = read(path)
    need(name in macros, f"{path}: no MACRO {name} (it holds {', '.join(sorted(macros))})")
    macro = macros[name]
    need(macro.pins, f"{path}: macro {name} has no pin")
    for pin in macro.pins.values():
        need(pin.direction, f"{path}: pin {pin.name} has no DIRECTION")
        need(pin.shapes, f"{path}: pin {pin.name} has no shape")
    return macro


BIT = re.compile(r"^(?P<base>[^\[\]]+)\[(?P<index>\d+)\]$")


def split_bit(name):
    """(bus name, index) of a bus bit, or (name, None) of a scalar port."""
    match = BIT.match(name)
    return (match["base"], int(match["index"])) if match else (name, None)
