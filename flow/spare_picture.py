#!/usr/bin/env python3
"""Draws a level with its spare groups: each group as a red box, its reach as a blue circle, the registers in dark
grey over the other cells."""
import argparse
import csv
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_settings import platform_file, read_lef_sizes
from unit_picture import MACRO, MACRO_EDGE, read_placed, write_png

GATE = (215, 215, 215)
REGISTER = (90, 90, 90)
GROUP = (220, 20, 60)
REACH = (40, 110, 220)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--groups", required=True, help="spare_groups.tsv of the spare stage")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lefs = [platform_file("lef", name) for name in sorted(os.listdir(platform_file("lef")))
            if name.startswith("asap7sc7p5t_28_") or name.startswith("fakeram")]
    sizes = read_lef_sizes(lefs + arguments.block_lef)
    units, die, placed = read_placed(arguments.def_path)
    with open(arguments.groups) as handle:
        groups = list(csv.DictReader(handle, delimiter="\t"))
    if not groups:
        raise SystemExit(f"spare picture: no spare group in {arguments.groups}")

    scale = arguments.width / (die[2] - die[0])
    width = arguments.width
    height = max(1, round((die[3] - die[1]) * scale))
    pixels = bytearray([255]) * (width * height * 3)

    def dot(px, py, colour):
        if 0 <= px < width and 0 <= py < height:
            pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    def paint(x0, y0, x1, y1, colour, least=1):
        left = int((x0 - die[0]) * scale)
        right = max(left + least, int((x1 - die[0]) * scale))
        top = int((die[3] - y1) * scale)
        bottom = max(top + least, int((die[3] - y0) * scale))
        for py in range(max(0, top), min(height, bottom)):
            for px in range(max(0, left), min(width, right)):
                dot(px, py, colour)

    registers = []
    for name, master, x, y, orient in placed:
        if master.startswith(("FILLER", "TAPCELL")) or name.startswith(arguments.prefix):
            continue
        size_x, size_y = sizes[master]
        x0, y0 = int(x) / units, int(y) / units
        if size_y > 10:
            paint(x0, y0, x0 + size_x, y0 + size_y, MACRO_EDGE)
            paint(x0 + 1, y0 + 1, x0 + size_x - 1, y0 + size_y - 1, MACRO)
        elif master.startswith(("DFF", "SDF", "ASYNC_DFF")):
            registers.append((x0, y0, x0 + size_x, y0 + size_y))
        else:
            paint(x0, y0, x0 + size_x, y0 + size_y, GATE)
    for box in registers:
        paint(*box, REGISTER)

    # reach circles, then the groups grown to a few pixels so that they show at this scale
    for group in groups:
        cx, cy = float(group["centre_x"]), float(group["centre_y"])
        steps = max(90, int(2 * math.pi * arguments.reach * scale))
        for step in range(steps):
            angle = 2 * math.pi * step / steps
            dot(int((cx + arguments.reach * math.cos(angle) - die[0]) * scale),
                int((die[3] - cy - arguments.reach * math.sin(angle)) * scale), REACH)
        x0, y0, x1, y1 = (float(value) for value in group["box"].split())
        paint(x0, y0, x1, y1, GROUP, least=6)
    write_png(arguments.out, width, height, pixels)
    print(f"spare picture: {len(groups)} groups and {len(registers)} registers in {arguments.out}")


if __name__ == "__main__":
    main()
