#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_blocks import CORNERS, HEAD, PARTITIONS, match_line  # noqa: E402


class FiguresError(Exception):
    pass


def value(text):
    return None if text == "-" else float(text)


def parse_blocks(lines, source):
    blocks = {}
    corner = None
    for number, line in lines:
        line = line.strip()
        if not line:
            continue
        head = HEAD.match(line)
        if head:
            corner = head.group(1)
            if corner in blocks:
                raise FiguresError(f"{source}:{number}: a second block for corner {corner}")
            blocks[corner] = {"pin": {}, "registers": {}, "boundary": {}, "boundary register": {}}
            continue
        if corner is None:
            raise FiguresError(f"{source}:{number}: '{line}' comes before any 'clock figures corner' line")
        matched = match_line(line)
        if not matched:
            raise FiguresError(f"{source}:{number}: cannot read '{line}'")
        kind, fields = matched
        if kind == "register":
            kind = "boundary register"
        if kind in ("pin", "registers", "boundary", "boundary register"):
            table, key, fields = blocks[corner][kind], fields[0], fields[1:]
        else:
            table, key = blocks[corner], kind
        if key in table:
            raise FiguresError(f"{source}:{number}: a second {kind} line{'' if key == kind else ' for ' + key}")
        if kind == "boundary register":
            table[key] = [fields[0], value(fields[1])]
        else:
            table[key] = [value(field) for field in fields]
    return blocks


def read_flow(path):
    with open(path) as handle:
        return parse_blocks(enumerate(handle, 1), path)


def read_flat(path):
    inside = False
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("== "):
                inside = line.strip() == "== clock figures"
                continue
            if inside:
                lines.append((number, line))
    if not lines:
        raise FiguresError(f"{path}: no '== clock figures' section")
    return parse_blocks(lines, path)


def complete(blocks, source):
    for corner in CORNERS:
        if corner not in blocks:
            raise FiguresError(f"{source}: no block for corner {corner}")
        block = blocks[corner]
        for kind in ("pin", "registers", "boundary"):
            missing = [name for name in PARTITIONS if name not in block[kind]]
            if missing:
                raise FiguresError(f"{source}: corner {corner} has no {kind} line for {', '.join(missing)}")
        for kind in ("input", "top"):
            if kind not in block:
                raise FiguresError(f"{source}: corner {corner} has no {kind} line")
        for name in PARTITIONS:
            if block["pin"][name][0] is None or block["registers"][name][1] is None \
                    or block["boundary"][name][1] is None:
                raise FiguresError(f"{source}: corner {corner}, {name} lacks a mean or an arrival")


def difference(flow, flat):
    return f"{flow - flat:+7.1f}"


def main():
    parser = argparse.ArgumentParser(description="flow clock figures against flat timing")
    parser.add_argument("--flow", required=True, help="clock figures of a flow stage")
    parser.add_argument("--flat", required=True, nargs="+", help="flat timing reports, SS and FF")
    parser.add_argument("--limit", type=float, help="largest pin-arrival or register-mean difference, in ps")
    options = parser.parse_args()

    try:
        flow = read_flow(options.flow)
        complete(flow, options.flow)
        flat = {}
        for path in options.flat:
            for corner, block in read_flat(path).items():
                if corner in flat:
                    raise FiguresError(f"{path}: corner {corner} is also in another flat report")
                flat[corner] = block
        complete(flat, " and ".join(options.flat))
    except (OSError, FiguresError) as error:
        print(f"FAIL clock figures: {error}")
        return 1

    print(f"flow {options.flow}, flat {', '.join(options.flat)}, times in ps")
    failures = 0
    checks = []
    for corner in CORNERS:
        ours, theirs = flow[corner], flat[corner]
        print(f"\ncorner {corner}")
        print(f"{'partition':<10} {'pin flow':>9} {'flat':>7} {'diff':>7}  {'registers flow':>14} {'flat':>7} "
              f"{'diff':>7}  {'boundary flow':>13} {'flat':>7} {'diff':>7}")
        for name in PARTITIONS:
            pin_flow, pin_flat = ours["pin"][name][0], theirs["pin"][name][0]
            register_flow, register_flat = ours["registers"][name][1], theirs["registers"][name][1]
            boundary_flow, boundary_flat = ours["boundary"][name][1], theirs["boundary"][name][1]
            print(f"{name:<10} {pin_flow:9.1f} {pin_flat:7.1f} {difference(pin_flow, pin_flat)}  "
                  f"{register_flow:14.1f} {register_flat:7.1f} {difference(register_flow, register_flat)}  "
                  f"{boundary_flow:13.1f} {boundary_flat:7.1f} {difference(boundary_flow, boundary_flat)}")
            checks.append((corner, name, "pin arrival", pin_flow, pin_flat))
            checks.append((corner, name, "register mean", register_flow, register_flat))
        for kind in ("input", "top"):
            print(f"{kind + ' mean':<10} flow {ours[kind][1]:.1f} flat {theirs[kind][1]:.1f} "
                  f"difference {difference(ours[kind][1], theirs[kind][1]).strip()}")

    if options.limit is not None:
        print()
        for corner, name, kind, ours, theirs in checks:
            gap = ours - theirs
            verdict = "FAIL" if abs(gap) > options.limit else "PASS"
            failures += verdict == "FAIL"
            print(f"{verdict} {corner} {name} {kind}: flow {ours:.1f}, flat {theirs:.1f}, difference {gap:+.1f} "
                  f"against {options.limit:.1f}")
        print(f"clock correlation {'FAIL' if failures else 'PASS'}: {failures} of {len(checks)} differences over "
              f"{options.limit:.1f} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
