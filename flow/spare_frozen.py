#!/usr/bin/env python3
"""Writes a level's [frozen] exceptions and change goals from the spare stage's list of spares."""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spares", required=True, help="spares.tsv of the spare stage")
parser.add_argument("--level", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.spares) as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
if not rows:
    sys.exit(f"{args.spares}: no spares listed")
cells = sorted(row["instance"] for row in rows)
nets = sorted({row["tie_net"] for row in rows})
flops = [row["instance"] for row in rows if row["cell"].startswith("SDF")]


def listed(names):
    lines = []
    line = "         "
    for name in names:
        item = f' "{name}",'
        if len(line) + len(item) > 118:
            lines.append(line)
            line = "         "
        line += item
    lines.append(line)
    return "\n".join(lines).rstrip(",").replace("          ", "", 1)


with open(args.out, "w") as out:
    out.write(f"# written by flow/spare_frozen.py from the spare stage's list of the {args.level}. The sign-off counts the\n")
    out.write("# spare cells as netlist changes, their flops in the clock tree too, and the tie nets in nets_rerouted alone;\n")
    out.write("# it leaves fillers out, so the removed fillers are listed by the stage's own comparison instead\n")
    out.write("[frozen]\n")
    out.write(f"except = [{listed(cells)}]\n")
    out.write(f'reason = "{len(cells)} spare cells in {len(nets)} groups, {len(flops)} of them flops, placed on filler sites of '
              f'the routed {args.level} and tied low by one new net a group; no functional cell or net changes"\n\n')
    for figure, value in (("cells_added", len(cells)), ("cells_removed", 0), ("cells_moved", 0),
                          ("cells_resized", 0), ("nets_rerouted", len(nets))):
        out.write(f'[[goal]]\nfigure = "{figure}"\nmax = {value}\n\n')
