#!/usr/bin/env python3
"""Pin table of a routed level: every signal pin with its side, layer, place and port budget."""
import argparse
import csv
import fnmatch
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s")
LAYER = re.compile(r"\+\s*LAYER\s+(\S+)")
PLACED = re.compile(r"\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIRECTION = re.compile(r"\+\s*DIRECTION\s+(\S+)")
USE = re.compile(r"\+\s*USE\s+(\S+)")


def read_def(path):
    units = None
    die = None
    pins = []
    record = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:2] + numbers[-2:]
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                match = PIN_START.match(line)
                if match:
                    record = {"name": match.group(1), "text": ""}
                    pins.append(record)
                if record is not None:
                    record["text"] += line
    if units is None or die is None or not pins:
        raise SystemExit(f"{path}: no units, die area or pins")
    table = []
    for pin in pins:
        use = USE.search(pin["text"])
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction, layer, place = DIRECTION.search(pin["text"]), LAYER.search(pin["text"]), PLACED.search(pin["text"])
        if not (direction and layer and place):
            raise SystemExit(f"{path}: pin {pin['name']} has no direction, layer or place")
        x, y = int(place.group(1)), int(place.group(2))
        table.append({"pin": pin["name"], "direction": direction.group(1).lower(), "layer": layer.group(1),
                      "edge": edge(x, y, die), "x_um": x / units, "y_um": y / units})
    return table


def edge(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def read_budgets(path):
    rules = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
            command, side, value, patterns = fields
            rules.append((command, side, float(value), patterns.replace("{", " ").replace("}", " ").split()))
    return rules


def budget(pin, rules):
    found = {}
    for command, side, value, patterns in rules:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            kind = {"set_input_delay": "input delay", "set_output_delay": "output delay",
                    "set_max_delay": "max delay"}[command]
            found["kind"] = kind
            found[side] = value
    return found


def number(value):
    return "" if value is None else f"{value:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--budgets", required=True, help="functional mode budgets")
    parser.add_argument("--shift-budgets", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    table = read_def(args.def_file)
    functional, shift = read_budgets(args.budgets), read_budgets(args.shift_budgets)
    missing = []
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "layer", "edge", "x_um", "y_um", "budget", "max_ps", "min_ps",
                         "shift_max_ps"])
        for row in sorted(table, key=lambda row: (row["edge"], row["x_um"], row["y_um"])):
            if row["pin"] == args.clock:
                found, test = {"kind": "clock"}, {}
            else:
                found, test = budget(row["pin"], functional), budget(row["pin"], shift)
            if "kind" not in found:
                missing.append(row["pin"])
            shift_max = test.get("max") if test.get("max") != found.get("max") else None
            writer.writerow([row["pin"], row["direction"], row["layer"], row["edge"], f"{row['x_um']:.3f}",
                             f"{row['y_um']:.3f}", found.get("kind", ""), number(found.get("max")),
                             number(found.get("min")), number(shift_max)])
    if missing:
        print(f"pin table: no budget for {len(missing)} pins: {' '.join(missing[:8])}", file=sys.stderr)
        return 1
    print(f"pin table: {len(table)} pins in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
