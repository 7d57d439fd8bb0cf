#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# congestion_map.py    Route guide demand as a PNG and a tile table
# ------------------------------------------------------------------------------
"""Usage: congestion_map.py GUIDES DEF PNG TABLE [TILE_UM]

Reads the global router's guide file and the DEF of the same layout, and
counts for every gcell and routing layer the nets whose guide covers it,
over the tracks that the layer has there. The PNG shows the fuller of the
horizontal and vertical layers per gcell (dark blue empty, red full, white
over), and the table gives the mean and peak of each tile of TILE_UM microns
(10 by default) for the horizontal and vertical layers apart.
"""

import re
import struct
import sys
import zlib

# Track pitch (um) and direction of the signal layers in ASAP7
LAYERS = {
    "M2": (0.036, "H"), "M3": (0.036, "V"), "M4": (0.048, "H"),
    "M5": (0.048, "V"), "M6": (0.064, "H"), "M7": (0.064, "V"),
}


def read_die(def_path):
    units, die = 1000, None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
                break
    if die is None:
        sys.exit(f"congestion_map: no DIEAREA in {def_path}")
    return units, die


def read_guides(guide_path):
    boxes, inside = [], False
    with open(guide_path) as handle:
        for line in handle:
            line = line.strip()
            if line == "(":
                inside = True
            elif line == ")":
                inside = False
            elif inside:
                fields = line.split()
                if len(fields) == 5 and fields[4] in LAYERS:
                    boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
    if not boxes:
        sys.exit(f"congestion_map: no guides on M2 to M7 in {guide_path}")
    return boxes


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def colour(ratio):
    if ratio > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (10, 10, 80)), (0.4, (0, 120, 200)), (0.7, (240, 220, 0)), (1.0, (220, 0, 0))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def main(arguments):
    if len(arguments) not in (4, 5):
        sys.exit(__doc__)
    guide_path, def_path, png_path, table_path = arguments[:4]
    tile_um = float(arguments[4]) if len(arguments) == 5 else 10.0

    units, (x0, y0, x1, y1) = read_die(def_path)
    boxes = read_guides(guide_path)
    gcell = min(box[2] - box[0] for box in boxes if box[2] > box[0])
    columns = (x1 - x0 + gcell - 1) // gcell
    rows = (y1 - y0 + gcell - 1) // gcell

    # Nets per gcell and layer; a guide box may span several gcells.
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in LAYERS}
    for left, bottom, right, top, layer in boxes:
        grid = demand[layer]
        for row in range(max(0, (bottom - y0) // gcell), min(rows, (top - y0 - 1) // gcell + 1)):
            line = grid[row]
            for column in range(max(0, (left - x0) // gcell), min(columns, (right - x0 - 1) // gcell + 1)):
                line[column] += 1

    tracks = {layer: gcell / units / pitch for layer, (pitch, _) in LAYERS.items()}
    usage = {direction: [[0.0] * columns for _ in range(rows)] for direction in "HV"}
    for direction in "HV":
        layers = [layer for layer, (_, kind) in LAYERS.items() if kind == direction]
        capacity = sum(tracks[layer] for layer in layers)
        for row in range(rows):
            for column in range(columns):
                usage[direction][row][column] = sum(demand[layer][row][column] for layer in layers) / capacity

    # North up: the first PNG row is the top of the die.
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            line.extend(colour(max(usage["H"][row][column], usage["V"][row][column])))
        pixels.append(line)
    write_png(png_path, columns, rows, pixels)

    tile = max(1, int(round(tile_um * units / gcell)))
    with open(table_path, "w") as handle:
        handle.write(f"# gcell {gcell / units:.3f} um, tile {tile * gcell / units:.2f} um, "
                     "guide nets over tracks on M2 to M7\n")
        handle.write("# x0_um  y0_um  H_mean  H_peak  V_mean  V_peak\n")
        for tile_row in range(0, rows, tile):
            for tile_column in range(0, columns, tile):
                figures = []
                for direction in "HV":
                    values = [usage[direction][row][column]
                              for row in range(tile_row, min(rows, tile_row + tile))
                              for column in range(tile_column, min(columns, tile_column + tile))]
                    figures += [sum(values) / len(values), max(values)]
                handle.write(f"{(x0 + tile_column * gcell) / units:7.1f} {(y0 + tile_row * gcell) / units:6.1f}"
                             f"  {figures[0]:6.2f}  {figures[1]:6.2f}  {figures[2]:6.2f}  {figures[3]:6.2f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
