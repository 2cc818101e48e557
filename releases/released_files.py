#!/usr/bin/env python3
"""Holds hand-off files to the SHA-256 and size that a released manifest gives them.

A parasitics file is written with the date of its extraction in its *DATE line. Where the table gives the released
file's date ("date FILE TEXT"), the handed file takes it, in place, before the comparison."""
import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True, help="lines of SHA-256, size and file, from a released manifest")
parser.add_argument("--folder", required=True, help="the hand-off folder")
args = parser.parse_args()

failed = 0
files = 0
with open(args.released) as table:
    lines = [line for line in table if line.strip() and not line.startswith("#")]
for line in lines:
    if line.startswith("date "):
        _, name, date = line.rstrip("\n").split(" ", 2)
        path = os.path.join(args.folder, name)
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                data = handle.read()
            head, found, rest = data.partition(b"\n*DATE ")
            if found:
                rest = rest.split(b"\n", 1)[1]
                with open(path, "wb") as handle:
                    handle.write(head + b"\n*DATE " + date.encode() + b"\n" + rest)
for line in lines:
    if not line.startswith("date "):
        digest, size, name = line.split()
        files += 1
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            print(f"FAIL {name}: missing")
            failed += 1
            continue
        with open(path, "rb") as handle:
            data = handle.read()
        if hashlib.sha256(data).hexdigest() != digest or len(data) != int(size):
            print(f"FAIL {name}: {hashlib.sha256(data).hexdigest()[:16]}, {len(data)} bytes; "
                  f"released {digest[:16]}, {size} bytes")
            failed += 1
if files == 0:
    sys.exit("released_files: the table names no file")
print(f"{'PASS' if not failed else 'FAIL'} {files - failed} of {files} files equal the released ones")
sys.exit(1 if failed else 0)
