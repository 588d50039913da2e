#!/usr/bin/env python3
# ==========================================================================
# shrink_png.py  Layout picture, downscaled, as a palette PNG
# ==========================================================================
"""Usage: shrink_png.py IN.ppm OUT.png FACTOR"""

import struct
import sys
import zlib

import numpy


def read_ppm(path):
    data = open(path, "rb").read()
    fields = data.split(maxsplit=4)
    if fields[0] != b"P6" or fields[3] != b"255":
        sys.exit(f"shrink_png: {path} is no 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(fields[4][: width * height * 3], dtype=numpy.uint8)
    return pixels.reshape(height, width, 3).astype(numpy.float64)


def write_png(path, indexes, palette):
    height, width = indexes.shape
    rows = numpy.hstack([numpy.zeros((height, 1), dtype=numpy.uint8), indexes.astype(numpy.uint8)])

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette.astype(numpy.uint8).tobytes()))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def main(source, target, factor):
    image = read_ppm(source)
    height, width = (image.shape[0] // factor) * factor, (image.shape[1] // factor) * factor
    blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    small = blocks.mean(axis=(1, 3))

    # Four levels a channel give a palette of 64 colours at most.
    levels = numpy.clip(numpy.round(small / 85), 0, 3).astype(numpy.int32)
    codes = levels[:, :, 0] * 16 + levels[:, :, 1] * 4 + levels[:, :, 2]
    used, indexes = numpy.unique(codes, return_inverse=True)
    palette = numpy.stack([used // 16, (used // 4) % 4, used % 4], axis=1) * 85
    write_png(target, indexes.reshape(codes.shape), palette)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
