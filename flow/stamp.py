#!/usr/bin/env python3
# a stage's input hash, rewritten only when it changes so that make sees no newer date otherwise
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: stamp.py STAMP TEXT [FILE...]")
    stamp, text, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    digest = hashlib.sha256(text.encode())
    for path in paths:
        if not os.path.isfile(path):
            raise SystemExit(f"stamp.py: input {path} is missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    value = digest.hexdigest() + "\n"
    old = open(stamp).read() if os.path.exists(stamp) else ""
    if old != value:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value)


if __name__ == "__main__":
    main()
