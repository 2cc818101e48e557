#!/usr/bin/env python3
"""Writes the design description of a level of an earlier release from the one in its tree. A file that the tree
holds as the current tree does is named where the project keeps it, any other where the tree holds it."""
import argparse
import filecmp
import json
import os

parser = argparse.ArgumentParser()
parser.add_argument("--tree", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

tree = args.tree.rstrip("/")
with open(f"{tree}/designs/{args.design}.json") as source:
    design = json.load(source)


def placed(path):
    if os.path.exists(path) and filecmp.cmp(path, f"{tree}/{path}", shallow=False):
        return path
    return f"{tree}/{path}"


design["files"] = [placed(path) for path in design["files"]]
design["bench"]["files"] = [placed(path) for path in design["bench"]["files"]]
design["model"] = placed(design["model"])

with open(args.out, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
