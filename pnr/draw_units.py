#!/usr/bin/env python3
"""Draw a small PNG of a placed netlist with each tile coloured by the unit that has most cells there.

Red engines, orange crossbar merges, yellow crossbar return buffers, pink
crossbar request side, blue banks, cyan receivers and lane FIFOs, green
clustering, purple event builder, grey the rest.
"""
import collections
import json
import re
import sys
from pathlib import Path

from draw_placement import BEL, png

COLOURS = {"engine": (230, 30, 30), "merge": (255, 140, 0), "return": (240, 220, 0), "request": (255, 0, 200),
           "bank": (0, 90, 255), "front": (0, 200, 220), "cluster": (0, 180, 80), "builder": (150, 0, 220),
           "other": (215, 215, 215)}
UNITS = [("return", r"xbar\.g_return"), ("request", r"xbar\.g_bank"), ("merge", r"xbar"),
         ("engine", r"g_engine"), ("builder", r"^builder"), ("bank", r"g_lane\[\d+\]\.bank"),
         ("front", r"g_lane\[\d+\]\.(receiver|fifo)"), ("cluster", r"g_lane\[\d+\]\.cluster")]


def unit(name, cell):
    path = (cell.get("attributes", {}).get("hdlname", "") or name).replace(" ", ".")
    return next((u for u, pattern in UNITS if re.search(pattern, path)), "other")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: draw_units.py <placed.json> <out.png>")
    design = json.loads(Path(sys.argv[1]).read_text())
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    tiles = collections.defaultdict(collections.Counter)
    for name, cell in top["cells"].items():
        m = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if m:
            tiles[(int(m.group(1)), int(m.group(2)))][unit(name, cell)] += 1
    if not tiles:
        sys.exit("draw_units: no placed cells found")
    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    pixel = 4
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            counts = tiles.get((x, y))
            row.extend((COLOURS[counts.most_common(1)[0][0]] if counts else (255, 255, 255)) * pixel)
        rows.extend([row] * pixel)
    Path(sys.argv[2]).write_bytes(png(width * pixel, height * pixel, rows))


if __name__ == "__main__":
    main()
