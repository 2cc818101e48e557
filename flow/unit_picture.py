#!/usr/bin/env python3
import argparse
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_settings import platform_file, read_lef_sizes

# one colour for each group of units, in order
COLOURS = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180), (70, 240, 240),
           (240, 50, 230), (128, 128, 0), (0, 0, 128), (170, 110, 40)]
GATE = (200, 200, 200)
MACRO = (235, 235, 235)
MACRO_EDGE = (120, 120, 120)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def read_placed(path):
    """the DEF's units, die box in um, and its placed components as name, master, x, y and orientation"""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components)
    if not placed:
        raise SystemExit(f"{path}: no placed component")
    return units, die, placed


def main():
    parser = argparse.ArgumentParser(description="placed cells coloured by unit")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--groups", nargs="+", required=True, help="name prefixes of a group, joined by commas")
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    groups = [group.split(",") for group in arguments.groups]
    lefs = [platform_file("lef", name) for name in sorted(os.listdir(platform_file("lef")))
            if name.startswith("asap7sc7p5t_28_")]
    sizes = read_lef_sizes(lefs + arguments.block_lef)

    units, die, placed = read_placed(arguments.def_path)

    scale = arguments.width / (die[2] - die[0])
    width = arguments.width
    height = max(1, round((die[3] - die[1]) * scale))
    pixels = bytearray([255]) * (width * height * 3)

    def paint(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width, max(left + 1, int((x1 - die[0]) * scale)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height, max(top + 1, int((die[3] - y0) * scale)))
        row = bytes(colour) * (right - left)
        for y in range(top, bottom):
            start = (y * width + left) * 3
            pixels[start:start + len(row)] = row

    counts = [0] * len(groups)
    layers = {"macro": [], "gate": [], "unit": []}
    for name, master, x, y, orient in placed:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        x0, y0 = int(x) / units, int(y) / units
        box = (x0, y0, x0 + size_x, y0 + size_y)
        if size_y > 10:
            layers["macro"].append(box)
            continue
        plain = name.replace("\\", "")
        colour = None
        for index, group in enumerate(groups):
            if any(plain.startswith(unit) for unit in group):
                colour = COLOURS[index % len(COLOURS)]
                counts[index] += 1
                break
        if colour is None:
            layers["gate"].append(box)
        else:
            layers["unit"].append((box, colour))

    for box in layers["macro"]:
        paint(*box, MACRO_EDGE)
        paint(box[0] + 1, box[1] + 1, box[2] - 1, box[3] - 1, MACRO)
    for box in layers["gate"]:
        paint(*box, GATE)
    for box, colour in layers["unit"]:
        paint(*box, colour)
    write_png(arguments.out, width, height, pixels)
    for group, count in zip(groups, counts):
        print(f"{','.join(group)}: {count} cells")
    if not all(counts):
        raise SystemExit("a colour group matched no cell")


if __name__ == "__main__":
    main()
