#!/usr/bin/env python3
"""A level's hand-off views against its routed layout and netlist."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from pin_table import read_def  # noqa: E402

VERILOG_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][\w$]*)\s*;", re.M)
LIBERTY_PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*\n\s*direction\s*:\s*(\w+)\s*;', re.M)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)\s*\n\s*DIRECTION\s+(\w+)\s*;(?:\s*\n\s*USE\s+(\w+)\s*;)?", re.M)
LEF_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", re.M)
CLOCK_TO_OUTPUT = re.compile(r'related_pin\s*:\s*"(\w+)"\s*;\s*\n\s*timing_type\s*:\s*rising_edge\s*;(.*?)\n\s*\}\s*\n\s*\}',
                             re.S)
VALUES = re.compile(r"values\s*\(([^;]*)\)\s*;", re.S)


def verilog_ports(path, design):
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(design)}\b", text, re.M)
    if not start:
        raise SystemExit(f"{path}: no module {design}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, high, low, name in VERILOG_PORT.findall(body):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def liberty(path):
    text = open(path).read()
    pins = {name: direction for name, direction in LIBERTY_PIN.findall(text)}
    worst = {}
    for block in re.split(r'\n\s*pin\s*\(', text)[1:]:
        name = block.split(")", 1)[0].strip('" ')
        for match in CLOCK_TO_OUTPUT.finditer(block):
            numbers = [float(value) for table in VALUES.findall(match.group(2))
                       for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
            if numbers:
                worst[name] = max(worst.get(name, 0.0), max(numbers))
    return pins, worst


def lef(path, design):
    text = open(path).read()
    start = text.find(f"MACRO {design}")
    if start < 0:
        raise SystemExit(f"{path}: no MACRO {design}")
    body = text[start:text.index(f"END {design}", start)]
    size = LEF_SIZE.search(body)
    pins = {name: direction.lower() for name, direction, use in LEF_PIN.findall(body) if use not in ("POWER", "GROUND")}
    return pins, (float(size.group(1)), float(size.group(2))) if size else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs=3, required=True, metavar=("SS", "TT", "FF"))
    args = parser.parse_args()

    results = []

    def judge(item, passed, detail):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {args.design} {item}: {detail}")

    layout = {row["pin"]: row["direction"] for row in read_def(args.def_file)}
    netlist = verilog_ports(args.netlist, args.design)
    abstract, size = lef(args.lef, args.design)
    views = {corner: liberty(path) for corner, path in zip(("ss", "tt", "ff"), args.lib)}

    def compare(item, pins):
        extra, missing = sorted(set(pins) - set(layout)), sorted(set(layout) - set(pins))
        turned = sorted(name for name in set(pins) & set(layout) if pins[name] != layout[name])
        judge(item, not (extra or missing or turned),
              f"{len(pins)} pins, {len(extra)} not in the layout, {len(missing)} missing, {len(turned)} of another "
              f"direction {' '.join((extra + missing + turned)[:4])}")

    compare("netlist ports", netlist)
    compare("abstract pins", abstract)
    for corner, (pins, _) in views.items():
        compare(f"{corner} timing view pins", pins)

    with open(args.def_file) as handle:
        units = die = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = ((numbers[-2] - numbers[0]) / units, (numbers[-1] - numbers[1]) / units)
                break
    judge("abstract size", size is not None and die is not None and all(abs(a - b) < 1e-3 for a, b in zip(size, die)),
          f"{size} against the die {die}")

    # each corner's own clock to output: a view written with another corner loaded takes the slow one
    slow, typical, fast = (views[corner][1] for corner in ("ss", "tt", "ff"))
    outputs = sorted(set(slow) & set(typical) & set(fast))
    wrong = [name for name in outputs if not fast[name] < typical[name] < slow[name]]
    judge("clock to output by corner", bool(outputs) and not wrong,
          f"{len(outputs)} outputs, worst {max((slow[name] for name in outputs), default=0):.1f} ps at SS, "
          f"{max((fast[name] for name in outputs), default=0):.1f} ps at FF, {len(wrong)} not ordered FF < TT < SS "
          f"{' '.join(wrong[:4])}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
