#!/usr/bin/env python3
"""Placement and global-route figures of top layouts, side by side."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_settings import platform_file, read_lef_sizes  # noqa: E402

HORIZONTAL = ("M2", "M4", "M6")


def text(path):
    if not os.path.exists(path):
        raise SystemExit(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def found(pattern, source, path, last=False):
    matches = re.findall(pattern, source, re.M)
    if not matches:
        raise SystemExit(f"{path}: no line matches '{pattern}'")
    return matches[-1] if last else matches[0]


def overflow(log, path):
    """the last count after the first routes, or the final congestion table's when repair left none to report"""
    counts = re.findall(r"GRT-9038\] Overflow: (\d+) tracks", log)
    if counts:
        return counts[-1]
    return found(r"^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)", log, path, last=True)


def pitches():
    result = {}
    layer = None
    for line in text(platform_file("lef", "asap7_tech_1x_201209.lef")).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer:
            result[layer] = float(words[1])
    return result


def partitions(def_path, lef_path):
    sizes = read_lef_sizes([lef_path])
    source = text(def_path)
    units = float(found(r"^UNITS DISTANCE MICRONS (\d+)", source, def_path))
    boxes = []
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
                                                 source, re.M):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if len(boxes) != 8:
        raise SystemExit(f"{def_path}: {len(boxes)} partitions, not 8")
    return boxes


def spine_east_end(guide_path, boxes, margin):
    """tracks of the horizontal layers that cross the line where the spine meets the east region"""
    middle = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
    south = [box for box in boxes if box[3] < middle]
    north = [box for box in boxes if box[1] > middle]
    y0 = max(box[3] for box in south) + margin
    y1 = min(box[1] for box in north) - margin
    x = max(box[2] for box in boxes) + margin
    crossings = {layer: 0 for layer in HORIZONTAL}
    with open(guide_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5 or words[4] not in crossings:
                continue
            gx0, gy0, gx1, gy1 = (int(word) / 1000 for word in words[:4])
            if gx0 < x < gx1 and gy0 < y1 and gy1 > y0:
                crossings[words[4]] += 1
    pitch = pitches()
    used = sum(crossings.values())
    gcell = None
    return crossings, used, (y1 - y0), pitch, gcell


def figures(folder, lef_path, margin):
    placed = text(os.path.join(folder, "6_place_timing.rpt"))
    grt = text(os.path.join(folder, "8_grt_timing.rpt"))
    log = text(os.path.join(folder, "8_grt.log"))
    clock = text(os.path.join(folder, "7_cts_clock.rpt"))
    path = os.path.join(folder, "8_grt.log")
    result = {
        "placed worst setup (ps)": found(r"^worst setup slack: (\S+)", placed, folder),
        "placed total negative slack (ps)": found(r"^total negative slack: (\S+)", placed, folder),
        "placed setup violations": found(r"^setup violations: (\S+)", placed, folder),
        "global route, SS setup (ps)": found(r"^ss\s+setup worst\s+(\S+)", grt, folder),
        "global route, FF hold (ps)": found(r"^ff\s+hold\s+worst\s+(\S+)", grt, folder),
        "global route overflow (tracks)": overflow(log, path),
        "tightest area (% of capacity)": found(r"GRT-9011\] Tightest area .*?: (\d+)%", log, path, last=True),
        "wire length (um)": found(r"GRT-0018\] Total wirelength: (\d+)", log, path, last=True),
    }
    lowest, highest = found(r"late clock arrival (\S+) to (\S+) ps", clock, folder)
    result["top registers' clock arrival (ps)"] = f"{lowest} to {highest}"
    result["clock arrival spread (ps)"] = f"{float(highest) - float(lowest):.1f}"
    crossings, used, height, pitch, _ = spine_east_end(os.path.join(folder, "8_grt.guide"),
                                                       partitions(os.path.join(folder, "8_grt.def"), lef_path), margin)
    tracks = sum(int(height / pitch[layer]) for layer in HORIZONTAL)
    result["spine east end, guides crossing on M2/M4/M6"] = f"{used} ({' / '.join(str(crossings[l]) for l in HORIZONTAL)}) " \
                                                           f"of {tracks} tracks"
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("NAME", "FOLDER", "BLOCK_LEF"),
                        help="a top's layout folder and its partition's LEF")
    parser.add_argument("--margin", type=float, default=1.0, help="partition margin, um")
    arguments = parser.parse_args()
    columns = [(name, figures(folder, lef, arguments.margin)) for name, folder, lef in arguments.layout]
    rows = list(columns[0][1])
    width = max(len(row) for row in rows)
    print(f"{'figure':{width}}  " + "  ".join(f"{name:>24}" for name, _ in columns))
    for row in rows:
        print(f"{row:{width}}  " + "  ".join(f"{values[row]:>24}" for _, values in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
