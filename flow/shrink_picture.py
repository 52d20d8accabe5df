#!/usr/bin/env python3

import struct
import sys
import zlib

import numpy as np


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    header, chunks = None, []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if colour == 2 else 4
    raw = np.frombuffer(zlib.decompress(b"".join(chunks)), dtype=np.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = np.zeros((height, stride), dtype=np.int32)
    previous = np.zeros(stride, dtype=np.int32)
    for row in range(height):
        kind, line = rows[row, 0], rows[row, 1:].astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    guess = (left, up, corner)[distances.index(min(distances))]
                current[x] = (line[x] + guess) & 255
        image[row] = current
        previous = current
    return image.reshape(height, width, channels)[:, :, :3]


def write_indexed_png(path, image):
    # each channel is cut to a few levels, so that the colours fit one palette
    levels = np.array([7, 7, 3])
    codes = np.rint(image / 255.0 * levels).astype(np.int32)
    index = (codes[:, :, 0] * 8 + codes[:, :, 1]) * 4 + codes[:, :, 2]
    palette = bytearray()
    for value in range(256):
        red, green, blue = value // 32, (value // 4) % 8, value % 4
        palette += bytes([red * 255 // 7, green * 255 // 7, blue * 255 // 3])
    height, width = index.shape
    raw = b"".join(b"\x00" + bytes(index[row].astype(np.uint8)) for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", bytes(palette)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1:3]
    image = read_png(source).astype(np.float64)
    height, width = (image.shape[0] // 2) * 2, (image.shape[1] // 2) * 2
    image = image[:height, :width].reshape(height // 2, 2, width // 2, 2, 3).mean(axis=(1, 3))
    write_indexed_png(target, image)


if __name__ == "__main__":
    main()
