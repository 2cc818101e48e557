#!/usr/bin/env python3
"""Compares a level's DEF before and after the spare stage: only fillers may go or come, spares and their tie
nets come, and everything else stays byte for byte."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_settings import read_settings  # noqa: E402
from spare_splice import blocks, section  # noqa: E402


def split(text):
    """the text outside the components and nets, and the statements of both; a group's members, which come in
    another order once the database is read from DEF, as a sorted list"""
    components = section(text, "COMPONENTS")
    nets = section(text, "NETS")
    if components[0] > nets[0]:
        raise SystemExit("spare compare: NETS comes before COMPONENTS")
    tail = text[nets[2]:]
    if re.search(r"^GROUPS \d+ ;", tail, re.M):
        start, body, end, count = section(tail, "GROUPS")
        groups = "".join(f"- {name} {' '.join(sorted(block.split()[2:]))}\n"
                         for name, block in blocks(tail[body:end]).items())
        tail = tail[:body] + groups + tail[end:]
    rest = (text[:components[0]], text[components[2]:nets[0]], tail)
    return rest, blocks(text[components[1]:components[2]]), blocks(text[nets[1]:nets[2]])


def master(statement):
    return statement.split()[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    settings = read_settings(*arguments.settings)
    prefix = settings["SPARE_PREFIX"]
    fill_prefix = settings["SPARE_FILL_PREFIX"]
    fillers = set(settings["FILL_CELLS"].split())

    with open(arguments.start) as handle:
        start_rest, start_components, start_nets = split(handle.read())
    with open(arguments.final) as handle:
        final_rest, final_components, final_nets = split(handle.read())

    changes = []
    faults = []
    for name, before, after in zip(("head", "pins to specialnets", "tail"), start_rest, final_rest):
        if before != after:
            line = next(number for number, (a, b) in enumerate(zip(before.split("\n"), after.split("\n")), 1)
                        if a != b) if before.split("\n") != after.split("\n") else 0
            faults.append(f"{name} of the DEF differs, line {line} of that part")

    # components
    for name, statement in start_components.items():
        if name not in final_components:
            if master(statement) in fillers:
                changes.append(f"removed filler {name} {master(statement)}")
            else:
                faults.append(f"component {name} is gone")
        elif final_components[name] != statement:
            faults.append(f"component {name} changed: {' '.join(statement.split())} -> "
                          f"{' '.join(final_components[name].split())}")
    for name, statement in final_components.items():
        if name in start_components:
            continue
        if name.startswith(fill_prefix) and master(statement) in fillers:
            changes.append(f"added filler {name} {master(statement)}")
        elif name.startswith(prefix) and master(statement) not in fillers:
            changes.append(f"added spare {name} {master(statement)}")
        else:
            faults.append(f"component {name} {master(statement)} is new and neither a spare nor a new filler")

    # nets
    for name, statement in start_nets.items():
        if name not in final_nets:
            faults.append(f"net {name} is gone")
        elif final_nets[name] != statement:
            faults.append(f"net {name} changed")
    for name in final_nets:
        if name in start_nets:
            continue
        if name.startswith(prefix) and name.endswith("_tie"):
            changes.append(f"added net {name}")
        else:
            faults.append(f"net {name} is new and not a tie net")

    with open(arguments.out, "w") as handle:
        handle.write("".join(f"{line}\n" for line in changes))
        handle.write("".join(f"FAULT {line}\n" for line in faults))
    kinds = {}
    for line in changes:
        kind = " ".join(line.split()[:2])
        kinds[kind] = kinds.get(kind, 0) + 1
    kept_components = sum(1 for name, statement in start_components.items() if final_components.get(name) == statement)
    kept_nets = sum(1 for name, statement in start_nets.items() if final_nets.get(name) == statement)
    print("spares: compare " + ", ".join(f"{count} {kind}" for kind, count in kinds.items())
          + f"; {kept_components} components and {kept_nets} nets unchanged")
    if faults:
        for line in faults[:10]:
            print(f"spares: compare FAULT {line}")
        print(f"spares: compare FAIL, {len(faults)} differences beyond the spares, see {arguments.out}")
        return 1
    print("spares: compare PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
