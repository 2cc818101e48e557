import math
import os
import re


def read_settings(*paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0].strip()
                if not line:
                    continue
                match = re.fullmatch(r"([A-Z][A-Z0-9_]*)\s*=\s*(.*)", line)
                if not match:
                    raise SystemExit(f"{path}:{number}: cannot read '{line}'")
                settings[match.group(1)] = match.group(2).strip()
    return settings


def number(settings, name):
    if name not in settings:
        raise SystemExit(f"setting {name} is missing")
    return float(settings[name])


def numbers(settings, name):
    if name not in settings:
        raise SystemExit(f"setting {name} is missing")
    return [float(word) for word in settings[name].split()]


def platform_file(*parts):
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", *parts)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_pin_side(path, macro):
    # side of the macro, in R0, that holds its signal pins
    xs = []
    inside = None
    use = None
    width = read_lef_sizes([path])[macro][0]
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                inside = words[1]
                use = None
            elif words[0] == "USE" and inside:
                use = words[1]
            elif words[0] == "RECT" and inside and use == "SIGNAL":
                xs.append(float(words[1]))
            elif words[0] == "END" and len(words) > 1 and words[1] == inside:
                inside = None
    if not xs:
        raise SystemExit(f"{path}: no signal pins in {macro}")
    return "W" if max(xs) < width / 2 else "E"


def netlist_cells(path):
    counts = {}
    module_line = re.compile(r"^\s*module\s")
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "logic"}
    with open(path) as handle:
        for line in handle:
            if module_line.match(line):
                continue
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def netlist_ports(path, module):
    text = open(path).read()
    start = re.search(r"^\s*module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise SystemExit(f"{path}: module {module} not found")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);", body, re.M):
        for name in names.replace(" ", "").split(","):
            if not name:
                continue
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append((f"{name}[{bit}]", direction, name, bit))
            else:
                ports.append((name, direction, name, None))
    return ports


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def nearest(value, grid):
    return round(value / grid) * grid
