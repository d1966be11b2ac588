"""RGB raster pictures for the measurement maps: boxes, outlines, text, PNG.

The OpenROAD Python has numpy but no imaging library, so the maps draw on a
numpy array and write the PNG with zlib. Text uses a 5 x 7 pixel capital
font, scaled up, which is all a legend and a title need.
"""

import struct
import zlib

import numpy as np

# One glyph a character: seven rows of five pixels, top row first.
FONT = {
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "+": "00000 00100 00100 11111 00100 00100 00000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    ">": "01000 00100 00010 00001 00010 00100 01000",
    "<": "00010 00100 01000 10000 01000 00100 00010",
    "=": "00000 00000 11111 00000 11111 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
}
GLYPHS = {c: np.array([[bit == "1" for bit in row] for row in rows.split()]) for c, rows in FONT.items()}


def canvas(width, height, colour=(255, 255, 255)):
    image = np.zeros((height, width, 3), dtype=np.uint8)
    image[:, :] = colour
    return image


def text(image, x, y, string, scale=2, colour=(0, 0, 0)):
    """Writes capitals with their top left corner at (x, y); returns the width in pixels.

    A character the font lacks stops the picture: a silent gap would read as
    a different figure."""
    pen = x
    for char in string.upper():
        if char not in GLYPHS:
            raise ValueError(f"raster: no glyph for {char!r}")
        mask = np.kron(GLYPHS[char], np.ones((scale, scale), dtype=bool))
        h, w = mask.shape
        region = image[y:y + h, pen:pen + w]
        region[mask[:region.shape[0], :region.shape[1]]] = colour
        pen += w + scale
    return pen - x


def outline(image, x0, y0, x1, y1, colour=(0, 0, 0), width=2):
    """Draws the border of the box from (x0, y0) to (x1, y1), corners in pixels."""
    h, w = image.shape[:2]
    x0, x1 = max(0, min(x0, x1)), min(w, max(x0, x1))
    y0, y1 = max(0, min(y0, y1)), min(h, max(y0, y1))
    image[y0:y0 + width, x0:x1] = colour
    image[max(y0, y1 - width):y1, x0:x1] = colour
    image[y0:y1, x0:x0 + width] = colour
    image[y0:y1, max(x0, x1 - width):x1] = colour


def write_png(image, path, notes=None):
    """Writes image as an 8-bit RGB PNG; notes become tEXt chunks (keyword: text)."""
    raw = b"".join(b"\x00" + image[r].tobytes() for r in range(image.shape[0]))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data \
            + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                  + b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
                             for key, value in (notes or {}).items())
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
