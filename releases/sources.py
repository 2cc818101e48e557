#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys

# the sources that differ between releases; the make files and tools stay those of the current tree, except the
# proof targets, whose bit numbers follow the release's netlist
FOLDERS = ["constraints", "flow", "model", "proofs", "rtl", "tb", "tests"]
FILES = ["designs/cwd_partition.json", "designs/cwd_top.json", "mk/proof.mk"]


def sources(tree):
    found = {}
    for folder in FOLDERS:
        for root, dirs, files in os.walk(os.path.join(tree, folder)):
            dirs[:] = sorted(name for name in dirs if name != "__pycache__")
            for name in files:
                path = os.path.join(root, name)
                found[os.path.relpath(path, tree)] = path
    for name in FILES:
        path = os.path.join(tree, name)
        if os.path.exists(path):
            found[name] = path
    return found


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_list(path):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            listed[fields[1]] = fields[0]
    if not listed:
        sys.exit(f"{path}: no files listed")
    return listed


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=["list", "check", "diff"])
parser.add_argument("tree")
parser.add_argument("release", nargs="?")
parser.add_argument("--out")
parser.add_argument("--list")
parser.add_argument("--title", default="")
args = parser.parse_args()

if args.action == "list":
    with open(args.out, "w") as out:
        out.write(f"# source files of {args.title}, written by releases/sources.py list\n")
        for name, path in sorted(sources(args.tree).items()):
            out.write(f"{digest(path)}  {name}\n")

elif args.action == "check":
    listed = read_list(args.list)
    found = sources(args.tree)
    faults = [f"missing {name}" for name in sorted(set(listed) - set(found))]
    faults += [f"not in the release {name}" for name in sorted(set(found) - set(listed))]
    faults += [f"differs {name}" for name in sorted(set(listed) & set(found)) if digest(found[name]) != listed[name]]
    for fault in faults:
        print(f"FAIL {args.tree}: {fault}")
    if faults:
        sys.exit(1)
    print(f"PASS {args.tree}: {len(found)} files equal to {args.list}")

else:
    old = sources(args.tree)
    new = sources(args.release)
    patch = []
    for name in sorted(set(old) | set(new)):
        left = old.get(name, "/dev/null")
        right = new.get(name, "/dev/null")
        if name in old and name in new and digest(left) == digest(right):
            continue
        labels = ["a/" + name if name in old else "/dev/null", "b/" + name if name in new else "/dev/null"]

        # diff exits 1 where the files differ, and 2 on trouble
        result = subprocess.run(["diff", "-u", "--label", labels[0], "--label", labels[1], left, right],
                                capture_output=True, text=True, env=dict(os.environ, LC_ALL="C"))
        if result.returncode != 1:
            sys.exit(f"diff failed on {name}: {result.stderr.strip() or 'no difference'}")
        patch.append(result.stdout)
    with open(args.out, "w") as out:
        out.write("".join(patch))
