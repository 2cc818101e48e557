#!/usr/bin/env python3
import argparse
import sys

EDGES = ("south", "east", "north", "west")

# coordinates are compared to 1 nm
EPSILON = 0.001


def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def points(words, start):
    # the ( x y ) pairs from start up to the next keyword
    found = []
    index = start
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            found.append((int(words[index + 1]), int(words[index + 2])))
            index += 4
        else:
            index += 1
    return found, index


def pin_box(name, words):
    ports = [{"shapes": [], "place": None}]
    index = 0
    while index < len(words):
        if words[index] != "+":
            index += 1
            continue
        keyword = words[index + 1]
        if keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
            index += 2
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            shape, index = points(words, index + 2)
            ports[-1]["shapes"].append(shape)
        elif keyword in ("FIXED", "PLACED", "COVER"):
            shape, index = points(words, index + 2)
            ports[-1]["place"] = (shape[0], words[index - 1])
        else:
            index += 2
    corners = []
    for port in ports:
        if not port["shapes"]:
            continue
        if port["place"] is None:
            raise ValueError(f"pin {name} is not placed")
        (origin_x, origin_y), orient = port["place"]
        for shape in port["shapes"]:
            for x, y in shape:
                dx, dy = transform(orient, x, y)
                corners.append((origin_x + dx, origin_y + dy))
    if not corners:
        raise ValueError(f"pin {name} has no shape")
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read_def_pins(path):
    # die and signal pins in microns, without the supply pins
    units = None
    die = None
    statements = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    corners, _ = points(words, 1)
                    die = (min(x for x, _ in corners), min(y for _, y in corners),
                           max(x for x, _ in corners), max(y for _, y in corners))
                elif words[0] == "PINS":
                    inside = True
                    statement = []
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement += words
            if statement[-1] == ";":
                statements.append(statement[:-1])
                statement = []
    if units is None or die is None or not statements:
        raise ValueError(f"{path}: no units, die area or pins")
    pins = {}
    for words in statements:
        if words[0] != "-":
            raise ValueError(f"{path}: cannot read pin '{' '.join(words[:4])}'")
        name = words[1]
        uses = [words[index + 2] for index in range(len(words) - 2) if words[index:index + 2] == ["+", "USE"]]
        if uses and uses[0] in ("POWER", "GROUND"):
            continue
        pins[name] = tuple(value / units for value in pin_box(name, words))
    return tuple(value / units for value in die), pins


def order_by_edge(pins, die):
    # names along each edge (south and north from west to east, east and west from south to north), and apart
    # from them the pins that touch no edge or two
    places = {edge: [] for edge in EDGES}
    stray = []
    for name, (x0, y0, x1, y1) in pins.items():
        gaps = {"south": y0 - die[1], "east": die[2] - x1, "north": die[3] - y1, "west": x0 - die[0]}
        touches = [edge for edge in EDGES if abs(gaps[edge]) < EPSILON]
        if len(touches) != 1:
            stray.append(name)
            continue
        along = (x0 + x1) / 2 if touches[0] in ("south", "north") else (y0 + y1) / 2
        places[touches[0]].append((round(along, 3), name))
    orders = {edge: [name for _, name in sorted(places[edge])] for edge in EDGES if places[edge]}
    return orders, sorted(stray)


def read_order(path):
    orders = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2 or words[0] not in EDGES:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            orders.setdefault(words[0], []).append(words[1])
    if not orders:
        raise ValueError(f"{path}: no pins")
    return orders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        die, pins = read_def_pins(arguments.def_path)
    except (OSError, ValueError, IndexError, KeyError) as error:
        raise SystemExit(f"pin order: {error}")
    orders, stray = order_by_edge(pins, die)
    if stray:
        raise SystemExit(f"pin order: {len(stray)} pins on no single edge of {arguments.def_path}, first {stray[0]}")

    lines = [f"# written by flow/pin_order.py from {arguments.def_path}, {len(pins)} signal ports",
             "# south and north edges from west to east, east and west edges from south to north"]
    for edge in EDGES:
        lines += [f"{edge} {name}" for name in orders.get(edge, [])]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin order: {arguments.out}, " + ", ".join(f"{len(orders[edge])} {edge}" for edge in EDGES if edge in orders))
    return 0


if __name__ == "__main__":
    sys.exit(main())
