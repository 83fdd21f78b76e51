#!/usr/bin/env python3
"""Placed start picture"""
import struct
import sys
import zlib

boxes, png = sys.argv[1], sys.argv[2]
width = 800
colours = {
    "partition": (205, 205, 205),
    "block_obstacle": (240, 150, 40),
    "trunk_obstacle": (200, 0, 200),
    "cell": (120, 150, 200),
    "clock_group": (0, 140, 0),
    "clock_port": (220, 0, 0),
    "link": (30, 30, 160),
    "label": (0, 0, 0),
}

# Glyphs of the partition names, five columns by seven rows
GLYPHS = {
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "_": ["00000", "00000", "00000", "00000", "00000", "00000", "11111"],
    "f": ["00110", "01001", "01000", "11100", "01000", "01000", "01000"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11111", "00010", "00100", "00010", "00001", "10001", "01110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
}

# Read the boxes in database units
items, links, labels = [], [], []
die = None
for line in open(boxes):
    fields = line.split()
    if fields[0] == "die":
        die = list(map(int, fields[1:5]))
    elif fields[0] == "link":
        links.append(list(map(int, fields[1:5])))
    else:
        items.append((fields[0], list(map(int, fields[1:5]))))
        if fields[0] == "partition":
            labels.append((fields[5], items[-1][1]))
if die is None or not items:
    sys.exit("start_picture: the box list has no die or no boxes")
x0, y0, x1, y1 = die
scale = width / (x1 - x0)
height = int((y1 - y0) * scale) + 1
pixels = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]


def dot(column, row, colour):
    if 0 <= column < width and 0 <= row < height:
        pixels[height - 1 - row][3 * column:3 * column + 3] = bytes(colour)


def fill(box, colour, grow=0):
    left = max(0, int((min(box[0], box[2]) - x0) * scale) - grow)
    right = min(width - 1, int((max(box[0], box[2]) - x0) * scale) + grow)
    bottom = max(0, int((min(box[1], box[3]) - y0) * scale) - grow)
    top = min(height - 1, int((max(box[1], box[3]) - y0) * scale) + grow)
    for row in range(bottom, top + 1):
        pixels[height - 1 - row][3 * left:3 * right + 3] = bytes(colour) * (right - left + 1)


def line(ends, colour):
    ax, ay, bx, by = ((value - origin) * scale for value, origin in zip(ends, (x0, y0, x0, y0)))
    steps = int(max(abs(bx - ax), abs(by - ay))) + 1
    for step in range(steps + 1):
        t = step / steps
        dot(int(ax + (bx - ax) * t), int(ay + (by - ay) * t), colour)


def text(name, box):
    size = 2
    column = int(((box[0] + box[2]) / 2 - x0) * scale) - len(name) * 3 * size
    row = int(((box[1] + box[3]) / 2 - y0) * scale) + 4 * size
    for glyph in name:
        for y, bits in enumerate(GLYPHS.get(glyph, GLYPHS["_"])):
            for x, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            dot(column + x * size + dx, row - y * size - dy, colours["label"])
        column += 6 * size


# Draw partitions, obstacles, cells, the clock group, then ports and links
for kind in ("partition", "block_obstacle", "trunk_obstacle", "cell", "clock_group", "clock_port"):
    for each, box in items:
        if each == kind:
            fill(box, colours[kind], {"clock_group": 1, "clock_port": 3}.get(kind, 0))
for ends in links:
    line(ends, colours["link"])
for name, box in labels:
    text(name, box)

# Write the PNG
raw = b"".join(b"\x00" + bytes(row) for row in pixels)


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"start_picture: wrote {png}, {width} x {height} pixels")
