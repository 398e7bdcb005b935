#!/usr/bin/env python3
"""Draw a small PNG of a router2 congestion map (--router2-heatmap, by coordinate).

Blue is no overuse, yellow half the scale, red the scale and above.
"""
import sys
from pathlib import Path

from draw_placement import png


def colour(value):
    v = min(1.0, value)
    if v < 0.5:
        return (int(510 * v), int(510 * v), int(255 * (1 - 2 * v)))
    return (255, int(255 * 2 * (1 - v)), 0)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: draw_congestion.py <congestion_by_coordinate.csv> <scale> <out.png>")
    columns = [[int(v) for v in line.strip().rstrip(",").split(",")]
               for line in Path(sys.argv[1]).read_text().splitlines() if line.strip()]
    if not columns:
        sys.exit("draw_congestion: empty map")
    scale = float(sys.argv[2])
    height = max(len(c) for c in columns)
    pixel = 4
    rows = []
    for y in range(height):
        row = []
        for column in columns:
            row.extend(colour((column[y] if y < len(column) else 0) / scale) * pixel)
        rows.extend([row] * pixel)
    Path(sys.argv[3]).write_bytes(png(len(columns) * pixel, height * pixel, rows))
    print(f"draw_congestion: {len(columns)} x {height} tiles, peak {max(map(max, columns))}, "
          f"sum {sum(map(sum, columns))}")


if __name__ == "__main__":
    main()
