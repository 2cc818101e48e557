#!/usr/bin/env python3
"""Draws the part of the changed top that holds the ECO's cells: release 1.0's cells in grey, each new cell as a
marker in the colour of its part of the change, and the removed gates as outlined markers."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from layout_settings import platform_file, read_lef_sizes
from unit_picture import write_png

# registers, then the cones by their stem, then the repair's buffers
PARTS = [("registers", ("u_wall.clip_relay", "u_decoder.out_clip"), (0, 0, 0)),
         ("clip set", ("eco_clip_set",), (230, 25, 75)),
         ("clip hold", ("eco_clip_hold",), (0, 130, 200)),
         ("status read", ("eco_status_read",), (60, 180, 75)),
         ("repair buffers", ("",), (245, 130, 48))]
GATE = (205, 205, 205)
MACRO = (235, 235, 235)
REMOVED = (145, 30, 180)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changes", required=True, help="the ECO stage's list of added and removed cells")
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--margin", type=float, default=8.0, help="microns around the new cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    added, removed = set(), []
    with open(args.changes) as changes:
        for line in changes:
            fields = line.split()
            if fields[:1] == ["added"]:
                added.add(fields[1].replace("\\", ""))
            elif fields[:1] == ["removed"]:
                removed.append((float(fields[3]), float(fields[4])))

    lefs = [platform_file("lef", name) for name in sorted(os.listdir(platform_file("lef")))
            if name.startswith("asap7sc7p5t_28_")]
    sizes = read_lef_sizes(lefs + args.block_lef)
    with open(args.def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components)

    boxes = []
    for name, master, x, y, orient in placed:
        if master.startswith("FILLER"):
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((name.replace("\\", ""), (x0, y0, x0 + size_x, y0 + size_y)))
    new = [(name, box) for name, box in boxes if name in added]
    if len(new) != len(added):
        sys.exit(f"picture: {len(added)} cells added by the ECO, {len(new)} of them in {args.def_path}")
    removed = [(x / units, y / units) for x, y in removed]
    points = [box[:2] for _, box in new] + [box[2:] for _, box in new] + removed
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
        if name not in added and box[2] > left and box[0] < right and box[3] > bottom and box[1] < top:
            paint(*box, MACRO if box[3] - box[1] > 10 else GATE)
    marker = 6 / scale
    for x, y in removed:
        paint(x - marker / 2, y - marker / 2, x + marker / 2, y + marker / 2, REMOVED, 6)
        paint(x - marker / 4, y - marker / 4, x + marker / 4, y + marker / 4, (255, 255, 255), 3)
    counts = {part: 0 for part, _, _ in PARTS}
    for name, box in new:
        for part, stems, colour in PARTS:
            if any(name.startswith(stem) for stem in stems):
                counts[part] += 1
                centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
                size = 8 if part == "registers" else 5
                paint(centre_x - size / 2 / scale, centre_y - size / 2 / scale, centre_x + size / 2 / scale,
                      centre_y + size / 2 / scale, colour, size)
                break
    write_png(args.out, width, height, pixels)
    print(f"picture: x {left:.1f} to {right:.1f} um, y {bottom:.1f} to {top:.1f} um; "
          + ", ".join(f"{part} {count}" for part, count in counts.items()) + f", removed {len(removed)}")


if __name__ == "__main__":
    main()
