#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# shrink_picture.py
# Scales a layout picture down by averaging pixel blocks
# ----------------------------------------------------------------------------
"""Usage: shrink_picture.py IN.png OUT.png FACTOR

The viewer leaves out cells under about a pixel, so the picture is drawn
large and averaged down here. Rows of cells then read as grey density.
"""
import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        (length,) = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    width, height, depth, color, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(color)
    if depth != 8 or channels is None or interlace != 0:
        raise SystemExit(f"{path}: only 8-bit RGB or RGBA without interlace is read")

    raw = zlib.decompress(compressed)
    stride = width * channels
    image = numpy.zeros((height, stride), dtype=numpy.uint8)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw, dtype=numpy.uint8, count=stride, offset=start + 1).astype(numpy.int32)

        # Sub and Up have closed forms; Average and Paeth go byte by byte.
        if kind == 0:
            out = line
        elif kind == 1:
            out = numpy.cumsum(line.reshape(width, channels), axis=0).reshape(-1) % 256
        elif kind == 2:
            out = (line + previous) % 256
        else:
            out = numpy.zeros(stride, dtype=numpy.int32)
            values = line.tolist()
            above = previous.tolist()
            result = [0] * stride
            for index in range(stride):
                left = result[index - channels] if index >= channels else 0
                up = above[index]
                corner = above[index - channels] if index >= channels else 0
                if kind == 3:
                    guess = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distance_left = abs(estimate - left)
                    distance_up = abs(estimate - up)
                    distance_corner = abs(estimate - corner)
                    if distance_left <= distance_up and distance_left <= distance_corner:
                        guess = left
                    elif distance_up <= distance_corner:
                        guess = up
                    else:
                        guess = corner
                result[index] = (values[index] + guess) % 256
            out = numpy.array(result, dtype=numpy.int32)
        image[row] = out
        previous = out
    return image.reshape(height, width, channels)[:, :, :3]


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return (struct.pack(">I", len(body)) + kind + body
                + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    factor = int(sys.argv[3])
    image = read_png(sys.argv[1]).astype(numpy.float64)
    height = image.shape[0] // factor * factor
    width = image.shape[1] // factor * factor
    blocks = image[:height, :width].reshape(height // factor, factor, width // factor, factor, 3)
    write_png(sys.argv[2], numpy.round(blocks.mean(axis=(1, 3))).astype(numpy.uint8))


if __name__ == "__main__":
    main()
