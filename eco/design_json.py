#!/usr/bin/env python3
"""Writes the design description of the patched top: the description in the patched tree, with its sources, bench
and model taken from that tree. The bench data are the committed cases."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--tree", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

tree = args.tree.rstrip("/")
with open(f"{tree}/designs/cwd_top.json") as source:
    design = json.load(source)


def moved(path):
    return f"{tree}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
