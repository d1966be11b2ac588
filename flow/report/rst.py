"""reStructuredText output for the hand-off tables, and the one error they stop on."""


class Missing(Exception):
    """An input that is absent, or a file, section or line that does not read as expected.

    The tables stop on it: a figure is never printed as 0 or left blank in
    place of one that could not be read.
    """


def need(condition, message):
    if not condition:
        raise Missing(message)


def read_text(path, what):
    """The text of an input file, or Missing naming what the file was for."""
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            return handle.read()
    except OSError as error:
        raise Missing(f"{what}: cannot read {path} ({error.strerror})") from None


def heading(text, underline="~"):
    return [text, underline * len(text), ""]


def list_table(header, rows, widths=None):
    """A list-table; every cell must be a non-empty string."""
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        need(len(row) == len(header), f"table row {row} has {len(row)} cells against {len(header)} columns")
        for index, cell in enumerate(row):
            need(isinstance(cell, str) and cell.strip(), f"table row {row}: cell {index + 1} is empty")
            lines.append(("   * - " if index == 0 else "     - ") + cell)
    lines.append("")
    return lines


def number(value, digits=0):
    """A figure with thousands separators, as the project's documents write them."""
    return f"{value:,.{digits}f}"
