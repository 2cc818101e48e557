#!/usr/bin/env python3
"""Compares the pins and outline of two LEF abstracts of one macro. Obstructions are not compared."""
import argparse
import sys


def read_abstract(path):
    """size, origin, class and the pins in file order, each with its direction, use and shapes"""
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

    released_order = [pin["name"] for pin in released_pins]
    new_order = [pin["name"] for pin in new_pins]
    if released_order != new_order:
        missing = sorted(set(released_order) - set(new_order))
        added = sorted(set(new_order) - set(released_order))
        faults.append(f"pin order differs: missing {missing[:5]}, added {added[:5]}")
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
    print(f"abstract compare: outline and {len(released_pins)} pins with {shapes} shapes equal, in the same order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
