# Draws the global router's congestion report as a PNG: red tiles overflow
# horizontally, blue tiles vertically, north up, 0.5 pixel per um.
# usage: python3 scripts/congestion_map.py build/flow/congestion.rpt OUT.png
import re
import struct
import sys
import zlib

import numpy as np

report, output = sys.argv[1], sys.argv[2]
text = open(report).read()
pattern = (r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*"
           r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
tiles = []
for match in re.finditer(pattern, text, re.S):
    direction = match.group(1)
    x0, y0, x1, y1 = map(float, match.groups()[2:])
    tiles.append((direction, x0, y0, x1, y1))
if not tiles:
    sys.exit("no congested tile in " + report)

scale = 0.5
width = int(max(tile[3] for tile in tiles) * scale) + 2
height = int(max(tile[4] for tile in tiles) * scale) + 2
image = np.full((height, width, 3), 255, np.uint8)
for direction, x0, y0, x1, y1 in tiles:
    color = (220, 0, 0) if direction == "Horizontal" else (0, 0, 220)
    image[int(y0 * scale):int(y1 * scale) + 1, int(x0 * scale):int(x1 * scale) + 1] = color
image = image[::-1]

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(output, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
print(len(tiles), "congested tiles")
