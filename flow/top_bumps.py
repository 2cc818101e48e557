#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_settings import number, read_settings

LAYER = "M9"


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        found = []
        for width, y_or_x in re.findall(r"(?:ROUTED|NEW) " + LAYER + r" (\d+) \+ SHAPE STRIPE ([^;\n]*)", block):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", y_or_x)
            if len(points) != 2:
                continue
            (x0, y0), (x1, y1) = points
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (float(value) / units for value in (x0, y0, x1, y1))
            if x0 != x1:
                continue
            found.append((x0, min(y0, y1), max(y0, y1), float(width) / units))
        straps[net] = found
    return die, straps


def bumps(die, pitch, pad, shift):
    width, height = die[2] - die[0], die[3] - die[1]
    columns = math.floor((width - pad) / pitch) + 1
    rows = math.floor((height - pad) / pitch) + 1
    x0 = die[0] + (width - (columns - 1) * pitch) / 2 + shift
    y0 = die[1] + (height - (rows - 1) * pitch) / 2 + shift
    centres = []
    for row in range(rows):
        for column in range(columns):
            x, y = x0 + column * pitch, y0 + row * pitch
            if die[0] + pad / 2 <= x <= die[2] - pad / 2 and die[1] + pad / 2 <= y <= die[3] - pad / 2:
                centres.append((x, y))
    return centres


def sources(settings, die, straps):
    pitch = number(settings, "BUMP_PITCH")
    pad = number(settings, "BUMP_PAD")
    step = number(settings, "BUMP_POINT_STEP")
    result = {}
    # the ground array sits half a pitch off the supply array in both directions
    for net, shift in (("VDD", 0.0), ("VSS", pitch / 2)):
        points = []
        for x, y in bumps(die, pitch, pad, shift):
            under = [strap for strap in straps.get(net, []) if abs(strap[0] - x) <= pad / 2 - strap[3] / 2]
            if not under:
                raise SystemExit(f"top_bumps: no {net} strap on {LAYER} under the pad at ({x:.2f}, {y:.2f})")
            for strap_x, low, high, _ in under:
                for offset in (-step, 0.0, step):
                    if not low <= y + offset <= high:
                        raise SystemExit(f"top_bumps: {net} strap at x {strap_x:.3f} ends under the pad at ({x:.2f}, {y:.2f})")
                    points.append([LAYER, round(strap_x, 3), round(y + offset, 3)])
        result[net] = points
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--check", help="sign-off configuration whose power sources must match")
    parser.add_argument("--write", help="sign-off configuration to write with the power sources alone")
    parser.add_argument("--vsrc", nargs=2, metavar=("NET", "VOLTS"), help="write the net's pads as analysis sources")
    arguments = parser.parse_args()

    settings = read_settings(*arguments.settings)
    die, straps = read_def(arguments.def_file)
    wanted = sources(settings, die, straps)

    if arguments.vsrc:
        net, volts = arguments.vsrc
        pad = number(settings, "BUMP_PAD")
        shift = 0.0 if net == "VDD" else number(settings, "BUMP_PITCH") / 2
        for x, y in bumps(die, number(settings, "BUMP_PITCH"), pad, shift):
            print(f"{x:.3f}, {y:.3f}, {pad:g}, {volts}")
        return 0

    if arguments.write:
        with open(arguments.write, "w") as out:
            out.write(f"# written by flow/top_bumps.py from {arguments.def_file}: the {LAYER} strap points under "
                      f"each bump's pad\n[power]\n")
            for net, points in wanted.items():
                text = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
                out.write(f"sources.{net} = [{text}]\n")
        return 0

    if not arguments.check:
        for net, points in wanted.items():
            text = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
            print(f"sources.{net} = [{text}]")
        return 0

    with open(arguments.check, "rb") as handle:
        given = tomllib.load(handle).get("power", {}).get("sources", {})
    failed = 0
    for net, points in wanted.items():
        have = [[layer, round(x, 3), round(y, 3)] for layer, x, y in given.get(net, [])]
        same = sorted(map(tuple, have)) == sorted(map(tuple, points))
        failed += not same
        print(f"{'PASS' if same else 'FAIL'}  bumps  {net}: {len(have)} source points in {arguments.check}, "
              f"{len(points)} on the {LAYER} straps under the pads")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
