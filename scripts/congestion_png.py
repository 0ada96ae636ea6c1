#!/usr/bin/env python3
"""Draws the route-guide usage map of scripts/congestion_map.tcl as a PNG.

One panel per layer group, north up: M2, M3, M4 and the worst of M5 to M7.
Each tile is coloured by its usage against the derated capacity: blue at 0,
green at 0.5, yellow at 0.85, red from 1.0. Prints the share of tiles over
1.0 in each panel. Usage: congestion_png.py MAP.csv OUT.png
"""
import csv
import struct
import sys
import zlib

SCALE = 10          # pixels per tile
GAP = 6             # pixels between panels
STOPS = [(0.0, (20, 30, 120)), (0.5, (30, 160, 60)), (0.85, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(value):
    if value >= STOPS[-1][0]:
        return STOPS[-1][1]
    for (v0, c0), (v1, c1) in zip(STOPS, STOPS[1:]):
        if value <= v1:
            t = (value - v0) / (v1 - v0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    raise ValueError(value)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    lines = [line for line in open(sys.argv[1]) if not line.startswith("#")]
    rows = list(csv.reader(lines))
    header, data = rows[0], rows[1:]
    if header[:2] != ["x", "y"] or not data:
        sys.exit(f"{sys.argv[1]}: not a congestion map")
    layers = header[2:]
    panels = [[name] for name in ("M2", "M3", "M4")] + [[n for n in layers if n in ("M5", "M6", "M7")]]
    for group in panels:
        for name in group:
            if name not in layers:
                sys.exit(f"{sys.argv[1]}: no column {name}")
    nx = 1 + max(int(r[0]) for r in data)
    ny = 1 + max(int(r[1]) for r in data)
    grid = {(int(r[0]), int(r[1])): dict(zip(layers, map(float, r[2:]))) for r in data}
    if len(grid) != nx * ny:
        sys.exit(f"{sys.argv[1]}: {len(grid)} tiles, {nx * ny} expected")
    width = nx * SCALE
    height = len(panels) * ny * SCALE + (len(panels) - 1) * GAP
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for p, group in enumerate(panels):
        top = p * (ny * SCALE + GAP)
        over = 0
        for (i, j), usage in grid.items():
            value = max(usage[name] for name in group)
            over += value > 1.0
            c = colour(value)
            for dy in range(SCALE):
                row = pixels[top + (ny - 1 - j) * SCALE + dy]
                for dx in range(SCALE):
                    row[i * SCALE + dx] = c
        print(f"{'/'.join(group):<9} tiles over 1.0: {over} of {nx * ny} ({100.0 * over / (nx * ny):.1f}%)")
    write_png(sys.argv[2], width, height, pixels)
    print(f"picture {sys.argv[2]}, {width} x {height}, panels {', '.join('/'.join(g) for g in panels)} from the top")


if __name__ == "__main__":
    main()
