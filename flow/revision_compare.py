#!/usr/bin/env python3
"""Compares the changed top with release 1.3's routed top: every section but the nets byte for byte, every net
outside the stage's list byte for byte, and the listed nets with exactly the planned pins."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_splice import Net, blocks, section  # noqa: E402


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_rows(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


def wire_length(net):
    """routed length in um, from the wiring's segments"""
    total = 0
    for keyword, words in net.wiring:
        paths, path = [], []
        for word in words:
            if word == "NEW":
                paths.append(path)
                path = []
            else:
                path.append(word)
        paths.append(path)
        for path in paths:
            points = []
            index = 0
            while index < len(path):
                if path[index] == "RECT":
                    index = path.index(")", index) + 1
                    continue
                if path[index] == "(":
                    close = path.index(")", index)
                    coordinates = path[index + 1:close]
                    last = points[-1] if points else (0, 0)
                    x = last[0] if coordinates[0] == "*" else int(coordinates[0])
                    y = last[1] if coordinates[1] == "*" else int(coordinates[1])
                    points.append((x, y))
                    index = close + 1
                    continue
                index += 1
            for first, second in zip(points, points[1:]):
                total += abs(second[0] - first[0]) + abs(second[1] - first[1])
    return total / 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--plan", required=True, help="folder with the stage's lists")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.start) as handle:
        start = handle.read()
    with open(args.final) as handle:
        final = handle.read()
    with open(os.path.join(args.plan, "revision_nets.txt")) as handle:
        changed = {escaped(line.strip()) for line in handle if line.strip()}
    with open(os.path.join(args.plan, "revision_new_nets.txt")) as handle:
        new = {escaped(line.strip()) for line in handle if line.strip()}
    pins = read_rows(os.path.join(args.plan, "revision_pins.tsv"))
    faults = []

    # everything outside the nets, apart from the writer's own header lines; the writer orders a group's members as
    # it read them, so each group is compared as a set
    def outside(text):
        nets_start, nets_body, nets_end, count = section(text, "NETS")
        rest = text[:nets_start] + text[nets_end:]
        groups_start, groups_body, groups_end, count = section(rest, "GROUPS")
        groups = []
        for name, block in sorted(blocks(rest[groups_body:groups_end]).items()):
            words = block.replace(";", " ").split()
            cut = words.index("+") if "+" in words else len(words)
            groups.append(" ".join([name] + sorted(words[2:cut]) + words[cut:]))
        rest = rest[:groups_body] + "\n".join(groups) + rest[groups_end:]
        return [line for line in rest.split("\n") if not re.match(r"(VERSION|DESIGN|#)", line)]

    if outside(start) != outside(final):
        before, after = outside(start), outside(final)
        for index, (first, second) in enumerate(zip(before, after)):
            if first != second:
                faults.append(f"outside the nets, line {index + 1}: '{first.strip()}' became '{second.strip()}'")
                break
        else:
            faults.append("outside the nets, the files differ in length")

    # nets
    start_nets = blocks(start[section(start, "NETS")[1]:section(start, "NETS")[2]])
    final_nets = blocks(final[section(final, "NETS")[1]:section(final, "NETS")[2]])
    for name in sorted(set(start_nets) | set(final_nets)):
        if name in changed:
            continue
        if name not in final_nets:
            faults.append(f"net {name} is gone")
        elif name not in start_nets:
            faults.append(f"net {name} is new but not listed")
        elif start_nets[name] != final_nets[name]:
            faults.append(f"net {name} changed but is not listed")
    for name in sorted(new):
        if name in start_nets:
            faults.append(f"net {name} is listed as new but release 1.3 has it")
    for name in sorted(changed):
        if name not in final_nets and name not in new:
            continue
        if name not in final_nets:
            faults.append(f"listed net {name} is missing")

    # the planned pins on each listed net
    expected = {}
    for name in changed:
        if name in start_nets:
            expected[name] = {tuple(connection) for connection in Net(start_nets[name]).connections}
        else:
            expected[name] = set()
    for row in pins:
        pin = (escaped(row["instance"]), row["pin"])
        if row["before"] != "-":
            expected[escaped(row["before"])].discard(pin)
        if row["after"] != "-":
            expected[escaped(row["after"])].add(pin)
    lines = []
    for name in sorted(changed):
        got = {tuple(connection) for connection in Net(final_nets[name]).connections} if name in final_nets else set()
        if got != expected[name]:
            faults.append(f"net {name} has pins {sorted(got)}, the plan gives {sorted(expected[name])}")
        before = Net(start_nets[name]) if name in start_nets else None
        after = Net(final_nets[name]) if name in final_nets else None
        lines.append(f"{name}\t{'new' if before is None else 'changed'}\t"
                     f"{len(before.connections) if before else 0} -> {len(after.connections) if after else 0} pins\t"
                     f"{wire_length(before) if before else 0:.1f} -> {wire_length(after) if after else 0:.1f} um")

    with open(args.out, "w") as handle:
        handle.write("net\tkind\tpins\trouted length\n" + "\n".join(lines) + "\n")
        for row in pins:
            handle.write(f"pin {row['instance']}/{row['pin']}: {row['before']} -> {row['after']}\n")
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"revision: {len(faults)} faults against release 1.3's routed top")
        return 1
    kept = len(set(start_nets) - changed)
    print(f"revision: components, pins, special nets and {kept} other nets byte for byte those of release 1.3; "
          f"{len(changed)} nets changed ({len(new)} new), {len(pins)} pins moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
