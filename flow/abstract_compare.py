#!/usr/bin/env python3
"""Compares the pins and outline of two LEF abstracts of one macro. Obstructions are not compared."""
import argparse
import sys


def read_abstract(path):
    """size, origin, class and the pins, each with its direction, use and shapes"""
    with open(path) as handle:
        lines = [line.split("#")[0].split() for line in handle]
    outline = {}
    pins = []
    pin = None
    layer = None
    in_macro = in_obstruction = False
    for words in lines:
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            in_macro = True
            outline["MACRO"] = words[1]
        elif not in_macro:
            continue
        elif keyword == "OBS":
            in_obstruction = True
        elif in_obstruction:
            if keyword == "END":
                in_obstruction = False
        elif pin is None and keyword in ("CLASS", "ORIGIN", "SIZE", "FOREIGN", "SYMMETRY", "SITE"):
            outline[keyword] = " ".join(words[1:]).rstrip(" ;")
        elif keyword == "PIN":
            pin = {"name": words[1], "shapes": []}
            pins.append(pin)
        elif pin is not None and keyword in ("DIRECTION", "USE", "SHAPE"):
            pin[keyword] = words[1]
        elif pin is not None and keyword == "LAYER":
            layer = words[1]
        elif pin is not None and keyword in ("RECT", "POLYGON"):
            pin["shapes"].append((layer, keyword, tuple(float(value) for value in words[1:] if value != ";")))
        elif pin is not None and keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
            pin["shapes"].sort()
            pin = None
            layer = None
    if not outline or not pins:
        raise SystemExit(f"abstract compare: no macro or no pins in {path}")
    return outline, pins


def edge_order(outline, pins):
    """the signal pins along each edge in order, by the shape that touches the edge; the file's own order of pins
    is the database's, which a database read again from DEF does not keep"""
    width, height = (float(value) for value in outline["SIZE"].split()[::2])
    order = []
    for pin in pins:
        for layer, keyword, box in pin["shapes"]:
            if keyword != "RECT":
                continue
            x1, y1, x2, y2 = box
            for edge, touches, place in (("N", y2 == height, x1), ("S", y1 == 0, x1), ("W", x1 == 0, y1),
                                         ("E", x2 == width, y1)):
                if touches:
                    order.append((edge, place, pin["name"]))
    return sorted(order)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--new", required=True)
    arguments = parser.parse_args()

    released_outline, released_pins = read_abstract(arguments.released)
    new_outline, new_pins = read_abstract(arguments.new)
    faults = []
    for key in sorted(set(released_outline) | set(new_outline)):
        if released_outline.get(key) != new_outline.get(key):
            faults.append(f"outline: {key} is {new_outline.get(key)}, released {released_outline.get(key)}")

    released_names = {pin["name"] for pin in released_pins}
    new_names = {pin["name"] for pin in new_pins}
    if released_names != new_names:
        faults.append(f"pins differ: missing {sorted(released_names - new_names)[:5]}, "
                      f"added {sorted(new_names - released_names)[:5]}")
    released_order = edge_order(released_outline, released_pins)
    new_order = edge_order(new_outline, new_pins)
    if [item[::2] for item in released_order] != [item[::2] for item in new_order]:
        moved = [item for item in new_order if item not in released_order]
        faults.append(f"pin order along the edges differs, first at {moved[:3]}")
    new_by_name = {pin["name"]: pin for pin in new_pins}
    for pin in released_pins:
        other = new_by_name.get(pin["name"])
        if other is None:
            continue
        for key in ("DIRECTION", "USE", "SHAPE"):
            if pin.get(key) != other.get(key):
                faults.append(f"pin {pin['name']}: {key} is {other.get(key)}, released {pin.get(key)}")
        if pin["shapes"] != other["shapes"]:
            faults.append(f"pin {pin['name']}: shapes {other['shapes'][:2]}, released {pin['shapes'][:2]}")

    shapes = sum(len(pin["shapes"]) for pin in released_pins)
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print(f"abstract compare: {len(faults)} differences in outline and pins")
        return 1
    print(f"abstract compare: outline and {len(released_pins)} pins with {shapes} shapes equal, "
          f"and their {len(released_order)} shapes on the edges in the same order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
