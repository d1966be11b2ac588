"""Liberty reader for the block's timing models: groups, simple and complex attributes.

A group is a dict with 'type', 'args', 'attrs' (name -> value or list of args)
and 'groups' (list of groups). Anything the grammar below does not cover
raises LibertyError, so that a check built on it fails instead of skipping.
"""

import re

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class LibertyError(Exception):
    pass


def tokens(text):
    pos = 0
    end = len(text.rstrip())
    while pos < end:
        match = TOKEN.match(text, pos)
        if not match or match.end() == pos:
            raise LibertyError(f"unreadable text at offset {pos}: {text[pos:pos + 40]!r}")
        pos = match.end()
        comment, string, punct, _, word = match.groups()
        if comment is not None or _ is not None:
            continue
        if string is not None:
            yield ("str", string[1:-1])
        elif punct is not None:
            yield ("punct", punct)
        else:
            yield ("word", word)


def parse(text):
    """The library group of a Liberty text."""
    stream = list(tokens(text))
    try:
        group, pos = _statement(stream, 0)
    except IndexError:
        raise LibertyError("the text ends inside a group or a statement")
    if not isinstance(group, dict) or group["type"] != "library":
        raise LibertyError("the text does not open with a library group")
    if pos != len(stream):
        raise LibertyError(f"text after the library group (token {pos} of {len(stream)})")
    return group


def _expect(stream, pos, value):
    if pos >= len(stream) or stream[pos] != ("punct", value):
        got = stream[pos] if pos < len(stream) else "end of text"
        raise LibertyError(f"expected '{value}' at token {pos}, got {got}")
    return pos + 1


def _args(stream, pos):
    pos = _expect(stream, pos, "(")
    args = []
    while stream[pos] != ("punct", ")"):
        kind, value = stream[pos]
        if kind == "punct" and value == ",":
            pos += 1
            continue
        if kind == "punct":
            raise LibertyError(f"unexpected '{value}' in an argument list at token {pos}")
        args.append(value)
        pos += 1
    return args, pos + 1


def _statement(stream, pos):
    """One statement from pos: a group (returned) or an attribute (None, stored by the caller)."""
    kind, name = stream[pos]
    if kind != "word":
        raise LibertyError(f"expected a name at token {pos}, got {stream[pos]}")
    pos += 1
    if stream[pos] == ("punct", ":"):
        value = stream[pos + 1][1]
        pos += 2
        # A value may run on over several words (area : 3390323.500 with no ';').
        while pos < len(stream) and stream[pos][0] in ("word", "str") and stream[pos + 1] != ("punct", ":") \
                and stream[pos + 1] != ("punct", "("):
            value += " " + stream[pos][1]
            pos += 1
        if pos < len(stream) and stream[pos] == ("punct", ";"):
            pos += 1
        return ("attr", name, value), pos
    args, pos = _args(stream, pos)
    if pos < len(stream) and stream[pos] == ("punct", "{"):
        group = {"type": name, "args": args, "attrs": {}, "groups": []}
        pos += 1
        while stream[pos] != ("punct", "}"):
            item, pos = _statement(stream, pos)
            if isinstance(item, tuple):
                group["attrs"][item[1]] = item[2]
            else:
                group["groups"].append(item)
        return group, pos + 1
    if pos < len(stream) and stream[pos] == ("punct", ";"):
        pos += 1
    return ("attr", name, args), pos


def numbers(value):
    """The numbers of a values() or index_() argument list."""
    found = []
    for arg in value:
        for part in arg.split(","):
            part = part.strip()
            if part:
                found.append(float(part))
    return found
