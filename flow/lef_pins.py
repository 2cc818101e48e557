#!/usr/bin/env python3
import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")
EPSILON = 1e-6


def read_pins(lines):
    pins = []
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif pin and words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        elif pin and words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            pin = None
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and RECT.match(line):
            pins.append((layer, tuple(float(value) for value in RECT.match(line).groups()[1:])))
    return pins


def touches(box, pin):
    return box[0] <= pin[2] + EPSILON and box[2] >= pin[0] - EPSILON and \
        box[1] <= pin[3] + EPSILON and box[3] >= pin[1] - EPSILON


# the block's own wiring of a pin is written as obstructions that overlap the pin, which the next level's router
# and checker read as foreign metal at the pin's end; they go, and what runs on past the pin's end is kept a gap
# away from it
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--gap", type=float, default=0.1)
    arguments = parser.parse_args()
    with open(arguments.lef) as handle:
        lines = handle.readlines()
    pins = read_pins(lines)
    if not pins:
        sys.exit(f"{arguments.lef}: no signal pin shapes")

    kept = []
    removed = 0
    in_obs = False
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and RECT.match(line):
            indent = RECT.match(line).group(1)
            box = tuple(float(value) for value in RECT.match(line).groups()[1:])
            hit = [pin for pin_layer, pin in pins if pin_layer == layer and touches(box, pin)]
            if hit:
                removed += 1
                low = min(pin[1] for pin in hit) - arguments.gap
                high = max(pin[3] for pin in hit) + arguments.gap
                if box[1] < low - EPSILON:
                    kept.append(f"{indent}RECT  {box[0]:g} {box[1]:g} {box[2]:g} {low:.3f} ;\n")
                if box[3] > high + EPSILON:
                    kept.append(f"{indent}RECT  {box[0]:g} {high:.3f} {box[2]:g} {box[3]:g} ;\n")
                continue
        kept.append(line)
    with open(arguments.lef, "w") as handle:
        handle.writelines(kept)
    print(f"{arguments.lef}: {removed} obstructions on {len(pins)} signal pin shapes cut back")


if __name__ == "__main__":
    main()
