#!/usr/bin/env python3
"""Frame points of a layout picture: a square of a given size in microns around each point.

The picture is a PNG of the whole die written by the layout viewer (8-bit RGB or RGBA, not
interlaced), so a micron maps to width / die width pixels, with y upward in the layout.
"""

import argparse
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"FAIL: {path} is not a PNG")
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunk = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", chunk)
        elif kind == b"IDAT":
            compressed += chunk
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"FAIL: {path} is not 8-bit RGB or RGBA without interlace")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(compressed)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = bytearray(raw[row * (stride + 1) + 1:(row + 1) * (stride + 1)])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                gaps = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = left if gaps[0] <= gaps[1] and gaps[0] <= gaps[2] else up if gaps[1] <= gaps[2] else corner
                line[index] = (line[index] + predictor) & 255
        rows.append(line)
        previous = line
    return width, height, colour, channels, rows


def write_png(path, width, height, colour, rows):
    raw = b"".join(b"\x00" + bytes(line) for line in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, colour, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("image")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--point", nargs=2, type=float, action="append", required=True, metavar=("X", "Y"))
    parser.add_argument("--size", type=float, default=10.0, help="side of each frame in microns")
    parser.add_argument("--thickness", type=int, default=3, help="line width in pixels")
    parser.add_argument("--colour", default="ffffff", help="RGB in hexadecimal")
    args = parser.parse_args()

    width, height, colour, channels, rows = read_png(args.image)
    scale = width / args.die[0]
    rgb = bytes.fromhex(args.colour)
    for x, y in args.point:
        left = int((x - args.size / 2) * scale)
        right = int((x + args.size / 2) * scale)
        top = int(height - (y + args.size / 2) * scale)
        bottom = int(height - (y - args.size / 2) * scale)
        for row in range(max(0, top), min(height, bottom + 1)):
            for column in range(max(0, left), min(width, right + 1)):
                edge = (row - top < args.thickness or bottom - row < args.thickness
                        or column - left < args.thickness or right - column < args.thickness)
                if edge:
                    rows[row][column * channels:column * channels + 3] = rgb
    write_png(args.image, width, height, colour, rows)
    print(f"{len(args.point)} frames drawn on {args.image}")


if __name__ == "__main__":
    main()
