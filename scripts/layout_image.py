#!/usr/bin/env python3
"""Draw a placed block as a PNG: macros in grey, cells coloured by unit, pins in black."""
import argparse
import struct
import zlib

# Unit colours, by instance name prefix
COLOURS = [
    ("u_ingress", (31, 119, 180)),
    ("u_desc_table", (255, 127, 14)),
    ("u_fmt_decimal", (44, 160, 44)),
    ("u_fmt_base64", (214, 39, 40)),
    ("u_fmt_escape", (148, 103, 189)),
    ("u_token_asm", (140, 86, 75)),
    ("u_text_packer", (227, 119, 194)),
    ("u_text_scatter", (188, 189, 34)),
    ("u_text_ring", (23, 190, 207)),
    ("u_lane_egress", (255, 187, 120)),
    ("u_station", (44, 160, 44)),
    ("u_ingress", (31, 119, 180)),
    ("u_egress", (214, 39, 40)),
    ("u_broadcast", (255, 127, 14)),
    ("u_reset", (148, 103, 189)),
]
OTHER = (127, 127, 127)
MACRO = (200, 200, 200)
MACRO_EDGE = (90, 90, 90)


def colour_of(name):
    for prefix, colour in COLOURS:
        if name.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("tsv")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

records = [line.rstrip("\n").split("\t") for line in open(args.tsv)]
die = records[0]
x0, y0, x1, y1 = (int(value) for value in die[2:6])
scale = args.width / (x1 - x0)
width = args.width
height = max(1, int((y1 - y0) * scale))
pixels = bytearray([255] * width * height * 3)


def fill(box, colour):
    left = int((box[0] - x0) * scale)
    right = max(left + 1, int((box[2] - x0) * scale))
    top = height - int((box[3] - y0) * scale)
    bottom = max(top + 1, height - int((box[1] - y0) * scale))
    for y in range(max(0, top), min(height, bottom)):
        row = y * width * 3
        for x in range(max(0, left), min(width, right)):
            pixels[row + 3 * x:row + 3 * x + 3] = bytes(colour)


def outline(box, colour):
    fill((box[0], box[1], box[2], box[1] + 1 / scale), colour)
    fill((box[0], box[3] - 1 / scale, box[2], box[3]), colour)
    fill((box[0], box[1], box[0] + 1 / scale, box[3]), colour)
    fill((box[2] - 1 / scale, box[1], box[2], box[3]), colour)


# Macros, then cells, then pins on top
for kind, name, *box in records[1:]:
    if kind == "macro":
        box = [int(value) for value in box]
        fill(box, MACRO)
        outline(box, MACRO_EDGE)
for kind, name, *box in records[1:]:
    if kind == "cell":
        fill([int(value) for value in box], colour_of(name))
for kind, name, *box in records[1:]:
    if kind == "pin":
        box = [int(value) for value in box]
        grown = 2 / scale
        fill((box[0] - grown, box[1] - grown, box[2] + grown, box[3] + grown), (0, 0, 0))
outline((x0, y0, x1, y1), (0, 0, 0))

write_png(args.png, width, height, pixels)
