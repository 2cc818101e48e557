#!/usr/bin/env python3
import argparse
import re
import sys

# a copy of the layout facts in which every channel between the partitions and the spine are wider by the given
# amounts, the south-west partition staying in place, for the floorplan check's broken copy

parser = argparse.ArgumentParser()
parser.add_argument("--facts", required=True)
parser.add_argument("--wider", nargs=2, type=float, required=True, metavar=("CHANNEL", "SPINE"))
parser.add_argument("--columns", type=int, default=4)
parser.add_argument("--out", required=True)
args = parser.parse_args()

moved = 0
lines = []
with open(args.facts) as handle:
    for line in handle:
        words = line.split()
        if words[:2] == ["fact", "macro"]:
            # fact macro name master orient status x0 y0 x1 y1 pins px0 py0 px1 py1 read ry other oy
            number = re.search(r"(\d+)$", words[2])
            if len(words) != 19 or not number:
                sys.exit(f"{args.facts}: cannot read '{line.rstrip()}'")
            index = int(number.group(1))
            dx = (index % args.columns) * args.wider[0]
            dy = (index // args.columns) * args.wider[1]
            for position in (6, 8, 11, 13):
                words[position] = f"{float(words[position]) + dx:.3f}"
            for position in (7, 9, 12, 14, 16, 18):
                if words[position] != "none":
                    words[position] = f"{float(words[position]) + dy:.3f}"
            line = " ".join(words) + "\n"
            moved += 1
        lines.append(line)
if not moved:
    sys.exit(f"{args.facts}: no macro facts")
with open(args.out, "w") as handle:
    handle.writelines(lines)
print(f"{moved} partitions moved apart by {args.wider[0]:g} um a channel and {args.wider[1]:g} um across the spine")
