#!/usr/bin/env python3
"""Picture of a placed or routed top: cells coloured by unit, macros outlined, and every gcell edge
that global routing reported over its adjusted capacity hatched (white for vertical congestion,
magenta for horizontal).

usage: congestion_map.py DEF "LEF ..." CONGESTION_REPORT OUT.png [X1 Y1 X2 Y2]
"""

import re
import struct
import sys
import zlib

UNIT_COLOURS = [
    ("u_hub", (230, 60, 60)),
    ("u_queue", (60, 190, 60)),
    ("u_spine_slice", (240, 200, 40)),
    ("u_slice", (240, 140, 0)),
    ("u_feeder", (80, 120, 255)),
    ("u_table", (200, 60, 220)),
    ("u_merge", (40, 210, 210)),
    ("u_regs", (170, 170, 170)),
    ("u_core_ctrl", (150, 100, 50)),
    ("u_command", (170, 170, 170)),
    ("u_copy", (170, 170, 170)),
]
OTHER = (100, 100, 100)
MACRO = (150, 150, 150)
VERTICAL = (255, 255, 255)
HORIZONTAL = (255, 110, 255)


def master_sizes(lef_paths):
    areas = {}
    name = None
    for line in (line for path in lef_paths for line in open(path)):
        found = re.match(r"MACRO (\S+)", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
        if found and name:
            areas[name] = (float(found.group(1)), float(found.group(2)))
    return areas


def main():
    def_path, lef_paths, report_path, out_path = sys.argv[1:5]
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    window = [float(value) for value in sys.argv[5:9]] if len(sys.argv) > 5 else die
    scale = min(1600 / (window[2] - window[0]), 1200 / (window[3] - window[1]))
    width = int((window[2] - window[0]) * scale)
    height = int((window[3] - window[1]) * scale)
    image = [bytearray(width * 3) for _ in range(height)]

    def paint(x1, y1, x2, y2, colour, every=1):
        px1 = max(0, int((x1 - window[0]) * scale))
        px2 = min(width, int((x2 - window[0]) * scale) + 1)
        py1 = max(0, int((window[3] - y2) * scale))
        py2 = min(height, int((window[3] - y1) * scale) + 1)
        for py in range(py1, py2):
            row = image[py]
            for px in range(px1, px2):
                if (px + py) % every == 0:
                    row[3 * px:3 * px + 3] = bytes(colour)

    sizes = master_sizes(lef_paths.split())
    components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    placed = r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
    for found in re.finditer(placed, components):
        name, master = found.group(1), found.group(2)
        x, y = int(found.group(3)) / units, int(found.group(4)) / units
        if master not in sizes or master.startswith(("RM_", "trig_tile")):
            continue
        if "fill" in master or "decap" in master:
            continue
        colour = OTHER
        for prefix, unit_colour in UNIT_COLOURS:
            if name.startswith(prefix):
                colour = unit_colour
                break
        cell_width, cell_height = sizes[master]
        paint(x, y, x + cell_width, y + cell_height, colour)

    # macros as outlines; a turned macro keeps its extent, since every one is turned by 0 or 180 degrees
    for found in re.finditer(r"- (\S+) (RM_\S+|trig_tile) .*?FIXED \( (\d+) (\d+) \)", components):
        x, y = int(found.group(3)) / units, int(found.group(4)) / units
        macro_width, macro_height = sizes[found.group(2)]
        line = 1.5 / scale
        paint(x, y, x + macro_width, y + line, MACRO)
        paint(x, y + macro_height - line, x + macro_width, y + macro_height, MACRO)
        paint(x, y, x + line, y + macro_height, MACRO)
        paint(x + macro_width - line, y, x + macro_width, y + macro_height, MACRO)

    report = open(report_path).read()
    edge = (r"violation type: (\w+) congestion\n\tsrcs: .*?\n\tcomment: capacity:\d+ usage:\d+ congestion:\d+\n"
            r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    for direction, x1, y1, x2, y2 in re.findall(edge, report):
        colour = VERTICAL if direction == "Vertical" else HORIZONTAL
        paint(float(x1), float(y1), float(x2), float(y2), colour, every=3)

    write_png(out_path, image, width, height)
    print(f"congestion_map: {out_path} {width} x {height}")


def write_png(out_path, image, width, height):
    raw = b"".join(b"\x00" + bytes(row) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(out_path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
