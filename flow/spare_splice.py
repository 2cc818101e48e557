#!/usr/bin/env python3
"""Reads the wiring of a routed DEF, writes its held nets as special wiring for the tie nets' route, and splices
the routed tie nets back into the patched DEF."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_settings import platform_file, read_settings  # noqa: E402

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def section(text, name):
    """start and end of a section's body, and its count"""
    match = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    if not match:
        raise SystemExit(f"spare def: no {name} section")
    end = text.find(f"\nEND {name}", match.end() - 1)
    if end < 0:
        raise SystemExit(f"spare def: {name} section has no end")
    return match.start(), match.end(), end + 1, int(match.group(1))


def blocks(body):
    """the statements of a section body, one a name"""
    found = {}
    for block in re.split(r"\n(?=\s*- )", body):
        if block.strip():
            found[block.split()[1]] = block.rstrip("\n")
    return found


def dbu(value, scale=1000):
    return int(round(float(value) * scale))


# technology
class Technology:
    def __init__(self, lef_path):
        self.layers = []
        self.widths = {}
        self.vias = {}
        with open(lef_path) as handle:
            lines = handle.read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if len(words) >= 2 and words[0] == "LAYER" and not lines[index].startswith(" "):
                name = words[1]
                self.layers.append(name)
                index += 1
                while not lines[index].startswith(f"END {name}"):
                    inner = lines[index].split()
                    if len(inner) >= 2 and inner[0] == "WIDTH" and name not in self.widths:
                        self.widths[name] = dbu(inner[1])
                    index += 1
            elif len(words) >= 2 and words[0] == "VIA" and not lines[index].startswith(" "):
                name = words[1]
                shapes = []
                layer = None
                index += 1
                while not lines[index].startswith(f"END {name}"):
                    inner = lines[index].replace(";", " ").split()
                    if inner and inner[0] == "LAYER":
                        layer = inner[1]
                    elif inner and inner[0] == "RECT":
                        shapes.append((layer, *(dbu(value) for value in inner[1:5])))
                    index += 1
                self.vias[name] = shapes
            index += 1

    def read_def_vias(self, text):
        """vias of the DEF's VIAS section, given by shapes or by a rule"""
        if not re.search(r"^VIAS \d+ ;", text, re.M):
            return
        start, body, end, count = section(text, "VIAS")
        for name, block in blocks(text[body:end]).items():
            words = block.replace(";", " ").split()
            shapes = []
            if "VIARULE" in words:
                values = {}
                for key, size in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                                  ("ORIGIN", 2), ("OFFSET", 4)):
                    if key in words:
                        position = words.index(key)
                        values[key] = words[position + 1:position + 1 + size]
                cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
                space_x, space_y = (int(value) for value in values["CUTSPACING"])
                rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
                bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
                origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
                offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                bottom, cut, top = values["LAYERS"]
                metals = ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                          (top, top_x, top_y, offsets[2], offsets[3]))
                for layer, enclose_x, enclose_y, offset_x, offset_y in metals:
                    shapes.append((layer, origin_x + offset_x - width // 2 - enclose_x,
                                   origin_y + offset_y - height // 2 - enclose_y,
                                   origin_x + offset_x + width // 2 + enclose_x,
                                   origin_y + offset_y + height // 2 + enclose_y))
                shapes.append((cut, origin_x - width // 2, origin_y - height // 2, origin_x + width // 2,
                               origin_y + height // 2))
            else:
                for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
                    shapes.append((match.group(1), *(int(value) for value in match.groups()[1:])))
            self.vias[name] = shapes

    def via_layers(self, name):
        """bottom and top metal of a via"""
        metals = [shape[0] for shape in self.vias[name] if shape[0] in self.widths and shape[0].startswith("M")]
        order = sorted(set(metals), key=self.layers.index)
        return order[0], order[-1]


def read_rules(text):
    """each non-default rule's width by layer"""
    rules = {}
    if not re.search(r"^NONDEFAULTRULES \d+ ;", text, re.M):
        return rules
    start, body, end, count = section(text, "NONDEFAULTRULES")
    for name, block in blocks(text[body:end]).items():
        rules[name] = {match.group(1): int(match.group(2))
                       for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", block)}
    return rules


# a net's statement
class Net:
    def __init__(self, block):
        words = block.split()
        self.name = words[1]
        self.connections = []
        self.options = []
        self.wiring = []
        index = 2
        while index < len(words) and words[index] == "(":
            close = words.index(")", index)
            self.connections.append(words[index + 1:close])
            index = close + 1
        while index < len(words) and words[index] != ";":
            if words[index] != "+":
                raise SystemExit(f"spare def: net {self.name}: cannot read '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword in WIRING:
                end = index
                while end < len(words) and words[end] not in (";", "+"):
                    end += 1
                self.wiring.append((keyword, words[index:end]))
                index = end
            else:
                self.options.append((keyword, words[index]))
                index += 1

    def option(self, keyword):
        for key, value in self.options:
            if key == keyword:
                return value
        return None


def statements(words):
    found = []
    current = []
    for word in words:
        if word == "NEW":
            found.append(current)
            current = []
        else:
            current.append(word)
    found.append(current)
    return [statement for statement in found if statement]


def point(words, index, last):
    """a point ( x y [ext] ) at words[index], '*' taken from the last point"""
    close = words.index(")", index)
    values = words[index + 1:close]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) > 2 else None
    return (x, y, extension), close + 1


def net_shapes(net, technology, rules):
    """a regular net's wiring as segments, vias and patches:
    ('segment', layer, width, x1, y1, e1, x2, y2, e2), ('via', layer, name, x, y), ('rect', layer, x1, y1, x2, y2)"""
    shapes = []
    rule = rules.get(net.option("NONDEFAULTRULE"), {})
    for status, words in net.wiring:
        for statement in statements(words):
            layer = statement[0]
            index = 1
            width = rule.get(layer, technology.widths[layer])
            while index < len(statement) and statement[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if statement[index] == "TAPER":
                    width = technology.widths[layer]
                    index += 1
                elif statement[index] == "TAPERRULE":
                    width = rules[statement[index + 1]].get(layer, technology.widths[layer])
                    index += 2
                else:
                    raise SystemExit(f"spare def: net {net.name}: wire styles are not read")
            last = None
            while index < len(statement):
                word = statement[index]
                if word == "(":
                    here, index = point(statement, index, last)
                    if last is not None:
                        if last[0] != here[0] and last[1] != here[1]:
                            raise SystemExit(f"spare def: net {net.name}: diagonal wire")
                        half = width // 2
                        shapes.append(("segment", layer, width, last[0], last[1],
                                       half if last[2] is None else last[2], here[0], here[1],
                                       half if here[2] is None else here[2]))
                    last = here
                elif word == "VIRTUAL":
                    last, index = point(statement, index + 1, last)
                elif word == "RECT":
                    close = statement.index(")", index + 1)
                    dx1, dy1, dx2, dy2 = (int(value) for value in statement[index + 2:close])
                    shapes.append(("rect", layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                    index = close + 1
                elif word == "MASK":
                    index += 2
                elif word in ORIENTS:
                    raise SystemExit(f"spare def: net {net.name}: rotated vias are not read")
                else:
                    if word not in technology.vias:
                        raise SystemExit(f"spare def: net {net.name}: unknown via {word}")
                    shapes.append(("via", layer, word, last[0], last[1]))
                    bottom, top = technology.via_layers(word)
                    layer = top if layer == bottom else bottom
                    width = rule.get(layer, technology.widths[layer])
                    last = (last[0], last[1], None)
                    index += 1
    return shapes


def special_shapes(block):
    """a special net's wiring as shapes of the same kinds; its paths end at their points unless extended"""
    words = block.split()
    groups = []
    current = None
    index = 0
    while index < len(words) and words[index] != ";":
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else ""
        if word == "+" and following in WIRING:
            current = []
            groups.append(current)
            index += 2
        elif word == "NEW" and current is not None:
            current = []
            groups.append(current)
            index += 1
        elif word == "+" and following == "RECT":
            current.append("RECT")
            index += 2
        elif word == "+" and following == "POLYGON":
            raise SystemExit("spare def: special polygons are not read")
        elif word == "+":
            index += 3
        else:
            if current is not None:
                current.append(word)
            index += 1
    shapes = []
    for group in groups:
        if group[0] == "RECT":
            values = [int(value) for value in group[2:] if value not in "()"]
            shapes.append(("rect", group[1], *values))
            continue
        layer, width = group[0], int(group[1])
        last = None
        index = 2
        while index < len(group):
            if group[index] == "(":
                here, index = point(group, index, last)
                if last is not None:
                    shapes.append(("segment", layer, width, last[0], last[1], last[2] or 0, here[0], here[1],
                                   here[2] or 0))
                last = here
            elif group[index] in ORIENTS:
                index += 1
            else:
                shapes.append(("via", layer, group[index], last[0], last[1]))
                index += 1
    return shapes


def rectangles(shape, technology):
    """the metal of one shape as (layer, x1, y1, x2, y2)"""
    if shape[0] == "segment":
        kind, layer, width, x1, y1, e1, x2, y2, e2 = shape
        half = width // 2
        if (x1, y1) > (x2, y2):
            x1, y1, e1, x2, y2, e2 = x2, y2, e2, x1, y1, e1
        if y1 == y2 and x1 != x2:
            return [(layer, x1 - e1, y1 - half, x2 + e2, y2 + half)]
        if x1 == x2 and y1 != y2:
            return [(layer, x1 - half, y1 - e1, x2 + half, y2 + e2)]
        return [(layer, x1 - max(e1, half), y1 - max(e1, half), x1 + max(e1, half), y1 + max(e1, half))]
    if shape[0] == "via":
        kind, layer, name, x, y = shape
        return [(via_layer, x + x1, y + y1, x + x2, y + y2) for via_layer, x1, y1, x2, y2 in technology.vias[name]]
    return [shape[1:]]


# special wiring for the held nets
def special_statement(net, shapes):
    lines = [f"    - {net.name}" + "".join(f" ( {' '.join(connection)} )" for connection in net.connections)]
    use = net.option("USE")
    if use:
        lines.append(f"      + USE {use}")
    paths = []
    patches = []
    for shape in shapes:
        if shape[0] == "segment":
            kind, layer, width, x1, y1, e1, x2, y2, e2 = shape
            paths.append(f"{layer} {width} ( {x1} {y1} {e1} ) ( {x2} {y2} {e2} )")
        elif shape[0] == "via":
            kind, layer, name, x, y = shape
            paths.append(f"{layer} 0 ( {x} {y} ) {name}")
        else:
            kind, layer, x1, y1, x2, y2 = shape
            patches.append(f"      + ROUTED + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    if paths:
        lines.append("      + ROUTED " + paths[0])
        lines.extend(f"      NEW {path}" for path in paths[1:])
    lines.extend(patches)
    lines[-1] += " ;"
    return "\n".join(lines)


def hold(arguments):
    """every net but the tie nets as special wiring"""
    technology = Technology(platform_file("lef", "asap7_tech_1x_201209.lef"))
    prefix = read_settings(*arguments.settings)["SPARE_PREFIX"]
    with open(arguments.patched) as handle:
        text = handle.read()
    technology.read_def_vias(text)
    rules = read_rules(text)
    special_start, special_body, special_end, special_count = section(text, "SPECIALNETS")
    nets_start, nets_body, nets_end, nets_count = section(text, "NETS")
    kept = []
    held = []
    for name, block in blocks(text[nets_body:nets_end]).items():
        if name.startswith(prefix) and name.endswith("_tie"):
            kept.append(block)
            continue
        net = Net(block)
        held.append(special_statement(net, net_shapes(net, technology, rules)))
    if not kept:
        raise SystemExit("spare hold: no tie net in the patched DEF")
    special = text[special_body:special_end].rstrip("\n") + "\n" + "\n".join(held) + "\n"
    out = (text[:special_start] + f"SPECIALNETS {special_count + len(held)} ;\n" + special
           + text[special_end:nets_start] + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n" + text[nets_end:])
    with open(arguments.out, "w") as handle:
        handle.write(out)
    print(f"spares: {len(held)} nets held as special wiring, {len(kept)} tie nets left to route")


def splice(arguments):
    """the tie nets' wiring from the scratch route into the patched DEF"""
    prefix = read_settings(*arguments.settings)["SPARE_PREFIX"]
    with open(arguments.routed) as handle:
        routed = handle.read()
    with open(arguments.patched) as handle:
        text = handle.read()
    start, body, end, count = section(routed, "NETS")
    routed_nets = {name: block for name, block in blocks(routed[body:end]).items()
                   if name.startswith(prefix) and name.endswith("_tie")}
    nets_start, nets_body, nets_end, nets_count = section(text, "NETS")
    patched_nets = blocks(text[nets_body:nets_end])
    ties = [name for name in patched_nets if name.startswith(prefix) and name.endswith("_tie")]
    if sorted(ties) != sorted(routed_nets):
        raise SystemExit("spare splice: the routed tie nets differ from the patched ones")
    for name in ties:
        before, after = Net(patched_nets[name]), Net(routed_nets[name])
        if sorted(map(tuple, before.connections)) != sorted(map(tuple, after.connections)):
            raise SystemExit(f"spare splice: {name} has other pins after routing")
        if not after.wiring:
            raise SystemExit(f"spare splice: {name} has no wiring after routing")
        patched_nets[name] = routed_nets[name]
    out = text[:nets_body] + "\n".join(patched_nets.values()) + "\n" + text[nets_end:]
    with open(arguments.out, "w") as handle:
        handle.write(out)
    print(f"spares: {len(ties)} routed tie nets spliced into {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold")
    held.add_argument("--patched", required=True)
    held.add_argument("--settings", nargs="+", required=True)
    held.add_argument("--out", required=True)
    spliced = commands.add_parser("splice")
    spliced.add_argument("--patched", required=True)
    spliced.add_argument("--routed", required=True)
    spliced.add_argument("--settings", nargs="+", required=True)
    spliced.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "hold":
        hold(arguments)
    else:
        splice(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
