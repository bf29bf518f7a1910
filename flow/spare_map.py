#!/usr/bin/env python3
"""Picture of a placed or routed level with its spare-cell clusters marked: cells in dim grey,
macros outlined, every spare cell in red and each cluster framed in yellow.

usage: spare_map.py DEF "LEF ..." OUT.png
"""

import re
import sys

from congestion_map import master_sizes, write_png

CELL = (70, 70, 70)
MACRO = (150, 150, 150)
SPARE = (255, 40, 40)
FRAME = (255, 230, 0)


def main():
    def_path, lef_paths, out_path = sys.argv[1:4]
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    scale = min(1600 / (die[2] - die[0]), 1200 / (die[3] - die[1]))
    width = int((die[2] - die[0]) * scale)
    height = int((die[3] - die[1]) * scale)
    image = [bytearray(width * 3) for _ in range(height)]

    def paint(x1, y1, x2, y2, colour):
        px1 = max(0, int((x1 - die[0]) * scale))
        px2 = min(width, int((x2 - die[0]) * scale) + 1)
        py1 = max(0, int((die[3] - y2) * scale))
        py2 = min(height, int((die[3] - y1) * scale) + 1)
        for py in range(py1, py2):
            image[py][3 * px1:3 * px2] = bytes(colour) * (px2 - px1)

    def frame(x1, y1, x2, y2, colour, line):
        paint(x1, y1, x2, y1 + line, colour)
        paint(x1, y2 - line, x2, y2, colour)
        paint(x1, y1, x1 + line, y2, colour)
        paint(x2 - line, y1, x2, y2, colour)

    sizes = master_sizes(lef_paths.split())
    components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    placed = r"- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    clusters = {}
    for found in re.finditer(placed, components):
        name, master = found.group(1), found.group(2)
        x, y = int(found.group(3)) / units, int(found.group(4)) / units
        if master not in sizes or "fill" in master or "decap" in master:
            continue
        cell_width, cell_height = sizes[master]
        if master.startswith(("RM_", "trig_tile")):
            frame(x, y, x + cell_width, y + cell_height, MACRO, 1.5 / scale)
            continue
        cluster = re.match(r"(spare_[cd]\d+_r\d+)_", name)
        if cluster:
            box = clusters.setdefault(cluster.group(1), [x, y, x + cell_width, y + cell_height])
            box[:] = [min(box[0], x), min(box[1], y), max(box[2], x + cell_width), max(box[3], y + cell_height)]
            continue
        paint(x, y, x + cell_width, y + cell_height, CELL)

    # clusters last, so that no cell covers them; the frame is wide enough to see at full-die scale
    margin = 6 / scale
    for x1, y1, x2, y2 in clusters.values():
        paint(x1, y1, x2, y2, SPARE)
        frame(x1 - margin, y1 - margin, x2 + margin, y2 + margin, FRAME, 2 / scale)

    write_png(out_path, image, width, height)
    print(f"spare_map: {out_path} {width} x {height}, {len(clusters)} clusters")


if __name__ == "__main__":
    main()
