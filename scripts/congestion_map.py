#!/usr/bin/env python3
"""Horizontal routing demand per gcell from the global router's guides, as a picture and a summary."""
import argparse
import re
import struct
import sys
import zlib

# Horizontal signal layers and their pitch in um; M1 to M7 carry signals
HORIZONTAL = {"M2": 0.036, "M4": 0.048, "M6": 0.064}

parser = argparse.ArgumentParser()
parser.add_argument("guides")
parser.add_argument("def_file")
parser.add_argument("image")
parser.add_argument("--halo", type=float, default=2.0)
args = parser.parse_args()

# Die, core rows and SRAMs from the DEF
text = open(args.def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
rows = [(int(x) / units, int(y) / units) for x, y in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) ", text, re.M)]
core_top = max(y for _, y in rows) + 0.27
core_bottom = min(y for _, y in rows)
srams = [(name, int(x) / units, int(y) / units)
         for name, x, y in re.findall(r"^\s*- (\S+) fakeregfile_64x64 .*?\( (\S+) (\S+) \)", text, re.M)]
if not srams:
    sys.exit(f"no SRAM in {args.def_file}")
sram_width, sram_height = 8.36, 28.0

# Guides: one box per net, layer and run of gcells, in the DEF's units of 1,000 per um
demand = {}
gcell = None
net = None
seen = set()
for line in open(args.guides):
    words = line.split()
    if len(words) == 1 and words[0] not in "()":
        net = words[0]
        seen = set()
        continue
    if len(words) != 5 or words[4] not in HORIZONTAL:
        continue
    x0, y0, x1, y1 = (int(v) for v in words[:4])
    if gcell is None or min(x1 - x0, y1 - y0) < gcell:
        gcell = min(x1 - x0, y1 - y0)
    for gy in range(y0 // gcell, (y1 - 1) // gcell + 1):
        for gx in range(x0 // gcell, (x1 - 1) // gcell + 1):
            key = (words[4], gx, gy)
            if key not in seen:
                seen.add(key)
                demand[(gx, gy)] = demand.get((gx, gy), 0) + 1
if not demand:
    sys.exit(f"no horizontal guides in {args.guides}")
step = gcell / 1000.0
tracks = sum(int(step / pitch) for pitch in HORIZONTAL.values())
columns = int(die[2] / step) + 1
lines = int(die[3] / step) + 1


def use(gx, gy):
    return demand.get((gx, gy), 0) / tracks


def band(x_low, x_high, y_low, y_high):
    cells = [use(gx, gy) for gx in range(int(x_low / step), int(x_high / step))
             for gy in range(int(y_low / step), int(y_high / step))]
    return sum(cells) / len(cells), max(cells)


# Summary
print(f"gcell {step:.2f} um, {tracks} horizontal tracks per gcell on {', '.join(HORIZONTAL)}")
mean, peak = band(die[0], die[2], core_bottom, core_top)
print(f"core: mean {100 * mean:.1f}%, peak {100 * peak:.1f}% of the horizontal tracks")
for name, x, y in sorted(srams, key=lambda item: item[1]):
    top = y + sram_height + args.halo
    mean, peak = band(x - args.halo, x + sram_width + args.halo, top, core_top)
    side_mean, side_peak = band(x - args.halo - 10, x - args.halo, top, core_top)
    print(f"above {name} (x {x:.1f}, {core_top - top:.1f} um of rows): mean {100 * mean:.1f}%, "
          f"peak {100 * peak:.1f}%; 10 um to its west: mean {100 * side_mean:.1f}%, peak {100 * side_peak:.1f}%")

# Picture: two pixels a gcell, black at no demand to red at the tracks, white above them, SRAMs blue
scale = 2
pixels = bytearray()
for gy in reversed(range(lines)):
    row = bytearray()
    for gx in range(columns):
        x, y = gx * step, gy * step
        inside = any(sx <= x < sx + sram_width and sy <= y < sy + sram_height for _, sx, sy in srams)
        value = use(gx, gy)
        if inside:
            colour = (40, 60, 200)
        elif value > 1.0:
            colour = (255, 255, 255)
        else:
            colour = (int(255 * value), int(80 * value), 0)
        row += bytes(colour) * scale
    for _ in range(scale):
        pixels += b"\x00" + row


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(args.image, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, lines * scale, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(bytes(pixels), 9)))
    image.write(chunk(b"IEND", b""))
print(f"wrote {args.image}")
