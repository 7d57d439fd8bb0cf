#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# png_palette.py    Shrinks a layout PNG to a small palette image
# ------------------------------------------------------------------------------
import struct
import sys
import zlib

import numpy as np


def read_rgb(path):
    data = open(path, "rb").read()
    position = 8
    compressed = b""
    while position < len(data):
        length, = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, color, _, _, _ = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    if depth != 8 or color not in (2, 6):
        sys.exit(f"png_palette: {path}: only 8-bit RGB or RGBA is read")

    channels = 4 if color == 6 else 3
    stride = width * channels
    raw = zlib.decompress(compressed)
    image = np.zeros((height, stride), np.uint8)
    previous = np.zeros(stride, np.int32)
    offset = 0

    # Undo the per-line filters
    for row in range(height):
        method = raw[offset]
        line = np.frombuffer(raw[offset + 1:offset + 1 + stride], np.uint8).astype(np.int32)
        offset += 1 + stride
        out = np.zeros(stride, np.int32)
        if method == 0:
            out = line
        elif method == 2:
            out = (line + previous) & 255
        else:
            for i in range(stride):
                left = out[i - channels] if i >= channels else 0
                up = previous[i]
                corner = previous[i - channels] if i >= channels else 0
                if method == 1:
                    value = line[i] + left
                elif method == 3:
                    value = line[i] + (left + up) // 2
                else:
                    to_left, to_up, to_corner = abs(up - corner), abs(left - corner), abs(left + up - 2 * corner)
                    if to_left <= to_up and to_left <= to_corner:
                        value = line[i] + left
                    elif to_up <= to_corner:
                        value = line[i] + up
                    else:
                        value = line[i] + corner
                out[i] = value & 255
        image[row] = out
        previous = out
    return image.reshape(height, width, channels)[:, :, :3]


def write_palette(path, rgb, levels=4):
    step = 256 // levels
    scale = 255 // (levels - 1)
    quantized = (rgb // step).astype(np.int32)
    code = quantized[:, :, 0] * levels * levels + quantized[:, :, 1] * levels + quantized[:, :, 2]
    used, index = np.unique(code, return_inverse=True)
    index = index.reshape(code.shape).astype(np.uint8)
    palette = b"".join(bytes([(v // (levels * levels)) * scale, ((v // levels) % levels) * scale, (v % levels) * scale])
                       for v in used)
    height, width = index.shape
    raw = b"".join(b"\x00" + index[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header) + chunk(b"PLTE", palette))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if len(sys.argv) != 3:
    sys.exit("usage: png_palette.py INPUT.png OUTPUT.png")
write_palette(sys.argv[2], read_rgb(sys.argv[1]))
