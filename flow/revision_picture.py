#!/usr/bin/env python3
"""Draws the part of the changed top that holds the used spares: the other cells in grey, unused spares outlined,
used spares and the read data registers as markers, and the wires of the changed nets by layer."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_settings import platform_file, read_lef_sizes  # noqa: E402
from unit_picture import write_png  # noqa: E402

GATE = (210, 210, 210)
SPARE = (150, 150, 150)
USED = (230, 25, 75)
REGISTER = (0, 0, 0)
LAYERS = {"M1": (170, 110, 40), "M2": (0, 130, 200), "M3": (60, 180, 75), "M4": (245, 130, 48),
          "M5": (145, 30, 180), "M6": (70, 240, 240), "M7": (240, 50, 230)}


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True, help="folder with the stage's lists")
    parser.add_argument("--registers", nargs="+", default=[])
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--margin", type=float, default=6.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.plan, "revision_spares.tsv")) as handle:
        used = {line.split("\t")[0] for line in list(handle)[1:] if line.strip()}
    with open(os.path.join(args.plan, "revision_nets.txt")) as handle:
        changed = {escaped(line.strip()) for line in handle if line.strip()}

    lefs = [platform_file("lef", name) for name in sorted(os.listdir(platform_file("lef")))
            if name.startswith("asap7sc7p5t_28_")]
    sizes = read_lef_sizes(lefs + args.block_lef)
    with open(args.def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                        components)
    boxes = []
    for name, master, x, y, orient in placed:
        if master.startswith("FILLER"):
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((name.replace("\\", ""), (x0, y0, x0 + size_x, y0 + size_y)))

    # wires of the changed nets
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    segments = []
    for block in re.split(r"\n(?=\s+- )", nets):
        words = block.split()
        if len(words) < 2 or words[1] not in changed:
            continue
        for path in re.split(r"\b(?:ROUTED|NEW|FIXED)\b", block)[1:]:
            layer = path.split()[0] if path.split() else ""
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            for first, second in zip(points, points[1:]):
                segments.append((layer, first, second))

    marked = [box for name, box in boxes if name in used or name in args.registers]
    if len(marked) != len(used) + len(args.registers):
        sys.exit(f"picture: {len(used) + len(args.registers)} cells to mark, {len(marked)} of them in {args.def_path}")
    points = [box[:2] for box in marked] + [box[2:] for box in marked]
    left = min(x for x, _ in points) - args.margin
    right = max(x for x, _ in points) + args.margin
    bottom = min(y for _, y in points) - args.margin
    top = max(y for _, y in points) + args.margin

    scale = args.width / (right - left)
    width = args.width
    height = max(1, round((top - bottom) * scale))
    pixels = bytearray([255]) * (width * height * 3)

    def paint(x0, y0, x1, y1, colour, least=1):
        column = int((x0 - left) * scale)
        row = int((top - y1) * scale)
        span_x = max(least, int((x1 - x0) * scale))
        span_y = max(least, int((y1 - y0) * scale))
        for y in range(max(0, row), min(height, row + span_y)):
            for x in range(max(0, column), min(width, column + span_x)):
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(colour)

    for name, box in boxes:
        if box[2] > left and box[0] < right and box[3] > bottom and box[1] < top:
            if name.startswith("spare_") and name not in used:
                paint(*box, SPARE)
            elif name not in used and name not in args.registers:
                paint(*box, GATE)
    line = 2 / scale
    drawn = 0
    for layer, (x0, y0), (x1, y1) in segments:
        colour = LAYERS.get(layer)
        if colour is None:
            continue
        paint(min(x0, x1) - line / 2, min(y0, y1) - line / 2, max(x0, x1) + line / 2, max(y0, y1) + line / 2,
              colour, 2)
        drawn += 1
    for name, box in boxes:
        if name in used or name in args.registers:
            centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            size = 10 / scale
            paint(centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2,
                  USED if name in used else REGISTER, 10)
    write_png(args.out, width, height, pixels)
    print(f"picture: x {left:.1f} to {right:.1f} um, y {bottom:.1f} to {top:.1f} um; {len(used)} used spares, "
          f"{len(args.registers)} registers, {drawn} wire segments of {len(changed)} changed nets")


if __name__ == "__main__":
    main()
