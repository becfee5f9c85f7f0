# Draws the global router's congestion report as a PNG: red tiles overflow
# horizontally, blue tiles vertically, north up, 0.5 pixel per um. With a DEF, the
# die and the SRAMs are outlined in grey.
# usage: python3 scripts/congestion_map.py build/flow/congestion.rpt OUT.png [DEF]
import os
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

# die and SRAM outlines
die = (max(tile[3] for tile in tiles), max(tile[4] for tile in tiles))
memories = []
if len(sys.argv) > 3:
    design = open(sys.argv[3]).read()
    per_micron = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
    corner = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", design).groups()
    die = (float(corner[2]) / per_micron, float(corner[3]) / per_micron)
    sizes = {}
    for name in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"):
        lef = open(os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/lef/" + name + ".lef").read()
        sizes[name] = tuple(map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups()))
    for master, x, y in re.findall(r"- \S+ (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", design):
        x0, y0 = float(x) / per_micron, float(y) / per_micron
        memories.append((x0, y0, x0 + sizes[master][0], y0 + sizes[master][1]))

scale = 0.5
width = int(die[0] * scale) + 2
height = int(die[1] * scale) + 2
image = np.full((height, width, 3), 255, np.uint8)
grey = (150, 150, 150)
for x0, y0, x1, y1 in [(0, 0, die[0], die[1])] + memories:
    left, bottom, right, top = (int(value * scale) for value in (x0, y0, x1, y1))
    image[bottom:top + 1, [left, min(right, width - 1)]] = grey
    image[[bottom, min(top, height - 1)], left:right + 1] = grey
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
