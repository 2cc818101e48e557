#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_settings import platform_file, read_lef_sizes
from unit_picture import write_png

PARTITION_COLOURS = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180), (0, 160, 160),
                     (240, 50, 230), (128, 128, 0)]
INPUT = (0, 0, 0)
OUTLINE = (150, 150, 150)
PARTITION_FILL = (244, 244, 244)
MAIN_WIRE = (190, 200, 220)
MAIN_BUFFER = (90, 100, 130)
PORT = (0, 0, 0)
BAND_MARK = (120, 120, 120)
BAND_MARGIN = 2.0
BAND_GAP = 16

CLOCK_OUTPUTS = ("Y", "GCLK")
CLOCK_CELLS = ("BUF", "INV", "ICG", "HB")

DIGITS = ["111101101101111", "010110010010111", "111001111100111", "111001111001111", "101101111001001",
          "111100111001111", "111100111101111", "111001001001001", "111101111101111", "111101111001111"]

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
POINT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units = 1000
    die = None
    components = {}
    pins = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / units for value in values[:4]]
                elif line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                current = None
                continue

            # fillers and tap cells are most of the file and carry nothing here
            if section == "COMPONENTS":
                if "FILLER" in line or "TAPCELL" in line:
                    continue
                found = COMPONENT.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient)
            elif section == "PINS":
                if line.startswith("    - "):
                    current = line.split()[1]
                found = POINT.search(line)
                if found and current and current not in pins:
                    pins[current] = (int(found.group(1)) / units, int(found.group(2)) / units)
            elif section == "NETS":
                if line.startswith("    - "):
                    current = line.split()[1]
                    nets[current] = CONNECTION.findall(line.split(" + ", 1)[0])
                elif current and line.lstrip().startswith("("):
                    nets[current].extend(CONNECTION.findall(line.split(" + ", 1)[0]))
    if die is None or not components or not nets:
        raise SystemExit(f"{path}: no die area, placed components or nets")
    return die, components, pins, nets


def read_macro(path):
    name = None
    size = None
    pins = {}
    inside = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and name is None:
                name = words[1]
            elif words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                inside = words[1]
            elif words[0] == "RECT" and inside and inside not in pins:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                pins[inside] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == inside:
                inside = None
    if name is None or size is None:
        raise SystemExit(f"{path}: no macro with a size")
    return name, size, pins


def oriented(x, y, width, height, orient):
    if orient in ("S", "R180"):
        return width - x, height - y
    if orient in ("FS", "MX"):
        return x, height - y
    if orient in ("FN", "MY"):
        return width - x, y
    return x, y


class Clock:
    def __init__(self, components, nets, sizes):
        self.components = components
        self.nets = nets
        self.sizes = sizes
        self.pin_net = {}
        for net, connections in nets.items():
            for connection in connections:
                self.pin_net[connection] = net

    def place(self, name):
        master, x, y, orient = self.components[name]
        width, height = self.sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2, y + height / 2

    def output(self, name):
        master = self.components[name][0]
        if not master.startswith(CLOCK_CELLS):
            return None
        for pin in CLOCK_OUTPUTS:
            if (name, pin) in self.pin_net:
                return self.pin_net[(name, pin)]
        return None

    def driver(self, net):
        for name, pin in self.nets.get(net, []):
            if pin in CLOCK_OUTPUTS or name == "PIN":
                return name
        return None

    def input_net(self, name):
        for pin in ("A", "CLK"):
            if (name, pin) in self.pin_net:
                return self.pin_net[(name, pin)]
        return None

    def loads(self, net):
        driver = self.driver(net)
        return [(name, pin) for name, pin in self.nets.get(net, []) if name != driver and name != "PIN"]

    # cells, sinks and driver-to-load edges under a net, short of the cells in stop
    def below(self, net, stop=()):
        cells = []
        sinks = []
        edges = []
        pending = [net]
        while pending:
            current = pending.pop()
            driver = self.driver(current)
            for name, pin in self.loads(current):
                if name in stop:
                    continue
                edges.append((driver, name, pin))
                child = self.output(name)
                if child:
                    cells.append(name)
                    pending.append(child)
                else:
                    sinks.append((name, pin))
        return cells, sinks, edges


# delay stages with the prefix in front of a cell, nearest first, and the net above them
def chain_up(clock, cell, prefix):
    stages = []
    net = clock.input_net(cell)
    while True:
        driver = clock.driver(net)
        if driver is None or driver == "PIN" or not driver.startswith(prefix):
            return stages, net
        stages.append(driver)
        net = clock.input_net(driver)


class View:
    def __init__(self, box, top, width, height):
        self.box = box
        self.top = top
        self.height = height
        self.scale_x = width / (box[2] - box[0])
        self.scale_y = height / (box[3] - box[1])

    def point(self, x, y):
        return int((x - self.box[0]) * self.scale_x), self.top + int((self.box[3] - y) * self.scale_y)


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([255]) * (width * height * 3)
        self.clip = (0, height)

    def dot(self, px, py, colour):
        if 0 <= px < self.width and self.clip[0] <= py < self.clip[1]:
            self.pixels[(py * self.width + px) * 3:(py * self.width + px) * 3 + 3] = bytes(colour)

    def square(self, px, py, half, colour):
        for y in range(py - half, py + half + 1):
            for x in range(px - half, px + half + 1):
                self.dot(x, y, colour)

    def frame(self, px, py, half, colour):
        for step in range(-half, half + 1):
            self.dot(px + step, py - half, colour)
            self.dot(px + step, py + half, colour)
            self.dot(px - half, py + step, colour)
            self.dot(px + half, py + step, colour)

    def diamond(self, px, py, half, colour):
        for y in range(-half, half + 1):
            for x in range(abs(y) - half, half - abs(y) + 1):
                self.dot(px + x, py + y, colour)

    def line(self, start, end, colour):
        (x0, y0), (x1, y1) = start, end
        dx, dy = abs(x1 - x0), -abs(y1 - y0)
        sx, sy = (1 if x0 < x1 else -1), (1 if y0 < y1 else -1)
        error = dx + dy
        while True:
            self.dot(x0, y0, colour)
            if x0 == x1 and y0 == y1:
                return
            twice = 2 * error
            if twice >= dy:
                error += dy
                x0 += sx
            if twice <= dx:
                error += dx
                y0 += sy

    def rectangle(self, left, top, right, bottom, colour, fill=None):
        if fill:
            row = bytes(fill) * (right - left - 1)
            for y in range(max(top + 1, self.clip[0]), min(bottom, self.clip[1])):
                self.pixels[(y * self.width + left + 1) * 3:(y * self.width + right) * 3] = row
        self.line((left, top), (right, top), colour)
        self.line((left, bottom), (right, bottom), colour)
        self.line((left, top), (left, bottom), colour)
        self.line((right, top), (right, bottom), colour)

    def text(self, px, py, value, colour, size=2):
        for position, character in enumerate(value):
            bits = DIGITS[int(character)]
            for row in range(5):
                for column in range(3):
                    if bits[row * 3 + column] == "1":
                        for y in range(size):
                            for x in range(size):
                                self.dot(px + position * 4 * size + column * size + x, py + row * size + y, colour)


def draw(canvas, view, clock, scene):
    canvas.clip = (view.top, view.top + view.height)

    def where(name):
        if name == "PIN":
            return view.point(*scene["port"])
        return view.point(*clock.place(name))

    # die and partitions
    die = scene["die"]
    left, top = view.point(die[0], die[3])
    right, bottom = view.point(die[2], die[1])
    canvas.rectangle(left, top, right - 1, bottom - 1, OUTLINE)
    for x, y, (size_x, size_y) in scene["partitions"]:
        left, top = view.point(x, y + size_y)
        right, bottom = view.point(x + size_x, y)
        canvas.rectangle(left, top, right, bottom, OUTLINE, PARTITION_FILL)

    # main tree, then the input branch, then the partitions' branches over it
    main_cells, main_edges = scene["main"]
    for driver, load, pin in main_edges:
        canvas.line(where(driver), where(load), MAIN_WIRE)
    for name in main_cells:
        canvas.square(*where(name), 1, MAIN_BUFFER)

    delays, tree, registers, edges, attach = scene["input"]
    for driver, load, pin in edges:
        canvas.line(where(driver), where(load), INPUT)
    canvas.line(where(delays[-1] if delays else "clkbuf_input"), where(clock.driver(attach)), INPUT)
    for name in registers:
        canvas.square(*where(name), 1, INPUT)
    for name in delays + tree:
        canvas.square(*where(name), 2, INPUT)
    canvas.frame(*where("clkbuf_input"), 4, INPUT)

    for branch in scene["branches"]:
        colour = branch["colour"]
        for driver, load, pin in branch["edges"]:
            if load != branch["partition"]:
                canvas.line(where(driver), where(load), colour)
        for name in branch["registers"]:
            canvas.square(*where(name), 1, colour)
        for name in branch["stages"] + branch["tree"]:
            canvas.square(*where(name), 2, colour)
        canvas.frame(*where(branch["head"]), 4, colour)

    # taps with their delay stages, the lines to the partitions' pins and the partitions' numbers
    for branch in scene["branches"]:
        colour = branch["colour"]
        tap_x, tap_y = where(branch["tap"])
        pin_x, pin_y = view.point(*branch["pin"])
        chain = [branch["tap"]] + branch["delays"]
        for lower, upper in zip(chain, chain[1:] + [clock.driver(branch["attach"])]):
            canvas.line(where(upper), where(lower), colour)
        for name in branch["delays"]:
            canvas.frame(*where(name), 3, colour)
        canvas.line((tap_x, tap_y), (pin_x, pin_y), colour)
        canvas.square(pin_x, pin_y, 2, colour)
        canvas.diamond(tap_x, tap_y, 7, colour)
        canvas.diamond(tap_x, tap_y, 4, (255, 255, 255))
        canvas.square(tap_x, tap_y, 1, (0, 0, 0))
        number = re.sub(r"\D", "", branch["partition"])
        label_y = pin_y + 5 if pin_y >= tap_y else pin_y - 15
        canvas.text(pin_x - 4 * len(number) + 1, label_y, number, (0, 0, 0))

    # port marker, kept inside the die's edge
    port_x, port_y = view.point(*scene["port"])
    if view.top <= port_y <= view.top + view.height:
        port_y = min(view.top + view.height - 1, port_y)
        for row in range(10):
            for step in range(-row, row + 1):
                canvas.dot(port_x + step, port_y - 9 + row, PORT)


def main():
    parser = argparse.ArgumentParser(description="top clock tree with its taps and branches")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--port", default="clk")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--band-height", type=int, default=240, help="pixels of the stretched channel, 0 for none")
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    macro, macro_size, macro_pins = read_macro(arguments.block_lef)
    lefs = [platform_file("lef", name) for name in sorted(os.listdir(platform_file("lef")))
            if name.startswith("asap7sc7p5t_28_")]
    sizes = read_lef_sizes(lefs + [arguments.block_lef])
    die, components, pins, nets = read_def(arguments.def_path)
    clock = Clock(components, nets, sizes)

    root = clock.pin_net.get(("PIN", arguments.port))
    if root is None or arguments.port not in pins:
        raise SystemExit(f"{arguments.def_path}: no placed port {arguments.port} on a net")

    # partitions and their taps
    partitions = sorted((name for name, value in components.items() if value[0] == macro),
                        key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if not partitions:
        raise SystemExit(f"{arguments.def_path}: no instance of {macro}")
    branches = []
    for index, partition in enumerate(partitions):
        master, x, y, orient = components[partition]
        pin_x, pin_y = oriented(*macro_pins[arguments.port], *macro_size, orient)
        tap_net = clock.pin_net.get((partition, arguments.port))
        tap = clock.driver(tap_net) if tap_net else None
        if tap is None or not tap.startswith("clkbuf_tap_"):
            raise SystemExit(f"{partition}: its {arguments.port} pin is not driven by a tap buffer")
        delays, attach = chain_up(clock, tap, "clkbuf_tapdelay_")

        # branch stages run from the tap's net to the head, the head's own tree below it
        cells, sinks, edges = clock.below(tap_net)
        heads = [name for name in cells if name.startswith("clkbuf_boundary_")]
        if len(heads) != 1:
            raise SystemExit(f"{partition}: {len(heads)} branch heads below its tap")
        head = heads[0]
        tree, registers, _ = clock.below(clock.output(head))
        stages = []
        net = clock.input_net(head)
        while net != tap_net:
            if clock.driver(net) in (None, "PIN"):
                raise SystemExit(f"{partition}: {head} is not below its tap")
            stages.insert(0, clock.driver(net))
            net = clock.input_net(stages[0])
        others = [name for name in cells if name != head and name not in tree and name not in stages]
        if others:
            raise SystemExit(f"{partition}: cells below its tap off the branch: {' '.join(others)}")
        branches.append({"partition": partition, "colour": PARTITION_COLOURS[index % len(PARTITION_COLOURS)],
                         "pin": (x + pin_x, y + pin_y), "tap": tap, "delays": delays, "attach": attach,
                         "stages": stages, "head": head, "tree": tree,
                         "registers": [name for name, pin in registers], "edges": edges})

    # the sample bus's branch
    if "clkbuf_input" not in components:
        raise SystemExit(f"{arguments.def_path}: no clkbuf_input")
    input_delays, input_attach = chain_up(clock, "clkbuf_input", "clkbuf_inputdelay_")
    input_tree, input_sinks, input_edges = clock.below(clock.output("clkbuf_input"))
    input_edges += [(driver, load, "A") for driver, load in zip(input_delays, ["clkbuf_input"] + input_delays)]
    input_registers = [name for name, pin in input_sinks]
    input_holds = [name for name in components if name.startswith("input_hold_")]

    # the main tree stops at the taps' delay stages and the input branch
    stop = set()
    for branch in branches:
        stop.add(branch["delays"][-1] if branch["delays"] else branch["tap"])
    stop.add(input_delays[-1] if input_delays else "clkbuf_input")
    main_cells, main_sinks, main_edges = clock.below(root, stop)

    # the die to scale, and under it the channel of the taps and branches stretched in y
    scale = arguments.width / (die[2] - die[0])
    die_height = round((die[3] - die[1]) * scale)
    views = [(die, 0, die_height)]
    if arguments.band_height:
        names = [name for branch in branches for name in
                 [branch["tap"], branch["head"]] + branch["stages"] + branch["tree"] + branch["registers"]]
        ys = [clock.place(name)[1] for name in names] + [branch["pin"][1] for branch in branches]
        band = (die[0], min(ys) - BAND_MARGIN, die[2], max(ys) + BAND_MARGIN)
        views.append((band, die_height + BAND_GAP, arguments.band_height))
    canvas = Canvas(arguments.width, sum(view[2] for view in views) + BAND_GAP * (len(views) - 1))
    scene = {"die": die, "partitions": [(components[name][1], components[name][2], macro_size) for name in partitions],
             "port": pins[arguments.port], "main": (main_cells, main_edges), "branches": branches,
             "input": (input_delays, input_tree, input_registers, input_edges, input_attach)}
    for box, top, height in views:
        draw(canvas, View(box, top, arguments.width, height), clock, scene)
    if len(views) > 1:
        canvas.clip = (0, canvas.height)
        die_view = View(die, 0, arguments.width, die_height)
        for y in (band[1], band[3]):
            row = die_view.point(die[0], y)[1]
            canvas.line((0, row), (8, row), BAND_MARK)
            canvas.line((arguments.width - 9, row), (arguments.width - 1, row), BAND_MARK)
        for column in range(0, arguments.width, 6):
            canvas.line((column, die_height + BAND_GAP // 2), (column + 2, die_height + BAND_GAP // 2), BAND_MARK)
    write_png(arguments.out, canvas.width, canvas.height, canvas.pixels)

    def extent(names):
        xs = [clock.place(name)[0] for name in names]
        return f"{min(xs):.1f}", f"{max(xs):.1f}"

    def masters(names):
        counts = {}
        for name in names:
            counts[components[name][0]] = counts.get(components[name][0], 0) + 1
        return " ".join(f"{count}x{master}" for master, count in sorted(counts.items())) or "none"

    gates = [name for name in main_cells if components[name][0].startswith("ICG")]
    rows = [("branch", "tap x", "tap y", "tap delays", "stages", "head tree", "registers", "min x", "max x")]
    for branch in branches:
        tap_x, tap_y = clock.place(branch["tap"])
        rows.append((branch["partition"], f"{tap_x:.1f}", f"{tap_y:.1f}", str(len(branch["delays"])),
                     str(len(branch["stages"])), str(len(branch["tree"])), str(len(branch["registers"])),
                     *extent(branch["registers"])))
    input_x, input_y = clock.place("clkbuf_input")
    rows.append(("input", f"{input_x:.1f}", f"{input_y:.1f}", str(len(input_delays)), "-", str(len(input_tree)),
                 str(len(input_registers)), *extent(input_registers)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = [f"clock tree of {arguments.def_path}, places in um",
             f"main tree: {len(main_cells) - len(gates)} buffers, {len(gates)} clock gates, {len(main_sinks)} sinks, "
             f"port {arguments.port} at "
             f"({pins[arguments.port][0]:.1f}, {pins[arguments.port][1]:.1f})", ""]
    lines += ["  ".join(value.rjust(size) if column else value.ljust(size)
                        for column, (value, size) in enumerate(zip(row, widths))).rstrip() for row in rows]
    lines.append("")

    def cells(names):
        return ", ".join(f"{name} {components[name][0]}" for name in names) or "none"

    for branch in branches:
        partition = branch["partition"]
        lines.append(f"{partition} tap {cells([branch['tap']])} on {branch['attach']}")
        if branch["delays"]:
            lines.append(f"{partition} tap delays {cells(reversed(branch['delays']))}")
        lines.append(f"{partition} stages {cells(branch['stages'])}")
        lines.append(f"{partition} head {cells([branch['head']])}, tree {masters(branch['tree'])}")
    lines.append(f"input delays on {input_attach}: {cells(reversed(input_delays))}")
    lines.append(f"input head {cells(['clkbuf_input'])}, tree {masters(input_tree)}")
    lines.append(f"input hold cells: {len(input_holds)}")
    with open(arguments.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
