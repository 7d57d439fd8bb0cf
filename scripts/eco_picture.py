#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_picture.py    Where the ECO's new cells landed
# ------------------------------------------------------------------------------
"""Usage: eco_picture.py --def FINAL.def --placement placement.rpt --lef MACRO.lef... --out PNG [--width N]

Draws the die, the macros and the copy regions of the ECO's DEF, and each
new cell of the placement report as a dot coloured by its unit."""

import argparse
import re
import struct
import sys
import zlib

import numpy as np

UNITS = [("u_compare.", (230, 60, 50)), ("u_ring.", (250, 210, 40)), ("u_primary.", (70, 200, 230)),
         ("u_shadow.", (90, 210, 90)), ("", (250, 250, 250))]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--placement", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros, for their sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=640)
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = options.width / die[2]
    height = int(round(die[3] * scale))
    pixels = np.full((height, options.width, 3), 24, np.uint8)

    def box(x0, y0, x1, y1, colour, fill):
        left, right = int(x0 * scale), min(options.width - 1, int(x1 * scale))
        top, bottom = height - 1 - min(height - 1, int(y1 * scale)), height - 1 - int(y0 * scale)
        if fill:
            pixels[top:bottom + 1, left:right + 1] = colour
        else:
            pixels[top:bottom + 1, [left, right]] = colour
            pixels[[top, bottom], left:right + 1] = colour

    sizes = {}
    for lef in options.lef:
        for macro, width, length in re.findall(r"^MACRO (\w+)$.*?SIZE ([0-9.]+) BY ([0-9.]+)", open(lef).read(), re.S | re.M):
            sizes[macro] = (float(width), float(length))

    # Copy regions and macros
    for match in re.finditer(r"^\s*- \w+ ((?:\( \d+ \d+ \) )+)\+ TYPE", text, re.M):
        corners = [int(value) / units for value in re.findall(r"\d+", match.group(1))]
        for index in range(0, len(corners), 4):
            box(*corners[index:index + 4], (90, 90, 140), False)
    macros = 0
    for match in re.finditer(r"- \S+ (fake\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", text):
        size = sizes[match.group(1)]
        x0, y0 = int(match.group(2)) / units, int(match.group(3)) / units
        width, length = size if match.group(4) in ("N", "S", "FN", "FS") else size[::-1]
        box(x0, y0, x0 + width, y0 + length, (70, 70, 70), True)
        macros += 1
    box(0, 0, die[2] - 0.01, die[3] - 0.01, (200, 200, 200), False)

    # New cells
    count = 0
    for line in open(options.placement):
        fields = line.split()
        if len(fields) != 6 or fields[0] == "cell":
            continue
        x, y = float(fields[2]), float(fields[3])
        colour = next(colour for prefix, colour in UNITS if fields[0].startswith(prefix))
        column, row = int(x * scale), height - 1 - int(y * scale)
        pixels[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = colour
        count += 1
    if count == 0 or macros == 0:
        sys.exit(f"eco_picture: {count} new cells and {macros} macros found, nothing to draw")
    write_png(options.out, pixels)
    print(f"eco_picture: {count} new cells and {macros} macros drawn in {options.out}")


if __name__ == "__main__":
    main()
