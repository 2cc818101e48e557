#!/usr/bin/env python3
"""MANIFEST.txt of the hand-off folder: the commit and sign-off run that its views belong to, and their hashes."""
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys


def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def verdict_line(path):
    text = open(path).read().strip().splitlines()
    return next((line for line in reversed(text) if line.startswith(("PASS", "FAIL"))), "no verdict")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--record", required=True, help="the run record in runs/")
    parser.add_argument("--signoff", nargs="+", required=True, metavar="DESIGN=REPORT")
    parser.add_argument("--judged", nargs="+", required=True, metavar="HANDED=GDS")
    parser.add_argument("--timing", required=True)
    parser.add_argument("--views", required=True)
    args = parser.parse_args()

    problems = []
    if not re.fullmatch(r"runs/\d{3}-[\w.-]+\.rst", args.record):
        problems.append(f"run record '{args.record}': name it with RUN_RECORD=runs/NNN-name.rst")
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()
    if not commit:
        problems.append("no commit")

    lines = ["Boathook-CWD hand-off", "", f"commit {commit}{' with uncommitted changes' if changed else ''}",
             f"run record {args.record}", ""]
    inputs = {}
    for pair in args.signoff:
        design, path = pair.split("=", 1)
        report = json.load(open(path))
        inputs.update(report.get("inputs", {}))
        kind = "release" if report.get("release") else "full"
        lines.append(f"sign-off {design}: SIGNOFF {report['verdict']} (signoff {report['version']}, {kind} run)")
        if report["verdict"] != "PASS":
            problems.append(f"{design} sign-off verdict is {report['verdict']}")
    for pair in args.judged:
        handed, built = pair.split("=", 1)
        judged = inputs.get(built)
        handed_digest = digest(os.path.join(args.folder, handed))
        lines.append(f"GDS judged by sign-off, {built}: {judged}")
        if judged != handed_digest:
            problems.append(f"{handed} is not the GDS that sign-off judged")
    views = [line.split()[0] for line in open(args.views) if line.startswith(("PASS", "FAIL"))]
    lines.append(f"views against the layout and netlist: {views.count('PASS')} of {len(views)} checks pass")
    lines.append(f"stand-alone constraints against flat timing: {verdict_line(args.timing)}")
    if not verdict_line(args.timing).startswith("PASS") or not views or "FAIL" in views:
        problems.append("views or stand-alone timing failed")

    lines += ["", "sha256                                                            bytes  file"]
    listed = len(lines)
    for root, folders, files in os.walk(args.folder):
        folders.sort()
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.folder)
            if relative == "MANIFEST.txt":
                continue
            if os.path.islink(path):
                lines.append(f"{digest(path)}  {'link':>10}  {relative} -> {os.readlink(path)}")
            else:
                lines.append(f"{digest(path)}  {os.path.getsize(path):10d}  {relative}")

    if problems:
        for problem in problems:
            print(f"manifest: {problem}", file=sys.stderr)
        return 1
    with open(os.path.join(args.folder, "MANIFEST.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest: {len(lines) - listed} files in {args.folder}/MANIFEST.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
