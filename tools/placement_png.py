#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# placement_png.py   draw a placed design, coloured by unit
# ---------------------------------------------------------------------------
import json
import re
import struct
import sys
import zlib

# ===========================================================================
# Units and colours
# ===========================================================================
# The first pattern that matches a cell name gives its colour. Channel 1
# takes darker shades of the channel 0 colours.

UNITS = [
    ("matcher",   (220, 60, 60)),
    ("fitter",    (60, 90, 220)),
    ("pairs",     (240, 200, 40)),
    ("motion",    (240, 200, 40)),
    ("segmenter", (40, 170, 70)),
    ("shell",     (150, 150, 150)),
]
OTHER = (90, 90, 90)
SCALE = 4


def colour(name):
    darker = "channel[1]" in name
    for key, rgb in UNITS:
        if key in name:
            return tuple(value * 6 // 10 for value in rgb) if darker else rgb
    return OTHER


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py PLACED.json OUT.png")
    design = json.load(open(sys.argv[1]))
    top = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if not top:
        sys.exit("placement_png.py: no top module in %s" % sys.argv[1])

    tiles = {}
    placed = 0
    for name, cell in top[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit("placement_png.py: unparsed location %s" % bel)
        placed += 1
        tiles.setdefault((int(match.group(1)), int(match.group(2))), []).append(colour(name))
    if not placed:
        sys.exit("placement_png.py: no placed cells in %s" % sys.argv[1])

    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    width, height = columns * SCALE, rows * SCALE
    image = [[255] * (3 * width) for _ in range(height)]
    for (x, y), colours in tiles.items():
        counts = {}
        for rgb in colours:
            counts[rgb] = counts.get(rgb, 0) + 1
        rgb = max(counts, key=counts.get)
        for dy in range(SCALE):
            for dx in range(SCALE):
                image[y * SCALE + dy][3 * (x * SCALE + dx):3 * (x * SCALE + dx) + 3] = list(rgb)
    write_png(sys.argv[2], width, height, image)
    print("%s: %d placed cells in %d tiles, %d x %d pixels" % (sys.argv[2], placed, len(tiles), width, height))


if __name__ == "__main__":
    main()
