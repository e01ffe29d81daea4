#!/usr/bin/env python3
"""Placement picture with one colour a unit, drawn from the dump of unit_picture.tcl."""

import argparse
import re
import struct
import sys
import zlib

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
CORE_OUTLINE = (160, 160, 160)
BANK_FILL = (176, 170, 156)
BANK_OUTLINE = (64, 64, 64)
REGION_OUTLINE = (200, 0, 0)
UNNAMED = (218, 218, 218)

LANE_COLOURS = [
    (31, 119, 180),
    (255, 127, 14),
    (44, 160, 44),
    (214, 39, 40),
    (148, 103, 189),
    (23, 190, 207),
    (227, 119, 194),
    (188, 189, 34),
    (140, 86, 75),
    (57, 59, 121),
]

# units of their own, with the first level that holds them
FIXED_UNITS = {
    "dfe0": ((255, 200, 0), "u_receive"),
    "dfe1": ((170, 110, 0), "u_receive"),
    "precoder": ((0, 128, 128), "u_transmit"),
    "ffe": ((199, 21, 133), "u_receive"),
    "hub": (BLACK, "u_receive"),
    "timing": ((0, 210, 120), "u_receive"),
    "decoder": ((128, 0, 0), "u_decoder"),
}

OTHER_COLOURS = [
    (0, 0, 230),
    (255, 80, 0),
    (120, 190, 0),
    (100, 80, 200),
    (0, 170, 255),
    (210, 150, 30),
    (80, 100, 40),
    (255, 20, 150),
    (90, 90, 90),
    (0, 90, 60),
]

# 5x7 glyphs, one row a byte, most significant of 5 bits on the left
FONT = {
    'A': (0x0e, 0x11, 0x11, 0x1f, 0x11, 0x11, 0x11),
    'B': (0x1e, 0x11, 0x11, 0x1e, 0x11, 0x11, 0x1e),
    'C': (0x0e, 0x11, 0x10, 0x10, 0x10, 0x11, 0x0e),
    'D': (0x1e, 0x11, 0x11, 0x11, 0x11, 0x11, 0x1e),
    'E': (0x1f, 0x10, 0x10, 0x1e, 0x10, 0x10, 0x1f),
    'F': (0x1f, 0x10, 0x10, 0x1e, 0x10, 0x10, 0x10),
    'G': (0x0e, 0x11, 0x10, 0x17, 0x11, 0x11, 0x0f),
    'H': (0x11, 0x11, 0x11, 0x1f, 0x11, 0x11, 0x11),
    'I': (0x0e, 0x04, 0x04, 0x04, 0x04, 0x04, 0x0e),
    'J': (0x07, 0x02, 0x02, 0x02, 0x02, 0x12, 0x0c),
    'K': (0x11, 0x12, 0x14, 0x18, 0x14, 0x12, 0x11),
    'L': (0x10, 0x10, 0x10, 0x10, 0x10, 0x10, 0x1f),
    'M': (0x11, 0x1b, 0x15, 0x15, 0x11, 0x11, 0x11),
    'N': (0x11, 0x11, 0x19, 0x15, 0x13, 0x11, 0x11),
    'O': (0x0e, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0e),
    'P': (0x1e, 0x11, 0x11, 0x1e, 0x10, 0x10, 0x10),
    'Q': (0x0e, 0x11, 0x11, 0x11, 0x15, 0x12, 0x0d),
    'R': (0x1e, 0x11, 0x11, 0x1e, 0x14, 0x12, 0x11),
    'S': (0x0f, 0x10, 0x10, 0x0e, 0x01, 0x01, 0x1e),
    'T': (0x1f, 0x04, 0x04, 0x04, 0x04, 0x04, 0x04),
    'U': (0x11, 0x11, 0x11, 0x11, 0x11, 0x11, 0x0e),
    'V': (0x11, 0x11, 0x11, 0x11, 0x11, 0x0a, 0x04),
    'W': (0x11, 0x11, 0x11, 0x15, 0x15, 0x15, 0x0a),
    'X': (0x11, 0x11, 0x0a, 0x04, 0x0a, 0x11, 0x11),
    'Y': (0x11, 0x11, 0x0a, 0x04, 0x04, 0x04, 0x04),
    'Z': (0x1f, 0x01, 0x02, 0x04, 0x08, 0x10, 0x1f),
    '0': (0x0e, 0x11, 0x13, 0x15, 0x19, 0x11, 0x0e),
    '1': (0x04, 0x0c, 0x04, 0x04, 0x04, 0x04, 0x0e),
    '2': (0x0e, 0x11, 0x01, 0x02, 0x04, 0x08, 0x1f),
    '3': (0x1f, 0x02, 0x04, 0x02, 0x01, 0x11, 0x0e),
    '4': (0x02, 0x06, 0x0a, 0x12, 0x1f, 0x02, 0x02),
    '5': (0x1f, 0x10, 0x1e, 0x01, 0x01, 0x11, 0x0e),
    '6': (0x06, 0x08, 0x10, 0x1e, 0x11, 0x11, 0x0e),
    '7': (0x1f, 0x01, 0x02, 0x04, 0x08, 0x08, 0x08),
    '8': (0x0e, 0x11, 0x11, 0x0e, 0x11, 0x11, 0x0e),
    '9': (0x0e, 0x11, 0x11, 0x0f, 0x01, 0x02, 0x0c),
    '_': (0x00, 0x00, 0x00, 0x00, 0x00, 0x00, 0x1f),
    '.': (0x00, 0x00, 0x00, 0x00, 0x00, 0x0c, 0x0c),
    '-': (0x00, 0x00, 0x00, 0x1f, 0x00, 0x00, 0x00),
    '(': (0x02, 0x04, 0x08, 0x08, 0x08, 0x04, 0x02),
    ')': (0x08, 0x04, 0x02, 0x02, 0x02, 0x04, 0x08),
    ' ': (0, 0, 0, 0, 0, 0, 0),
}


class Image:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(WHITE) * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0 = max(0, x0)
        y0 = max(0, y0)
        x1 = min(self.width, x1)
        y1 = min(self.height, y1)
        if x0 >= x1 or y0 >= y1:
            return
        run = bytes(colour) * (x1 - x0)
        for y in range(y0, y1):
            start = 3 * (y * self.width + x0)
            self.pixels[start:start + len(run)] = run

    def outline(self, x0, y0, x1, y1, colour):
        self.fill(x0, y0, x1, y0 + 1, colour)
        self.fill(x0, y1 - 1, x1, y1, colour)
        self.fill(x0, y0, x0 + 1, y1, colour)
        self.fill(x1 - 1, y0, x1, y1, colour)

    def text(self, x, y, string, colour, scale):
        for char in string.upper():
            rows = FONT.get(char, FONT[' '])
            for row, bits in enumerate(rows):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def write_png(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride])
                       for y in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", header))
            png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            png.write(chunk(b"IEND", b""))


def read_dump(path):
    boxes = {"die": [], "core": [], "bank": [], "region": [], "cell": []}
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if len(fields) == 6 and fields[0] in boxes:
                boxes[fields[0]].append((fields[1], *map(int, fields[2:])))
    return boxes


def darker(colour):
    return tuple(int(0.55 * value) for value in colour)


def unit_style(unit, others):
    """Colour and legend label of one unit."""
    match = re.fullmatch(r"lane(\d+)", unit)
    if match:
        index = int(match.group(1))
        return LANE_COLOURS[index % len(LANE_COLOURS)], f"lane {index}"
    match = re.fullmatch(r"pair(\d+)", unit)
    if match:
        index = int(match.group(1))
        return darker(LANE_COLOURS[(2 * index) % len(LANE_COLOURS)]), f"pair {index}"
    match = re.fullmatch(r"dfe(\d+)", unit)
    if match and unit in FIXED_UNITS:
        return FIXED_UNITS[unit][0], f"dfe {match.group(1)}"
    if unit in FIXED_UNITS:
        return FIXED_UNITS[unit][0], unit
    if unit == "unnamed":
        return UNNAMED, unit
    colour = OTHER_COLOURS[others.index(unit) % len(OTHER_COLOURS)]
    holders = {holder for _, holder in FIXED_UNITS.values()}
    return colour, f"{unit} rest" if unit in holders else unit


def legend_order(unit):
    for rank, pattern in enumerate([r"lane(\d+)", r"pair(\d+)", r"dfe(\d+)"]):
        match = re.fullmatch(pattern, unit)
        if match:
            return (rank, int(match.group(1)), "")
    if unit in FIXED_UNITS:
        return (3, list(FIXED_UNITS).index(unit), "")
    if unit == "unnamed":
        return (5, 0, "")
    return (4, 0, unit)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="text file written by unit_picture.tcl")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    boxes = read_dump(args.dump)
    if not boxes["die"] or not boxes["cell"]:
        sys.exit(f"{args.dump}: no die or no placed cells")

    # die to pixels, north up
    _, die_x0, die_y0, die_x1, die_y1 = boxes["die"][0]
    margin = 10
    scale = (args.width - 2 * margin) / (die_x1 - die_x0)
    layout_height = round((die_y1 - die_y0) * scale) + 2 * margin

    def pixels(box):
        x0 = margin + round((box[1] - die_x0) * scale)
        x1 = margin + round((box[3] - die_x0) * scale)
        y0 = layout_height - margin - round((box[4] - die_y0) * scale)
        y1 = layout_height - margin - round((box[2] - die_y0) * scale)
        return x0, y0, max(x1, x0 + 1), max(y1, y0 + 1)

    # units and their colours
    cells = {}
    for cell in boxes["cell"]:
        cells.setdefault(cell[0], []).append(cell)
    counts = {unit: len(members) for unit, members in cells.items()}
    units = sorted(counts, key=legend_order)
    others = [unit for unit in units if legend_order(unit)[0] == 4]
    styles = {unit: unit_style(unit, others) for unit in units}

    # legend rows below the layout
    text_scale = 2
    swatch = 7 * text_scale
    entries = [(styles[unit][0], f"{styles[unit][1]} ({counts[unit]})") for unit in units]
    entries.append((BANK_FILL, f"bank ({len(boxes['bank'])})"))
    column_width = swatch + 8 + max(len(label) for _, label in entries) * 6 * text_scale + 24
    columns = max(1, (args.width - 2 * margin) // column_width)
    row_height = swatch + 8
    rows = -(-len(entries) // columns)
    image = Image(args.width, layout_height + rows * row_height + margin)

    # layout
    for box in boxes["core"]:
        image.outline(*pixels(box), CORE_OUTLINE)
    for box in boxes["bank"]:
        image.fill(*pixels(box), BANK_FILL)
    drawing_order = ["unnamed"] + sorted((unit for unit in units if unit != "unnamed"),
                                         key=lambda unit: -counts[unit])
    for unit in drawing_order:
        colour = styles[unit][0]
        for cell in cells[unit]:
            image.fill(*pixels(cell), colour)
    for box in boxes["bank"]:
        image.outline(*pixels(box), BANK_OUTLINE)
    for box in boxes["region"]:
        image.outline(*pixels(box), REGION_OUTLINE)
    for box in boxes["die"]:
        image.outline(*pixels(box), BLACK)

    # legend
    for index, (colour, label) in enumerate(entries):
        x = margin + (index % columns) * column_width
        y = layout_height + (index // columns) * row_height
        image.fill(x, y, x + swatch, y + swatch, colour)
        image.outline(x, y, x + swatch, y + swatch, BLACK)
        image.text(x + swatch + 8, y, label, BLACK, text_scale)

    image.write_png(args.png)

    print(f"{args.png}: {image.width} x {image.height} pixels, "
          f"{len(boxes['cell'])} cells, {len(boxes['bank'])} banks, {len(boxes['region'])} region boxes")
    for colour, label in entries:
        print(f"  #{colour[0]:02x}{colour[1]:02x}{colour[2]:02x}  {label}")


if __name__ == "__main__":
    main()
