#!/usr/bin/env python3
"""Draw a small PNG of a placed nextpnr-ecp5 netlist: cell density per tile.

Logic slices are grey, block RAMs blue, multipliers red, I/O green. The PNG is
written with zlib only, four pixels per tile.
"""
import json
import re
import struct
import sys
import zlib
from pathlib import Path

BEL = re.compile(r"X(\d+)/Y(\d+)/")
COLOURS = {"ram": (40, 90, 220), "dsp": (220, 40, 40), "io": (30, 160, 60)}


def kind(cell_type):
    if cell_type in ("DP16KD", "PDPW16KD"):
        return "ram"
    if cell_type in ("MULT18X18D", "ALU54B"):
        return "dsp"
    if cell_type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DELAYF", "DELAYG"):
        return "io"
    return "logic"


def png(width, height, rows):
    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: draw_placement.py <placed.json> <out.png>")
    design = json.loads(Path(sys.argv[1]).read_text())
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    counts, special = {}, {}
    width = height = 0
    for cell in top["cells"].values():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        m = BEL.match(bel)
        if not m:
            continue
        x, y = int(m.group(1)), int(m.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        k = kind(cell["type"])
        if k == "logic":
            counts[(x, y)] = counts.get((x, y), 0) + 1
        else:
            special[(x, y)] = k
    if not counts and not special:
        sys.exit("draw_placement: no placed cells found")
    scale = 4
    peak = max(counts.values()) if counts else 1
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            if (x, y) in special:
                pixel = COLOURS[special[(x, y)]]
            else:
                level = 255 - int(200 * counts.get((x, y), 0) / peak)
                pixel = (level, level, level)
            row.extend(pixel * scale)
        rows.extend([row] * scale)
    Path(sys.argv[2]).write_bytes(png(width * scale, height * scale, rows))


if __name__ == "__main__":
    main()
