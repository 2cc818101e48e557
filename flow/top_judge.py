#!/usr/bin/env python3
"""Placement and global-route figures of top layouts, side by side."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_blocks import CORNERS, PARTITIONS, match_line  # noqa: E402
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
    """the final congestion table's total when it follows the last count of the first routes, since the extra
    iterations run after that count; else the last count"""
    counts = list(re.finditer(r"GRT-9038\] Overflow: (\d+) tracks", log))
    totals = list(re.finditer(r"^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)", log, re.M))
    if totals and (not counts or totals[-1].start() > counts[-1].start()):
        return totals[-1].group(1)
    if counts:
        return counts[-1].group(1)
    return found(r"^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)", log, path, last=True)


def first_overflow(log, path):
    """the last count of the first routes, before global routing's extra iterations"""
    counts = re.findall(r"GRT-9038\] Overflow: (\d+) tracks", log)
    return counts[-1] if counts else overflow(log, path)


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




def number(value):
    return None if value == "-" else float(value)


def clock_blocks(source, path):
    """every 'clock figures corner X' block of a report, by corner"""
    blocks = {}
    corner = None
    for line in source.splitlines():
        heading = re.match(r"^clock figures corner (\S+)$", line)
        if heading:
            corner = heading.group(1)
            if corner in blocks:
                raise SystemExit(f"{path}: a second block for corner {corner}")
            blocks[corner] = {"registers": {}, "boundary": {}, "register": []}
            continue
        if corner is None:
            continue
        if not line.strip() or line.startswith("=="):
            corner = None
            continue
        matched = match_line(line)
        if not matched:
            raise SystemExit(f"{path}: unparsed line '{line}' in the clock figures of corner {corner}")
        kind, values = matched
        block = blocks[corner]
        if kind in ("registers", "boundary"):
            block[kind][values[0]] = [number(value) for value in values[2:]]
        elif kind == "input":
            block["input"] = [number(value) for value in values[1:]]
        elif kind == "top":
            block["top"] = number(values[1])
        elif kind == "register":
            block["register"].append((values[0], values[1], number(values[2])))
    for corner, block in blocks.items():
        for kind in ("registers", "boundary"):
            missing = [partition for partition in PARTITIONS if partition not in block[kind]]
            if missing:
                raise SystemExit(f"{path}: no {kind} line for {', '.join(missing)} at corner {corner}")
        for kind in ("input", "top"):
            if kind not in block:
                raise SystemExit(f"{path}: no {kind} line at corner {corner}")
    return blocks


def block_figures(block):
    """per partition the port registers' mean, the boundary registers' mean and the boundary register farthest from
    the port registers' mean (signed), then the input registers and the top's mean"""
    result = {}
    for partition in PARTITIONS:
        port = block["registers"][partition][0]
        boundary_mean, low, high = block["boundary"][partition]
        arrivals = [arrival for _, owner, arrival in block["register"] if owner == partition] or [low, high]
        worst = max((arrival - port for arrival in arrivals), key=abs)
        result[partition] = (port, boundary_mean, worst)
    result["input"] = tuple(block["input"])
    result["top"] = block["top"]
    return result


def old_clock_figures(source, path):
    """the clock stage's older report: the top registers' late arrival range and, at SS alone, each partition's
    registers from its view's insertion delay"""
    lowest, highest, mean = found(r"late clock arrival (\S+) to (\S+) ps, mean (\S+) ps", source, path)
    ports = dict(re.findall(r"^(u_part[0-7])/clk at \S+ ps, its registers at (\S+) ps", source, re.M))
    missing = [partition for partition in PARTITIONS if partition not in ports]
    if missing:
        raise SystemExit(f"{path}: no clock line for {', '.join(missing)}")
    slow = {partition: (float(ports[partition]), None, None) for partition in PARTITIONS}
    slow["input"] = (None, None, None)
    slow["top"] = float(mean)
    return (float(lowest), float(highest)), {"SS": slow}


def flat_summary(source, path, corner, check):
    pattern = rf"^func\s+{corner}\s+setup\s+(\S+) tns\s+\S+\s+hold\s+(\S+) tns"
    setup, hold = found(pattern, source, path)
    return setup if check == "setup" else hold


def fixed(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def clock_rows(result, figures, label):
    result["clock figures from"] = label
    for corner in CORNERS:
        values = figures.get(corner)
        for partition in PARTITIONS:
            port, boundary, worst = values[partition] if values else (None, None, None)
            result[f"{partition} {corner}, port mean / boundary mean / worst boundary (ps)"] = \
                f"{fixed(port)} / {fixed(boundary)} / {fixed(worst, True)}"
    for corner in CORNERS:
        values = figures.get(corner)
        top = values["top"] if values else None
        result[f"top registers' mean, {corner} (ps)"] = fixed(top)
        mean, low, high = values["input"] if values else (None, None, None)
        relative = [None if value is None or top is None else value - top for value in (mean, low, high)]
        result[f"input registers {corner}, mean / min / max from top mean (ps)"] = \
            " / ".join(fixed(value, True) for value in relative)


def figures(folder, lef_path, margin, flat):
    placed = text(os.path.join(folder, "6_place_timing.rpt"))
    tree = text(os.path.join(folder, "7_cts_timing.rpt"))
    grt = text(os.path.join(folder, "8_grt_timing.rpt"))
    log = text(os.path.join(folder, "8_grt.log"))
    clock_path = os.path.join(folder, "7_cts_clock.rpt")
    clock = text(clock_path)
    path = os.path.join(folder, "8_grt.log")
    result = {
        "placed worst setup (ps)": found(r"^worst setup slack: (\S+)", placed, folder),
        "placed total negative slack (ps)": found(r"^total negative slack: (\S+)", placed, folder),
        "placed setup violations": found(r"^setup violations: (\S+)", placed, folder),
        "clock tree, SS setup (ps)": found(r"^ss\s+setup worst\s+(\S+)", tree, folder),
        "clock tree, FF hold (ps)": found(r"^ff\s+hold\s+worst\s+(\S+)", tree, folder),
        "flat timing at the clock tree, SS setup (ps)": "-",
        "flat timing at the clock tree, FF hold (ps)": "-",
        "global route, SS setup (ps)": found(r"^ss\s+setup worst\s+(\S+)", grt, folder),
        "global route, FF hold (ps)": found(r"^ff\s+hold\s+worst\s+(\S+)", grt, folder),
        "global route overflow before the extra iterations (tracks)": first_overflow(log, path),
        "global route overflow (tracks)": overflow(log, path),
        "tightest area (% of capacity)": found(r"GRT-9011\] Tightest area .*?: (\d+)%", log, path, last=True),
        "wire length (um)": found(r"GRT-0018\] Total wirelength: (\d+)", log, path, last=True),
    }

    # the clock figures block gives no range of the top's own registers
    blocks = clock_blocks(clock, clock_path)
    if blocks:
        missing = [corner for corner in CORNERS if corner not in blocks]
        if missing:
            raise SystemExit(f"{clock_path}: no clock figures of corner {', '.join(missing)}")
        arrival_range = None
        layout_figures = {corner: block_figures(blocks[corner]) for corner in CORNERS}
        layout_label = "clock stage report"
    else:
        arrival_range, layout_figures = old_clock_figures(clock, clock_path)
        layout_label = "clock stage report, SS late arrival only"
    result["top registers' clock arrival (ps)"] = "-" if arrival_range is None else \
        f"{arrival_range[0]:.1f} to {arrival_range[1]:.1f}"
    result["clock arrival spread (ps)"] = "-" if arrival_range is None else \
        f"{arrival_range[1] - arrival_range[0]:.1f}"

    if flat:
        flat_figures = {}
        for corner, report in zip(CORNERS, flat):
            source = text(report)
            blocks = clock_blocks(source, report)
            if list(blocks) != [corner]:
                raise SystemExit(f"{report}: clock figures of {', '.join(blocks) or 'no corner'}, not {corner} alone")
            flat_figures[corner] = block_figures(blocks[corner])
        result["flat timing at the clock tree, SS setup (ps)"] = flat_summary(text(flat[0]), flat[0], "SS", "setup")
        result["flat timing at the clock tree, FF hold (ps)"] = flat_summary(text(flat[1]), flat[1], "FF", "hold")
        clock_rows(result, flat_figures, "flat timing at the clock tree")
    else:
        clock_rows(result, layout_figures, layout_label)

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
    parser.add_argument("--flat", nargs=3, action="append", default=[], metavar=("NAME", "SS_REPORT", "FF_REPORT"),
                        help="flat timing reports of a top at the clock tree, whose clock figures replace its layout's")
    parser.add_argument("--margin", type=float, default=1.0, help="partition margin, um")
    arguments = parser.parse_args()
    names = [name for name, _, _ in arguments.layout]
    flat = {}
    for name, slow, fast in arguments.flat:
        if name not in names or name in flat:
            raise SystemExit(f"--flat {name}: no layout of that name, or a second set of reports for it")
        flat[name] = (slow, fast)
    columns = [(name, figures(folder, lef, arguments.margin, flat.get(name))) for name, folder, lef in arguments.layout]
    rows = list(columns[0][1])
    width = max(len(row) for row in rows)
    widths = [max(len(name), *(len(values[row]) for row in rows)) for name, values in columns]
    print(f"{'figure':{width}}  " + "  ".join(f"{name:>{size}}" for (name, _), size in zip(columns, widths)))
    for row in rows:
        print(f"{row:{width}}  " + "  ".join(f"{values[row]:>{size}}" for (_, values), size in zip(columns, widths)))
    print()
    for name, folder, _ in arguments.layout:
        print(f"{name}: {folder}" + (f", flat timing {' and '.join(flat[name])}" if name in flat else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
