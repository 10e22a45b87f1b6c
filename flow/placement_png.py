#!/usr/bin/env python3
# Render a placement dump as a small PNG
import json
import struct
import sys
import zlib

source, target = sys.argv[1], sys.argv[2]
dump = json.load(open(source))
scale = 4
width = dump["width"] * scale
height = dump["height"] * scale

# Colour by port slice, control and other
palette = {
    "g_port[0]": (220, 60, 60),
    "g_port[1]": (60, 160, 60),
    "g_port[2]": (60, 90, 220),
    "g_port[3]": (210, 160, 30),
    "u_ctrl": (150, 60, 170),
}
other = (110, 110, 110)
ram = (0, 0, 0)
pixels = [[(250, 250, 250)] * width for _ in range(height)]
for name, kind, x, y in dump["cells"]:
    colour = other
    for prefix, value in palette.items():
        if name.startswith(prefix):
            colour = value
            break
    if kind in ("DP16KD", "MULT18X18D"):
        colour = tuple(channel // 2 for channel in colour) if colour != other else ram
    for dy in range(scale - 1):
        for dx in range(scale - 1):
            pixels[y * scale + dy][x * scale + dx] = colour

# Write the PNG chunks
raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)
def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(target, "wb").write(png)
print(f"placement_png: {len(dump['cells'])} cells drawn into {target} ({width} x {height})")
