#!/usr/bin/env python3
"""Holds hand-off files to the SHA-256 and size that a released manifest gives them."""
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
    for line in table:
        if not line.strip() or line.startswith("#"):
            continue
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
            print(f"FAIL {name}: {hashlib.sha256(data).hexdigest()[:16]}, {len(data)} bytes; released {digest[:16]}, {size} bytes")
            failed += 1
if files == 0:
    sys.exit("released_files: the table names no file")
print(f"{'PASS' if not failed else 'FAIL'} {files - failed} of {files} files equal the released ones")
sys.exit(1 if failed else 0)
