#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# ir_map.py    IR drop maps, worst instances and drop at 1.25x
# ------------------------------------------------------------------------------

import argparse
import csv
import glob
import os
import struct
import sys
import zlib

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import Verdicts

LIMIT_PCT = 3.0
WORKLOAD_SCALE = 1.25
BIN_UM = 1.0
PIXELS_PER_BIN = 3
GROUND_NETS = ("VSS", "GND", "VGND")
PHYSICAL_ONLY = ("FILLER_", "TAP_", "PHY_EDGE_", "DECAP_")

parser = argparse.ArgumentParser()
parser.add_argument("ir_dir", help="the ir folder of a sign-off run")
parser.add_argument("--supply", type=float, required=True, help="supply of the analysed corner in V")
parser.add_argument("--work", default="build/checks/ir_map")
parser.add_argument("--scale-mv", type=float, default=0.0, help="drop shown red, for maps compared side by side")
parser.add_argument("--marks", type=int, default=5, help="worst spots outlined in white")
options = parser.parse_args()

verdicts = Verdicts("ir-map")
if not options.ir_dir:
    verdicts.abort("no sign-off run with an ir folder under build/signoff")
files = sorted(glob.glob(os.path.join(options.ir_dir, "*.voltage.csv")))
if not files:
    verdicts.abort(f"no NET.voltage.csv in {options.ir_dir}")
verdicts.info("IR output", options.ir_dir)
os.makedirs(options.work, exist_ok=True)


# A column is found by its name or the first word of it (X location)
def column(header, key, path):
    for index, name in enumerate(header):
        name = name.strip().lower()
        if name == key or name.startswith(key + " ") or name.startswith(key + "_"):
            return index
    verdicts.abort(f"no column {key} in {path}")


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


# Blue for no drop through green and yellow to red at the worst drop
def colour(fraction):
    stops = numpy.array([[40, 60, 200], [40, 190, 90], [240, 220, 40], [220, 40, 30]], dtype=float)
    position = numpy.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(numpy.uint8)


# ==============================================================================
# Each rail
# ==============================================================================

for path in files:
    net = os.path.basename(path)[:-len(".voltage.csv")]
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            verdicts.abort(f"{path} is empty")
        instance_at = column(header, "instance", path)
        x_at = column(header, "x", path)
        y_at = column(header, "y", path)
        volt_at = column(header, "voltage", path)
        names, xs, ys, volts = [], [], [], []
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            try:
                xs.append(float(row[x_at]))
                ys.append(float(row[y_at]))
                volts.append(float(row[volt_at]))
            except (ValueError, IndexError):
                verdicts.abort(f"unparsed line {number} of {path}: {','.join(row)[:80]}")
            names.append(row[instance_at])
    if not volts:
        verdicts.abort(f"{path} holds no pins")

    xs, ys, volts = numpy.array(xs), numpy.array(ys), numpy.array(volts)
    ground = net.upper() in GROUND_NETS
    drops = volts if ground else options.supply - volts
    worst = float(drops.max())
    worst_pct = 100.0 * worst / options.supply
    scaled_pct = WORKLOAD_SCALE * worst_pct

    # Worst drop of each instance over its pins. Fill, taps and row ends draw
    # no current, so they only sample the rail and are not ranked.
    by_instance = {}
    for name, drop, x, y in zip(names, drops, xs, ys):
        if name.startswith(PHYSICAL_ONLY):
            continue
        if name not in by_instance or drop > by_instance[name][0]:
            by_instance[name] = (float(drop), float(x), float(y))
    ranked = sorted(by_instance.items(), key=lambda item: -item[1][0])[:10]

    # Map: each 1 um bin shows the worst drop of the pins inside it
    width = int(numpy.ceil(xs.max() / BIN_UM)) + 1
    height = int(numpy.ceil(ys.max() / BIN_UM)) + 1
    worst_map = numpy.full((height, width), -1.0)
    columns = (xs / BIN_UM).astype(int)
    rows = height - 1 - (ys / BIN_UM).astype(int)
    numpy.maximum.at(worst_map, (rows, columns), drops)
    red = options.scale_mv / 1000 if options.scale_mv > 0 else worst
    pixels = numpy.full((height, width, 3), 24, dtype=numpy.uint8)
    covered = worst_map >= 0
    pixels[covered] = colour(worst_map[covered] / red if red > 0 else worst_map[covered] * 0)
    pixels = pixels.repeat(PIXELS_PER_BIN, axis=0).repeat(PIXELS_PER_BIN, axis=1)

    # Hot spots: the worst instances at least 10 um apart, outlined
    spots = []
    for name, (drop, x, y) in sorted(by_instance.items(), key=lambda item: -item[1][0]):
        if len(spots) == options.marks:
            break
        if all(abs(x - other_x) > 10 or abs(y - other_y) > 10 for _, other_x, other_y in spots):
            spots.append((drop, x, y))
    for drop, x, y in spots:
        centre_x = int(x / BIN_UM) * PIXELS_PER_BIN
        centre_y = (height - 1 - int(y / BIN_UM)) * PIXELS_PER_BIN
        half = 4 * PIXELS_PER_BIN
        top, bottom = max(centre_y - half, 0), min(centre_y + half, pixels.shape[0] - 1)
        left, right = max(centre_x - half, 0), min(centre_x + half, pixels.shape[1] - 1)
        pixels[top:bottom + 1, [left, right]] = 255
        pixels[[top, bottom], left:right + 1] = 255
    picture = os.path.join(options.work, f"{net}_drop.png")
    write_png(picture, pixels)

    verdicts.info(f"{net} pins", f"{len(volts)} pins, {len(by_instance)} ranked instances, map {picture} "
                                 f"({pixels.shape[1]} x {pixels.shape[0]} px, blue 0 to red {1000 * red:.2f} mV, "
                                 f"{len(spots)} hot spots outlined)")
    for place, (name, (drop, x, y)) in enumerate(ranked, start=1):
        verdicts.info(f"{net} worst {place:2d}", f"{1000 * drop:6.2f} mV  {100 * drop / options.supply:5.2f}%  "
                                                  f"({x:7.2f}, {y:7.2f})  {name}")
    verdicts.info(f"{net} drop at the virus power", f"{1000 * worst:.2f} mV, {worst_pct:.2f}% of {options.supply:.3f} V")
    verdicts.line(f"{net} drop at {WORKLOAD_SCALE}x the virus power", scaled_pct <= LIMIT_PCT,
                  f"{scaled_pct:.2f}% (at most {LIMIT_PCT:.1f}%), linear in load current")

    current_file = os.path.join(options.ir_dir, f"{net}.current.csv")
    if os.path.isfile(current_file):
        with open(current_file, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None) or []
            current_at = column(header, "current", current_file)
            largest = 0.0
            for number, row in enumerate(reader, start=2):
                if not row:
                    continue
                try:
                    largest = max(largest, abs(float(row[current_at])))
                except (ValueError, IndexError):
                    verdicts.abort(f"unparsed line {number} of {current_file}: {','.join(row)[:80]}")
        verdicts.info(f"{net} largest segment current", f"{1000 * largest:.3f} mA (not judged)")

verdicts.finish()
