#!/usr/bin/env python3
"""Plans the spare cells of a routed level: the mix from its own netlist, the groups that reach every register,
and each spare's site, over fillers only and with its pins free on M1 to M3."""
import argparse
import bisect
import fnmatch
import heapq
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_settings import platform_file, read_settings  # noqa: E402
import spare_regions  # noqa: E402
import spare_splice  # noqa: E402

MASTER = re.compile(r"^(.*?)(x(?:p?\d+)[a-z0-9]*)_ASAP7_75t_([A-Z]+)$")
FILLERS = ("FILLER_ASAP7_75t_R", "FILLER_ASAP7_75t_L", "FILLERxp5_ASAP7_75t_R", "FILLERxp5_ASAP7_75t_L")
REGISTER_FUNCTIONS = ("DFF", "SDF", "ASYNC_DFF")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP", "TIE", "BUF", "INV", "HB", "ICG", "DHL", "DLL", "DFF", "SDF",
             "ASYNC_DFF")
REPAIR_NAMES = ("input", "output", "port_buffer", "hold", "rebuffer", "split", "wire", "max_length", "load_slew")
ORIENT = {"N": "R0", "FS": "MX"}


def function(master):
    match = MASTER.match(master)
    return match.group(1) if match else master


def vt(master):
    match = MASTER.match(master)
    return match.group(3) if match else ""


# cell library
class Cell:
    def __init__(self, name):
        self.name = name
        self.width = 0
        self.height = 0
        self.pins = {}
        self.obstructions = []


def read_cells(paths):
    cells = {}
    for path in paths:
        cell = pin = layer = use = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = Cell(words[1])
                    cells[cell.name] = cell
                    layer = None
                elif cell is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    cell.width, cell.height = spare_splice.dbu(words[1]), spare_splice.dbu(words[3])
                elif words[0] == "OBS":
                    pin, layer = None, None
                elif words[0] == "LAYER" and pin is None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is None and layer in ("M1", "M2"):
                    cell.obstructions.append((layer, *(spare_splice.dbu(value) for value in words[1:5])))
                elif words[0] == "PIN":
                    pin, use, layer = words[1], "SIGNAL", None
                    shapes = []
                    metal = []
                elif pin and words[0] == "USE":
                    use = words[1]
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT" and layer == "M1":
                    shapes.append(tuple(spare_splice.dbu(value) for value in words[1:5]))
                elif pin and words[0] == "RECT" and layer == "M2":
                    metal.append((layer, *(spare_splice.dbu(value) for value in words[1:5])))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        cell.pins[pin] = shapes
                        cell.obstructions.extend(metal)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == cell.name:
                    cell = None
    return cells


# routed design
class Design:
    def __init__(self, path, technology):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        technology.read_def_vias(text)
        # rows that share a y, split by the macros, are read as one line of sites
        lines = defaultdict(list)
        for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            name, site, x, y, orient, count, step = match.groups()
            lines[int(y)].append((int(x), int(x) + int(count) * int(step), orient, int(step), name))
        self.rows = []
        for y, pieces in sorted(lines.items()):
            x = min(piece[0] for piece in pieces)
            end = max(piece[1] for piece in pieces)
            grid = {(piece[2], piece[3]) for piece in pieces}
            if len(grid) != 1 or any((piece[0] - x) % piece[3] for piece in pieces):
                raise SystemExit(f"spare plan: the rows at y {y} differ in orientation, step or grid")
            step = pieces[0][3]
            self.rows.append((y, x, pieces[0][2], (end - x) // step, step, pieces[0][4]))
        self.tracks = defaultdict(list)
        self.track_lists = {}
        for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
            axis, start, count, step, layer = match.groups()
            self.tracks[(layer, axis)].append((int(start), int(count), int(step)))
        self.components = []
        start, body, end, count = spare_splice.section(text, "COMPONENTS")
        pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
        for match in pattern.finditer(text, body, end):
            name, master, status, x, y, orient = match.groups()
            self.components.append((name, master, int(x), int(y), orient))
        if len(self.components) != count:
            raise SystemExit(f"spare plan: {count - len(self.components)} components are not placed")
        self.shapes = ShapeIndex(("M1", "M2", "M3"))
        rules = spare_splice.read_rules(text)
        start, body, end, count = spare_splice.section(text, "NETS")
        for block in spare_splice.blocks(text[body:end]).values():
            if "ROUTED" not in block and "FIXED" not in block:
                continue
            net = spare_splice.Net(block)
            for shape in spare_splice.net_shapes(net, technology, rules):
                for rectangle in spare_splice.rectangles(shape, technology):
                    self.shapes.add(rectangle)
        start, body, end, count = spare_splice.section(text, "SPECIALNETS")
        for block in spare_splice.blocks(text[body:end]).values():
            for shape in spare_splice.special_shapes(block):
                for rectangle in spare_splice.rectangles(shape, technology):
                    self.shapes.add(rectangle)
        if re.search(r"^BLOCKAGES \d+ ;", text, re.M):
            start, body, end, count = spare_splice.section(text, "BLOCKAGES")
            for match in re.finditer(r"- LAYER (\S+) .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     text[body:end]):
                self.shapes.add((match.group(1), *(int(value) for value in match.groups()[1:])))

    def track_positions(self, layer, axis, low, high):
        key = (layer, axis)
        if key not in self.track_lists:
            self.track_lists[key] = sorted({start + index * step for start, count, step in self.tracks[key]
                                            for index in range(count)})
        positions = self.track_lists[key]
        return positions[bisect.bisect_left(positions, low):bisect.bisect_right(positions, high)]


class ShapeIndex:
    BIN = 1000

    def __init__(self, layers):
        self.bins = {layer: defaultdict(list) for layer in layers}

    def add(self, rectangle):
        layer, x1, y1, x2, y2 = rectangle
        if layer not in self.bins:
            return
        bins = self.bins[layer]
        for bx in range(x1 // self.BIN, x2 // self.BIN + 1):
            for by in range(y1 // self.BIN, y2 // self.BIN + 1):
                bins[(bx, by)].append((x1, y1, x2, y2))

    def hits(self, layer, x1, y1, x2, y2):
        """whether a shape overlaps the open box"""
        bins = self.bins[layer]
        for bx in range(x1 // self.BIN, x2 // self.BIN + 1):
            for by in range(y1 // self.BIN, y2 // self.BIN + 1):
                for a1, b1, a2, b2 in bins.get((bx, by), ()):
                    if a1 < x2 and x1 < a2 and b1 < y2 and y1 < b2:
                        return True
        return False


# spare mix
def derive_mix(design, cells, settings, level):
    counts = Counter(master for name, master, x, y, orient in design.components)
    dont_use = settings["DONT_USE_CELLS"].split()
    scan_flop = settings["SPARE_SCAN_FLOP"]
    tie = settings["SPARE_TIE_CELL"]
    lines = [f"spare mix of {level}, from the placed netlist of {sum(counts.values())} components", ""]
    logic = Counter({master: count for master, count in counts.items()
                     if master not in FILLERS and not master.startswith("TAPCELL")})
    lines.append(f"placed cells without fillers and taps: {sum(logic.values())}")
    vts = Counter()
    for master, count in logic.items():
        if vt(master):
            vts[vt(master)] += count
    lines.append("cells by threshold: " + ", ".join(f"{name} {count}" for name, count in vts.most_common()))
    lines.append("")

    def allowed(master):
        return master == scan_flop or not any(fnmatch.fnmatchcase(master, pattern) for pattern in dont_use)

    def choose(name):
        used = sorted(((count, master) for master, count in logic.items() if function(master) == name),
                      key=lambda item: (-item[0], item[1]))
        lines.append(f"{name}: " + (", ".join(f"{master} {count}" for count, master in used) or "not used"))
        for count, master in used:
            if allowed(master):
                lines.append(f"  chosen {master}, the most used that the flow allows")
                return master
        for threshold, count in vts.most_common():
            library = sorted((master for master in cells if function(master) == name and vt(master) == threshold
                              and allowed(master)), key=lambda master: cells[master].width)
            if library:
                lines.append(f"  chosen {library[0]}: none in the netlist that the flow allows, so the smallest "
                             f"allowed in the level's most used threshold {threshold}")
                return library[0]
        raise SystemExit(f"spare plan: no allowed cell of function {name}")

    mix = []
    for kind, number in zip(settings["SPARE_MIX"].split()[::2], settings["SPARE_MIX"].split()[1::2]):
        if kind == "BUF":
            repair = Counter()
            for name, master, x, y, orient in design.components:
                if function(master) == "BUF" and name.startswith(REPAIR_NAMES):
                    repair[master] += 1
            ranked = sorted(repair.items(), key=lambda item: (-item[1], item[0]))
            lines.append("BUF of repair and port buffering (instances named " + ", ".join(REPAIR_NAMES) + "): "
                         + ", ".join(f"{master} {count}" for master, count in ranked))
            master = next(master for master, count in ranked if allowed(master))
            lines.append(f"  chosen {master}, the buffer that repair and port buffering use most; the port "
                         f"buffer setting is {settings.get('PORT_BUFFER_CELL', 'unset')}")
        else:
            master = choose(kind)
        mix.extend([(kind.lower(), master)] * int(number))
    lines.append(f"scan flop: {scan_flop}, the one the scan stage inserts ({counts.get(scan_flop, 0)} in the "
                 f"netlist), allowed here despite SDF* in the don't-use list")
    mix.extend([("sdfh", scan_flop)] * int(settings["SPARE_SCAN_FLOPS"]))
    lines.append(f"tie: {tie} ({counts.get(tie, 0)} in the netlist)")
    lines.append("")

    covered = {function(master) for kind, master in mix}
    functions = Counter()
    for master, count in logic.items():
        name = function(master)
        if name not in covered and not name.startswith(NOT_LOGIC):
            functions[name] += count
    ranked = sorted(functions.items(), key=lambda item: (-item[1], item[0]))
    lines.append("other logic functions by count: " + ", ".join(f"{name} {count}" for name, count in ranked[:8]))
    for name, count in ranked[:int(settings["SPARE_EXTRA_FUNCTIONS"])]:
        mix.append((name.lower(), choose(name)))
    lines.append("")
    lines.append(f"group: {len(mix) + 1} cells, " + ", ".join(
        f"{count} {master}" for master, count in sorted(Counter(master for kind, master in mix).items()))
        + f", 1 {tie}")
    return mix, lines


# sites
class Sites:
    def __init__(self, design, cells):
        self.rows = design.rows
        self.row_of = {row[0]: index for index, row in enumerate(self.rows)}
        self.free = [bytearray(row[3]) for row in self.rows]
        self.fillers = [dict() for row in self.rows]
        for name, master, x, y, orient in design.components:
            if master not in FILLERS:
                continue
            index = self.row_of.get(y)
            if index is None:
                raise SystemExit(f"spare plan: filler {name} is off the rows")
            row_y, row_x, row_orient, count, step, row_name = self.rows[index]
            first = (x - row_x) // step
            for site in range(first, first + cells[master].width // step):
                self.free[index][site] = 1
                self.fillers[index][site] = name

        self.sums = []
        for sites in self.free:
            sums = [0]
            for value in sites:
                sums.append(sums[-1] + value)
            self.sums.append(sums)

    def run_free(self, row, first, count):
        sums = self.sums[row]
        return first >= 0 and first + count < len(sums) and sums[first + count] - sums[first] == count


def pin_access(design, cell, x, y, orient):
    """a pin is reached when no routed M1 shape comes within 18 nm (the M1 spacing) of it and one access point is
    free: a V1 cut inside one of its M1 rectangles (at the rectangle's centre or either end in x, on an M2 track in
    y, 11 nm inside), with no routed M2 shape within 72 nm of the cut along the track or 27 nm across it (one
    wire's width and spacing), and an M3 track within 18 nm of the cut in x with no M3 shape within 27 nm across
    the track or 72 nm along it. Shapes that only touch these boxes pass. The cells' pins stand off the M3 tracks
    on every other site, so the cut is not held to a track in x.
    The cell's own M2 (pins and inner wires of the flop, the full adder and the XOR) keeps 18 nm across and 36 nm
    along from routed M2, and 27 nm across within 25 nm of its line ends, where the end-of-line and corner rules
    reach; its M1 obstructions keep 18 nm from routed M1. The router shorts held wires to such shapes and only its
    last check tells (first partition run: 42 violations, all on M2 over flops and adders)."""
    for pin, rectangles in cell.pins.items():
        placed = []
        for x1, y1, x2, y2 in rectangles:
            if orient == "FS":
                y1, y2 = cell.height - y2, cell.height - y1
            placed.append((x + x1, y + y1, x + x2, y + y2))
        for x1, y1, x2, y2 in placed:
            if design.shapes.hits("M1", x1 - 18, y1 - 18, x2 + 18, y2 + 18):
                return False
        if not any(free_point(design, rectangle) for rectangle in placed):
            return False
    for layer, x1, y1, x2, y2 in cell.obstructions:
        if orient == "FS":
            y1, y2 = cell.height - y2, cell.height - y1
        x1, y1, x2, y2 = x + x1, y + y1, x + x2, y + y2
        if layer == "M1":
            if design.shapes.hits("M1", x1 - 18, y1 - 18, x2 + 18, y2 + 18):
                return False
            continue
        if design.shapes.hits("M2", x1 - 36, y1 - 18, x2 + 36, y2 + 18) or \
                design.shapes.hits("M2", x1 - 36, y1 - 27, x1 + 25, y2 + 27) or \
                design.shapes.hits("M2", x2 - 25, y1 - 27, x2 + 36, y2 + 27):
            return False
    return True


def free_point(design, rectangle):
    x1, y1, x2, y2 = rectangle
    if x2 - x1 < 18:
        return False
    for cut_x in sorted({x1 + 9, (x1 + x2) // 2, x2 - 9}):
        for track_y in design.track_positions("M2", "Y", y1 + 11, y2 - 11):
            if design.shapes.hits("M2", cut_x - 72, track_y - 27, cut_x + 72, track_y + 27):
                continue
            for track_x in design.track_positions("M3", "X", cut_x - 18, cut_x + 18):
                if not design.shapes.hits("M3", track_x - 27, track_y - 72, track_x + 27, track_y + 72):
                    return True
    return False


class Planner:
    def __init__(self, design, cells, sites, floorplan, members, span, lines):
        self.design = design
        self.lines = lines
        self.cells = cells
        self.sites = sites
        self.floorplan = floorplan
        # widest first, so that the flops take the long runs of fillers and the small cells fill in
        self.members = sorted(members, key=lambda member: -cells[member[1]].width)
        self.span = span
        self.used = [bytearray(len(row)) for row in sites.free]
        self.access = {}
        self.clear = {}
        self.height = cells[members[0][1]].height

    def outside(self, row, site, width):
        """whether a cell's box there lies outside every keep-out"""
        key = (row, site, width)
        if key not in self.clear:
            row_y, row_x, orient, count, step, name = self.design.rows[row]
            units = self.design.units
            x = (row_x + site * step) / units
            self.clear[key] = not spare_regions.keepout(
                self.floorplan, (x, row_y / units, x + width * step / units, (row_y + self.height) / units))
        return self.clear[key]

    def reached(self, master, row, site):
        key = (master, row, site)
        if key not in self.access:
            row_y, row_x, orient, count, step, name = self.design.rows[row]
            self.access[key] = pin_access(self.design, self.cells[master], row_x + site * step, row_y, orient)
        return self.access[key]

    def group_at(self, row, x):
        """the group's cells in this row and the ones above, each as near to x as its pins allow within half the
        span, or None"""
        lines = list(range(row, row + self.lines))
        if lines[-1] >= len(self.design.rows):
            return None
        row_y, row_x, orient, count, step, name = self.design.rows[row]
        height = self.cells[self.members[0][1]].height
        for line in lines[1:]:
            above = self.design.rows[line]
            if above[1] != row_x or above[4] != step or above[0] - row_y != height * (line - row):
                return None
        middle = (x - row_x) // step
        half = self.span // step // 2
        needed = sum(self.cells[master].width // step for kind, master in self.members)
        low, high = max(0, middle - half), min(count, middle + half)
        if sum(self.sites.sums[line][high] - self.sites.sums[line][low] for line in lines) < needed:
            return None
        taken = {line: bytearray(count) for line in lines}
        placed = []
        for kind, master in self.members:
            cell = self.cells[master]
            width = cell.width // step
            spot = None
            for offset in range(0, half - width // 2 + 1):
                for site in sorted({middle - width // 2 + offset, middle - width // 2 - offset}):
                    if site < middle - half or site + width > middle + half or site < 0 or site + width > count:
                        continue
                    for line in lines:
                        if not self.sites.run_free(line, site, width) or any(self.used[line][site:site + width]) \
                                or any(taken[line][site:site + width]):
                            continue
                        if self.outside(line, site, width) and self.reached(master, line, site):
                            spot = (line, site)
                            break
                    if spot:
                        break
                if spot:
                    break
            if spot is None:
                return None
            line, site = spot
            for index in range(site, site + width):
                taken[line][index] = 1
            line_y, line_x, line_orient = self.design.rows[line][:3]
            placed.append((kind, master, line, site, width, line_x + site * step, line_y, line_orient))
        units = self.design.units
        box = (min(cell[5] for cell in placed) / units, min(cell[6] for cell in placed) / units,
               max(cell[5] + self.cells[cell[1]].width for cell in placed) / units,
               max(cell[6] + self.cells[cell[1]].height for cell in placed) / units)
        if spare_regions.keepout(self.floorplan, box):
            return None
        return placed, box

    def occupy(self, placed):
        for kind, master, row, site, width, x, y, orient in placed:
            for index in range(site, site + width):
                self.used[row][index] = 1

    def conflicts(self, placed):
        return any(any(self.used[row][site:site + width]) for kind, master, row, site, width, x, y, orient in placed)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def cover(planner, registers, passes):
    """greedy set cover of the registers by groups at candidate spots: a coarse grid first, then a finer one near
    the registers left out; groups that others make redundant are dropped at the end"""
    design = planner.design
    units = design.units
    size = max(register[3] for register in registers)
    bins = defaultdict(list)
    for index, (name, x, y, reach, waived) in enumerate(registers):
        bins[(int(x // size), int(y // size))].append(index)

    def near(cx, cy, extra, among):
        """the registers among these whose reach, and this much more, takes in the point"""
        found = []
        for bx in range(int((cx - size - extra) // size), int((cx + size + extra) // size) + 1):
            for by in range(int((cy - size - extra) // size), int((cy + size + extra) // size) + 1):
                for index in bins.get((bx, by), ()):
                    name, x, y, reach, waived = registers[index]
                    if index in among and math.hypot(x - cx, y - cy) <= reach + extra:
                        found.append(index)
        return found

    everyone = set(range(len(registers)))
    uncovered = set(everyone)
    candidates = {}
    heap = []
    chosen = []
    for step_x, step_rows in passes:
        for row in range(0, len(design.rows) - 1, step_rows):
            row_y, row_x, orient, count, step, name = design.rows[row]
            for x in range(row_x, row_x + count * step, int(step_x * units)):
                anchor = (row, x)
                site = (x - row_x) // step
                if anchor in candidates or not any(planner.sites.free[row][site:site + int(step_x * units) // step]):
                    continue
                if not near(x / units, row_y / units, planner.span / units / 2, uncovered):
                    continue
                group = planner.group_at(row, x)
                if group is None:
                    continue
                covered = set(near(*centre(group[1]), 0, everyone))
                if covered:
                    candidates[anchor] = (group, covered)
                    heapq.heappush(heap, (-len(covered & uncovered), anchor))
        while uncovered and heap:
            negative, anchor = heapq.heappop(heap)
            group, covered = candidates[anchor]
            if planner.conflicts(group[0]):
                group = planner.group_at(*anchor)
                if group is None:
                    continue
                covered = set(near(*centre(group[1]), 0, everyone))
                candidates[anchor] = (group, covered)
            gain = len(covered & uncovered)
            if gain == 0:
                continue
            if gain < -negative:
                heapq.heappush(heap, (-gain, anchor))
                continue
            chosen.append((anchor, group, covered))
            planner.occupy(group[0])
            uncovered -= covered
        if not uncovered:
            break
    return [group for anchor, group, covered in chosen], uncovered, len(candidates)


def prune(groups, registers):
    """groups whose registers all lie within reach of others are dropped, the smallest first"""
    covering = []
    for group in groups:
        cx, cy = centre(group[1])
        covering.append({index for index, (name, x, y, reach, waived) in enumerate(registers)
                         if math.hypot(x - cx, y - cy) <= reach})
    count = Counter(index for covered in covering for index in covered)
    kept = []
    for group, covered in sorted(zip(groups, covering), key=lambda item: (len(item[1]), item[0][1])):
        if all(count[index] > 1 for index in covered):
            for index in covered:
                count[index] -= 1
        else:
            kept.append((group, covered))
    return kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True, choices=spare_regions.LEVELS)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    settings = read_settings(*arguments.settings)
    os.makedirs(arguments.out, exist_ok=True)
    prefix = settings["SPARE_PREFIX"]
    tie = settings["SPARE_TIE_CELL"]
    reach = float(settings["SPARE_REACH"])

    technology = spare_splice.Technology(platform_file("lef", "asap7_tech_1x_201209.lef"))
    tags = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
    cells = read_cells([platform_file("lef", f"asap7sc7p5t_28_{tags[name]}_1x_220121a.lef")
                        for name in settings["ASAP7_USE_VT"].split()])
    design = Design(arguments.def_path, technology)
    floorplan = spare_regions.read_floorplan(arguments.def_path, arguments.level, arguments.macro_lef,
                                             arguments.settings[0])
    for name, master, x, y, orient in design.components:
        if name.startswith(prefix):
            raise SystemExit(f"spare plan: {name} already carries the spare prefix")

    # mix
    mix, mix_lines = derive_mix(design, cells, settings, arguments.level)
    with open(os.path.join(arguments.out, "spare_mix.txt"), "w") as handle:
        handle.write("\n".join(mix_lines) + "\n")

    # free filler sites by region
    sites = Sites(design, cells)
    units = design.units
    free_sites = Counter()
    usable_sites = Counter()
    for row, (row_y, row_x, orient, count, step, name) in enumerate(design.rows):
        for site in range(count):
            if sites.free[row][site]:
                x1, y1 = (row_x + site * step) / units, row_y / units
                box = (x1, y1, x1 + step / units, y1 + 0.27)
                where = spare_regions.region(floorplan, *centre(box))
                free_sites[where] += 1
                if not spare_regions.keepout(floorplan, box):
                    usable_sites[where] += 1

    # groups
    waived = [float(value) for value in settings.get("SPARE_WAIVED_BOXES", "").split()]
    boxes = [waived[index:index + 4] for index in range(0, len(waived), 4)]
    registers = []
    for name, master, x, y, orient in design.components:
        if function(master).startswith(REGISTER_FUNCTIONS) and master in cells:
            cx, cy = (x + cells[master].width / 2) / units, (y + cells[master].height / 2) / units
            inside = any(x1 <= cx <= x2 and y1 <= cy <= y2 for x1, y1, x2, y2 in boxes)
            registers.append((name, cx, cy, reach, float(settings["SPARE_WAIVED_REACH"]) if inside else reach))
    members = mix + [("tielo", tie)]
    planner = Planner(design, cells, sites, floorplan, members, int(float(settings["SPARE_MAX_SPAN"]) * units),
                      int(settings.get("SPARE_GROUP_ROWS", "2")))
    passes = settings["SPARE_PASSES"].split()
    passes = [(float(step), int(rows)) for step, rows in zip(passes[::2], passes[1::2])]
    groups, uncovered, candidates = cover(planner, registers, passes)

    # registers in a waived box that no group reaches get the waived reach, and groups are added for them alone
    left = [index for index in sorted(uncovered) if registers[index][4] > registers[index][3]]
    if left:
        registers = [(name, x, y, waived if index in uncovered else reach, waived)
                     for index, (name, x, y, reach, waived) in enumerate(registers)]
        added, uncovered, more = cover(planner, [registers[index] for index in left], passes)
        groups += added
        candidates += more
        uncovered = {left[index] for index in uncovered}
    if uncovered:
        names = "\n".join(f"  {registers[index][0]} at {registers[index][1]:.3f} {registers[index][2]:.3f}"
                           for index in sorted(uncovered))
        raise SystemExit(f"spare plan: {len(uncovered)} registers out of reach of any group:\n{names}")
    groups = prune(groups, registers)
    groups.sort(key=lambda item: (round(centre(item[0][1])[1], 3), round(centre(item[0][1])[0], 3)))

    # distances
    centres = [centre(box) for (placed, box), covered in groups]
    farthest = 0.0
    waived_lines = []
    for name, x, y, allowed, waived in registers:
        nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if nearest > allowed:
            raise SystemExit(f"spare plan: register {name} is {nearest:.2f} um from the nearest group")
        if allowed == reach:
            farthest = max(farthest, nearest)
        elif nearest > reach:
            waived_lines.append(f"{name}\t{x:.3f}\t{y:.3f}\t{nearest:.2f}")
    if waived_lines:
        with open(os.path.join(arguments.out, "spare_waived.tsv"), "w") as handle:
            handle.write("register\tx\ty\tdistance\n" + "\n".join(waived_lines) + "\n")

    # plan and reports
    spares = []
    fillers = set()
    group_lines = ["group\tregion\tcentre_x\tcentre_y\tcells\tbox\tregisters"]
    by_region = Counter()
    spares_by_region = Counter()
    for number, ((placed, box), covered) in enumerate(groups, 1):
        where = spare_regions.region(floorplan, *centre(box))
        by_region[where] += 1
        tie_net = f"{prefix}g{number:03d}_tie"
        serial = Counter()
        for kind, master, row, site, width, x, y, orient in placed:
            if kind == "tielo":
                name = f"{prefix}g{number:03d}_tielo"
            else:
                serial[kind] += 1
                name = f"{prefix}g{number:03d}_{kind}_{serial[kind]}"
            spares.append((name, master, x / units, y / units, ORIENT[orient], f"g{number:03d}", where, tie_net))
            for index in range(site, site + width):
                fillers.add(sites.fillers[row][index])
        spares_by_region[where] += len(placed)
        group_lines.append(f"g{number:03d}\t{where}\t{centre(box)[0]:.3f}\t{centre(box)[1]:.3f}\t{len(placed)}\t"
                           + " ".join(f"{value:.3f}" for value in box) + f"\t{len(covered)}")
    with open(os.path.join(arguments.out, "spares.tsv"), "w") as handle:
        handle.write("instance\tcell\tx\ty\torient\tgroup\tregion\ttie_net\n")
        for name, master, x, y, orient, group, where, tie_net in spares:
            handle.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\t{group}\t{where}\t{tie_net}\n")
    with open(os.path.join(arguments.out, "spare_fillers.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(fillers)))
    with open(os.path.join(arguments.out, "spare_groups.tsv"), "w") as handle:
        handle.write("\n".join(group_lines) + "\n")

    placed_cells = sum(1 for name, master, x, y, orient in design.components
                       if master not in FILLERS and not master.startswith("TAPCELL"))
    region_lines = ["region\tfree_filler_sites\tfree_outside_keepouts\tregisters\tgroups\tspares"]
    registers_by_region = Counter(spare_regions.region(floorplan, x, y) for name, x, y, allowed, waived in registers)
    for where in sorted(set(free_sites) | set(by_region) | set(registers_by_region)):
        region_lines.append(f"{where}\t{free_sites[where]}\t{usable_sites[where]}\t{registers_by_region[where]}\t"
                            f"{by_region[where]}\t{spares_by_region[where]}")
    region_lines.append(f"total\t{sum(free_sites.values())}\t{sum(usable_sites.values())}\t{len(registers)}\t"
                        f"{len(groups)}\t{len(spares)}")
    with open(os.path.join(arguments.out, "spare_regions.tsv"), "w") as handle:
        handle.write("\n".join(region_lines) + "\n")

    print(f"spares: {len(groups)} groups of {len(mix) + 1} cells, {len(spares)} spares, "
          f"{100 * len(spares) / placed_cells:.2f}% of {placed_cells} placed cells")
    print(f"spares: {len(registers) - len(waived_lines)} registers within {reach:g} um of a group, the farthest "
          f"{farthest:.2f} um ({candidates} candidate spots)")
    if waived_lines:
        print(f"spares: {len(waived_lines)} registers in the waived boxes beyond {reach:g} um, the farthest "
              f"{max(float(line.split()[-1]) for line in waived_lines):.2f} um (spare_waived.tsv)")
    print("spares: by region " + ", ".join(f"{where} {by_region[where]} groups {spares_by_region[where]} spares "
                                           f"{free_sites[where]} free sites" for where in sorted(free_sites)))
    print(f"spares: {len(fillers)} fillers to remove")
    return 0


if __name__ == "__main__":
    sys.exit(main())
