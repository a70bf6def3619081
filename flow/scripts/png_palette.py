#!/usr/bin/env python3
"""Rewrites a layout picture as a palette PNG, which keeps it small enough for the repository."""

import struct
import sys
import zlib


def read_png(path):
    with open(path, "rb") as file:
        data = file.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    if depth != 8 or color not in (2, 6) or interlace:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA pictures without interlace are read")
    channels = 3 if color == 2 else 4
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for i in range(stride):
            left = line[i - channels] if i >= channels else 0
            up = previous[i]
            corner = previous[i - channels] if i >= channels else 0
            if kind == 1:
                line[i] = (line[i] + left) & 0xFF
            elif kind == 2:
                line[i] = (line[i] + up) & 0xFF
            elif kind == 3:
                line[i] = (line[i] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                nearest = (left, up, corner)[distances.index(min(distances))]
                line[i] = (line[i] + nearest) & 0xFF
        rows.append(bytes(line))
        previous = line
    return width, height, channels, rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def write_palette_png(path, width, height, channels, rows):
    # Exact colours where they fit in a palette, else 3-3-2 bits of red, green and blue.
    colours = set()
    for line in rows:
        for x in range(width):
            colours.add(line[x * channels:x * channels + 3])
            if len(colours) > 256:
                break
    reduce = len(colours) > 256
    palette = {}
    indexed = []
    for line in rows:
        out = bytearray([0])
        for x in range(width):
            red, green, blue = line[x * channels:x * channels + 3]
            if reduce:
                red, green, blue = red & 0xE0, green & 0xE0, blue & 0xC0
            key = bytes((red, green, blue))
            if key not in palette:
                palette[key] = len(palette)
            out.append(palette[key])
        indexed.append(bytes(out))
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"PLTE", b"".join(palette)))
        file.write(chunk(b"IDAT", zlib.compress(b"".join(indexed), 9)))
        file.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    picture = sys.argv[1]
    write_palette_png(picture, *read_png(picture))
