#!/usr/bin/env python3
"""Congestion map of a global route: wire per bin against the raw track supply.

usage: congestion_map.py SEGMENTS DEF TEXT PNG
"""
import re
import struct
import sys
import zlib

# ASAP7 signal layers: pitch in nm and direction
LAYERS = {"M2": (36, "H"), "M3": (36, "V"), "M4": (48, "H"),
          "M5": (48, "V"), "M6": (64, "H"), "M7": (64, "V")}
BIN = 5400  # nm, twenty rows


def die_size(def_path):
    with open(def_path) as f:
        for line in f:
            m = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if m:
                x0, y0, x1, y1 = map(int, m.groups())
                return x1 - x0, y1 - y0
    sys.exit("congestion_map: no DIEAREA in " + def_path)


def usage(segments_path, columns, rows):
    wire = {"H": [[0.0] * columns for _ in range(rows)], "V": [[0.0] * columns for _ in range(rows)]}
    with open(segments_path) as f:
        for line in f:
            parts = line.split()
            if len(parts) != 6 or parts[2] != parts[5] or parts[2] not in LAYERS:
                continue
            x0, y0, x1, y1 = int(parts[0]), int(parts[1]), int(parts[3]), int(parts[4])
            pitch, direction = LAYERS[parts[2]]
            # wire length in tracks' worth of one bin
            if direction == "H":
                row = min(rows - 1, y0 // BIN)
                lo, hi = sorted((x0, x1))
                for column in range(lo // BIN, min(columns - 1, hi // BIN) + 1):
                    overlap = min(hi, (column + 1) * BIN) - max(lo, column * BIN)
                    wire["H"][row][column] += overlap * pitch
            else:
                column = min(columns - 1, x0 // BIN)
                lo, hi = sorted((y0, y1))
                for row in range(lo // BIN, min(rows - 1, hi // BIN) + 1):
                    overlap = min(hi, (row + 1) * BIN) - max(lo, row * BIN)
                    wire["V"][row][column] += overlap * pitch
    # Supply of one direction in a bin: its layers' tracks over the bin's length.
    layers = {"H": sum(1 for p, d in LAYERS.values() if d == "H"),
              "V": sum(1 for p, d in LAYERS.values() if d == "V")}
    for direction in wire:
        supply = layers[direction] * BIN * BIN
        for row in wire[direction]:
            for column in range(columns):
                row[column] = 100.0 * row[column] / supply
    return wire


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def colour(percent):
    # blue at 0, green at 30, red at 60 and over
    t = max(0.0, min(1.0, percent / 60.0))
    if t < 0.5:
        return (0, int(510 * t), int(255 * (1 - 2 * t)))
    return (int(510 * (t - 0.5)), int(255 * (2 - 2 * t)), 0)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    segments_path, def_path, text_path, png_path = sys.argv[1:]
    width, height = die_size(def_path)
    columns, rows = -(-width // BIN), -(-height // BIN)
    wire = usage(segments_path, columns, rows)

    with open(text_path, "w") as f:
        f.write("Wire per %.1f um bin as a share of the raw tracks of M2 to M7, north at the top.\n" % (BIN / 1000))
        f.write("Digit d is d0 to d9 %, '#' is 100 % or more.\n")
        for direction, title in (("H", "horizontal (M2, M4, M6)"), ("V", "vertical (M3, M5, M7)")):
            f.write("\n%s\n" % title)
            for row in reversed(wire[direction]):
                f.write("".join("#" if v >= 100 else str(int(v // 10)) for v in row) + "\n")
            peak = max(max(r) for r in wire[direction])
            f.write("peak %.0f %%\n" % peak)

    scale = 8
    gap = 2
    image_width = columns * scale
    image_height = 2 * rows * scale + gap * scale
    pixels = [255] * (image_width * image_height * 3)
    for band, direction in enumerate(("H", "V")):
        for row in range(rows):
            for column in range(columns):
                rgb = colour(wire[direction][row][column])
                top = band * (rows + gap) * scale + (rows - 1 - row) * scale
                for dy in range(scale):
                    base = ((top + dy) * image_width + column * scale) * 3
                    pixels[base:base + scale * 3] = list(rgb) * scale
    write_png(png_path, pixels, image_width, image_height)


if __name__ == "__main__":
    main()
