#!/usr/bin/env python3
# =============================================================================
# congestion_map.py : picture of global route overflow
# =============================================================================
"""Draws the gcells that a global route's congestion report lists over the
die and its macros, as a PPM for convert to turn into PNG.

Usage: congestion_map.py REPORT DEF LANE_LEF OUT.ppm [PIXELS_PER_UM]
"""

import re
import sys

MACRO_SIZES = {"fakeregfile_64x64": (8.36, 28.0)}


def die_and_macros(def_path, lane_lef):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    lane = re.search(r"MACRO fdeq_lane.*?SIZE ([\d.]+) BY ([\d.]+)", open(lane_lef).read(), re.S)
    sizes = dict(MACRO_SIZES, fdeq_lane=(float(lane.group(1)), float(lane.group(2))))
    macros = []
    for master, x, y in re.findall(r"- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
        if master in sizes:
            width, height = sizes[master]
            macros.append((int(x) / units, int(y) / units, width, height))
    return (x1 - x0) / units, (y1 - y0) / units, macros


def overflows(report_path):
    cells = []
    text = open(report_path).read()
    for block in text.split("violation type:")[1:]:
        load = re.search(r"capacity:(\d+) usage:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not load or not box:
            sys.exit(f"congestion_map: unread entry in {report_path}")
        over = int(load.group(2)) - int(load.group(1))
        cells.append((*map(float, box.groups()), over))
    return cells


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    report, def_path, lane_lef, out = sys.argv[1:5]
    scale = float(sys.argv[5]) if len(sys.argv) > 5 else 3.0
    width, height, macros = die_and_macros(def_path, lane_lef)
    columns, rows = int(width * scale) + 1, int(height * scale) + 1
    image = [[(245, 245, 245)] * columns for _ in range(rows)]

    def fill(x0, y0, x1, y1, colour):
        for row in range(max(0, int(y0 * scale)), min(rows, int(y1 * scale) + 1)):
            line = image[rows - 1 - row]
            for column in range(max(0, int(x0 * scale)), min(columns, int(x1 * scale) + 1)):
                line[column] = colour

    for x, y, w, h in macros:
        fill(x, y, x + w, y + h, (190, 200, 215))
    cells = overflows(report)
    for x0, y0, x1, y1, over in cells:
        shade = min(200, max(0, 200 - 40 * over))
        fill(x0, y0, x1, y1, (220, shade, shade))

    with open(out, "wb") as channel:
        channel.write(f"P6 {columns} {rows} 255\n".encode())
        for line in image:
            channel.write(bytes(value for pixel in line for value in pixel))
    print(f"congestion_map: {len(cells)} gcells over, {sum(c[4] for c in cells)} tracks, {out}")


if __name__ == "__main__":
    main()
