#!/usr/bin/env python3
"""Where spare cells may go in the routed partition and the routed top."""
import argparse
import os
import re
import sys

LEVELS = ("partition", "top")
DEFAULT_HALO = 1.0
PIN_STRIP = 2.0
EDGE_BAND = 3.0
# pieces thinner than a row, like the SRAMs' 24 nm gap to the die's south edge, hold no cell
MIN_PIECE = 0.27


class FloorplanError(Exception):
    pass


class Macro:
    def __init__(self, name, master, box, orient):
        self.name = name
        self.master = master
        self.box = box
        self.orient = orient

    def __repr__(self):
        return f"Macro({self.name} {self.master} {format_box(self.box)} {self.orient})"


class Row:
    def __init__(self, name, site, x, y, orient, count, step):
        self.name = name
        self.site = site
        self.x = x
        self.y = y
        self.orient = orient
        self.count = count
        self.step = step


class Floorplan:
    def __init__(self, level, design, die, units):
        self.level = level
        self.design = design
        self.die = die
        self.units = units
        self.macros = []
        self.fences = []
        self.rows = []
        self.halo = (DEFAULT_HALO, DEFAULT_HALO)
        self.south_row = []
        self.north_row = []

    def macro_top(self):
        return max(macro.box[3] for macro in self.macros)


def format_box(box):
    return "(" + " ".join(f"{value:.3f}" for value in box) + ")"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


# macro sizes

def read_block_sizes(paths):
    sizes = {}
    for path in paths:
        macro = size = kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, size, kind = words[1], None, None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if kind == "BLOCK" and size:
                        sizes[macro] = size
                    macro = None
                elif macro and words[0] == "CLASS" and len(words) > 1:
                    kind = words[1].rstrip(";")
                elif macro and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
    return sizes


def default_lefs(def_path, level):
    if os.environ.get("SPARE_MACRO_LEFS"):
        return os.environ["SPARE_MACRO_LEFS"].split()
    if level == "partition":
        flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
        return [os.path.join(flow_home, "platforms", "asap7", "lef", "fakeram_256x128.lef")]
    if os.environ.get("BLOCK_LEFS"):
        return os.environ["BLOCK_LEFS"].split()
    # the build keeps the top's layout in cwd_top_12/layout, the partition's in cwd_partition/layout and, in the
    # cached release 1.2, in rel12/work/cwd_partition/layout
    layout = os.path.dirname(os.path.abspath(def_path))
    build = os.path.join(layout, "..", "..")
    for candidate in (os.path.join(layout, "cwd_partition.lef"),
                      os.path.join(build, "cwd_partition", "layout", "cwd_partition.lef"),
                      os.path.join(build, "rel12", "work", "cwd_partition", "layout", "cwd_partition.lef")):
        if os.path.isfile(candidate):
            return [os.path.normpath(candidate)]
    raise FloorplanError(f"no abstract of the partition found for {def_path}; pass lefs or set SPARE_MACRO_LEFS")


def read_halo(settings):
    with open(settings) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO_PLACE_HALO\s*=\s*([0-9.]+)(?:\s+([0-9.]+))?", line)
            if match:
                x = float(match.group(1))
                return (x, float(match.group(2)) if match.group(2) else x)
    return (DEFAULT_HALO, DEFAULT_HALO)


# def reading

def placed_box(x, y, orient, size):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def statements(handle, first):
    """the statements of a section, one string each, up to its END line"""
    pending = ""
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END "):
            if pending:
                raise FloorplanError(f"unterminated statement before '{stripped}': {pending[:80]}")
            return
        if not stripped:
            continue
        pending = f"{pending} {stripped}" if pending else stripped
        if pending.endswith(";"):
            yield pending
            pending = ""
    raise FloorplanError(f"the {first} section has no END")


def read_floorplan(def_path, level, lefs=None, settings=None):
    if level not in LEVELS:
        raise FloorplanError(f"level must be one of {', '.join(LEVELS)}, not {level}")
    sizes = read_block_sizes(lefs if lefs else default_lefs(def_path, level))
    if not sizes:
        raise FloorplanError("no macro sizes in the LEFs given")
    floorplan = None
    design = None
    units = None
    rows = []
    fences = []
    macros = []
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                design = words[1]
            elif keyword == "UNITS":
                units = float(words[3])
            elif keyword == "DIEAREA":
                numbers = [float(word) / units for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    raise FloorplanError(f"DIEAREA is not a rectangle: {line.strip()}")
                die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                       max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
                floorplan = Floorplan(level, design, die, units)
            elif keyword == "ROW":
                count = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
                step = float(words[11]) / units if len(words) > 11 and words[10] == "STEP" else 0.0
                rows.append(Row(words[1], words[2], float(words[3]) / units, float(words[4]) / units, words[5],
                                count, step))
            elif keyword == "REGIONS":
                for statement in statements(handle, "REGIONS"):
                    parts = statement.split()
                    name = parts[1]
                    points = [float(value) / units
                              for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement) for value in pair]
                    for i in range(0, len(points) - 3, 4):
                        x1, y1, x2, y2 = points[i:i + 4]
                        fences.append((name, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword == "COMPONENTS":
                for statement in statements(handle, "COMPONENTS"):
                    parts = statement.split()
                    if len(parts) < 3 or parts[2] not in sizes:
                        continue
                    match = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                    if not match:
                        raise FloorplanError(f"macro {parts[1]} is not placed")
                    x, y = float(match.group(1)) / units, float(match.group(2)) / units
                    macros.append(Macro(parts[1], parts[2], placed_box(x, y, match.group(3), sizes[parts[2]]),
                                        match.group(3)))
                break
    if floorplan is None:
        raise FloorplanError(f"{def_path} has no DIEAREA")
    if not macros:
        raise FloorplanError(f"{def_path} has no instance of {', '.join(sorted(sizes))}")
    floorplan.macros = sorted(macros, key=lambda macro: (macro.box[1], macro.box[0]))
    floorplan.fences = fences
    floorplan.rows = rows
    if settings:
        floorplan.halo = read_halo(settings)
    if level == "top":
        bottoms = sorted({round(macro.box[1], 3) for macro in macros})
        if len(bottoms) != 2:
            raise FloorplanError(f"the top's partitions stand in {len(bottoms)} rows, not 2")
        floorplan.south_row = sorted((macro for macro in macros if round(macro.box[1], 3) == bottoms[0]),
                                     key=lambda macro: macro.box[0])
        floorplan.north_row = sorted((macro for macro in macros if round(macro.box[1], 3) == bottoms[1]),
                                     key=lambda macro: macro.box[0])
    return floorplan


# regions

def region(floorplan, x, y):
    if floorplan.level == "partition":
        return "above" if y >= floorplan.macro_top() else "between"
    south_bottom = min(m.box[1] for m in floorplan.south_row)
    south_top = max(m.box[3] for m in floorplan.south_row)
    north_bottom = min(m.box[1] for m in floorplan.north_row)
    north_top = max(m.box[3] for m in floorplan.north_row)
    if y < south_bottom:
        return "south"
    if y >= north_top:
        return "north"
    if south_top <= y < north_bottom:
        return "spine"
    row = floorplan.south_row if y < south_top else floorplan.north_row
    if x < row[0].box[0]:
        return "west"
    if x >= row[-1].box[2]:
        return "east"
    return "channel"


def region_boxes(floorplan):
    """(name, box) pieces of the die outside the macros, each wholly in one region"""
    die = floorplan.die
    boxes = []
    if floorplan.level == "partition":
        top = floorplan.macro_top()
        boxes.append(("above", (die[0], top, die[2], die[3])))
        left = die[0]
        for macro in sorted(floorplan.macros, key=lambda macro: macro.box[0]):
            if macro.box[0] > left:
                boxes.append(("between", (left, die[1], macro.box[0], top)))
            if macro.box[3] < top:
                boxes.append(("between", (macro.box[0], macro.box[3], macro.box[2], top)))
            if macro.box[1] > die[1]:
                boxes.append(("between", (macro.box[0], die[1], macro.box[2], macro.box[1])))
            left = max(left, macro.box[2])
        if left < die[2]:
            boxes.append(("between", (left, die[1], die[2], top)))
        return [(name, box) for name, box in boxes if box[2] - box[0] >= MIN_PIECE and box[3] - box[1] >= MIN_PIECE]
    south_bottom = min(m.box[1] for m in floorplan.south_row)
    south_top = max(m.box[3] for m in floorplan.south_row)
    north_bottom = min(m.box[1] for m in floorplan.north_row)
    north_top = max(m.box[3] for m in floorplan.north_row)
    boxes.append(("south", (die[0], die[1], die[2], south_bottom)))
    for row, bottom, top in ((floorplan.south_row, south_bottom, south_top),
                             (floorplan.north_row, north_bottom, north_top)):
        boxes.append(("west", (die[0], bottom, row[0].box[0], top)))
        for west, east in zip(row, row[1:]):
            boxes.append(("channel", (west.box[2], bottom, east.box[0], top)))
        boxes.append(("east", (row[-1].box[2], bottom, die[2], top)))
        if row is floorplan.south_row:
            boxes.append(("spine", (die[0], south_top, die[2], north_bottom)))
    boxes.append(("north", (die[0], north_top, die[2], die[3])))
    return [(name, box) for name, box in boxes if box[2] - box[0] >= MIN_PIECE and box[3] - box[1] >= MIN_PIECE]


# places kept free of spares

def keepout(floorplan, box):
    x1, y1, x2, y2 = box
    box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    die = floorplan.die
    if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
        return "outside the die"
    for macro in floorplan.macros:
        if overlaps(box, grow(macro.box, *floorplan.halo)):
            return f"macro {macro.name} with its halo"
    for name, fence in floorplan.fences:
        if overlaps(box, fence):
            return f"fence {name}"
    if floorplan.level == "partition":
        if box[3] > die[3] - PIN_STRIP:
            return "pin strip"
        if (box[0] < die[0] + EDGE_BAND or box[1] < die[1] + EDGE_BAND or box[2] > die[2] - EDGE_BAND
                or box[3] > die[3] - EDGE_BAND):
            return "die edge band"
    return None


def summary(floorplan):
    lines = [f"{floorplan.design} ({floorplan.level}): die {format_box(floorplan.die)}, halo "
             f"{floorplan.halo[0]:g} {floorplan.halo[1]:g}, {len(floorplan.rows)} rows"]
    for macro in floorplan.macros:
        lines.append(f"macro {macro.name} {macro.master} {macro.orient} {format_box(macro.box)}")
    for name, fence in floorplan.fences:
        lines.append(f"fence {name} {format_box(fence)}")
    for name, box in region_boxes(floorplan):
        area = (box[2] - box[0]) * (box[3] - box[1])
        lines.append(f"region {name} {format_box(box)} {area:.1f} um2")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--lef", nargs="+", help="macro LEFs, for the macros' sizes")
    parser.add_argument("--settings", help="layout settings, for MACRO_PLACE_HALO")
    parser.add_argument("--point", nargs=2, type=float, action="append", default=[], metavar=("X", "Y"))
    parser.add_argument("--box", nargs=4, type=float, action="append", default=[], metavar=("X1", "Y1", "X2", "Y2"))
    arguments = parser.parse_args()

    try:
        floorplan = read_floorplan(arguments.def_path, arguments.level, arguments.lef, arguments.settings)
    except (FloorplanError, OSError, ValueError, IndexError) as error:
        print(f"spare regions: FAIL: {error}")
        return 1
    for line in summary(floorplan):
        print(line)
    for x, y in arguments.point:
        print(f"point {x:.3f} {y:.3f}: {region(floorplan, x, y)}")
    for box in arguments.box:
        print(f"box {format_box(box)}: {keepout(floorplan, box) or 'free'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
