#!/usr/bin/env python3
"""Lists what differs between two DEFs of one routed design: components, pins and the routing of each net."""
import argparse
import re
import sys


def sections(path):
    """each component's line, each pin's block and each net's block, by name"""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
        if not match:
            raise SystemExit(f"def changes: no {section} section in {path}")
        items = {}
        for block in re.split(r"\n(?=\s*- )", match.group(1)):
            block = block.strip()
            if not block:
                continue
            name = block.split()[1]
            items[name] = " ".join(block.split())
        found[section] = items
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    start = sections(arguments.start)
    final = sections(arguments.final)
    lines = []
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        before, after = start[section], final[section]
        for name in sorted(set(before) | set(after)):
            if name not in after:
                lines.append(f"{section.lower()} removed {name}")
            elif name not in before:
                lines.append(f"{section.lower()} added {name}")
            elif before[name] != after[name]:
                lines.append(f"{section.lower()} changed {name}")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + ("\n" if lines else ""))
    counts = {section: sum(1 for line in lines if line.startswith(section.lower())) for section in start}
    print("def changes: " + ", ".join(f"{count} in {section.lower()}" for section, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
